include = ["signoff/trn_top.limits.toml", "signoff/trn_top.bumps.toml"]
design = "designs/trn_top.json"

# CI points layout at the placed database, and abstract at the partition's
# views of the same run
[vars]
layout = "build/trn_top/final.def"
abstract = "build/trn_partition/abstract"

[files]
synth = "build/trn_top/synth.v"
def = "$layout"
gds = "build/trn_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trn_top.shift.sdc"]

[[macro]]
name = "trn_partition"
lef = "$abstract/trn_partition.lef"
gds = "$abstract/trn_partition.gds"
lib = { slow = "$abstract/trn_partition_ss.lib", typical = "$abstract/trn_partition_tt.lib", fast = "$abstract/trn_partition_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL only declares the scan ports"
