include = "signoff/trn_partition.limits.toml"
design = "designs/trn_partition.json"

# CI points layout at the placed database for the early checks
[vars]
layout = "build/partition/final.def"

[files]
synth = "build/partition/synth.v"
def = "$layout"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trn_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trn_partition.shift.sdc"]

# port budgets, which the top's budgets and its south-band buffers set
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_srst_n"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL only declares the scan ports"
