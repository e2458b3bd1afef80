include = ["signoff/trn_top.limits.toml", "signoff/trn_top.bumps.toml"]
design = "designs/trn_top.json"

# the constraint audit takes the 15,576 ports one at a time, and alone on the
# machine its functional mode ended less than a minute inside its 60-minute time-out
patience = 6

# CI points layout at the placed database, and abstract at the partition's
# views of the same run
[vars]
layout = "build/top/final.def"
abstract = "build/partition/abstract"
partition_report = "build/signoff/trn_partition/report.json"

[files]
synth = "build/top/synth.v"
def = "$layout"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trn_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trn_top.shift.sdc"]

# the specification's budgets hold in shift mode too; scan ports take a
# quarter of the period, half of the partition's outside share
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_rx_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "cfg_tx_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "trn_partition"
lef = "$abstract/trn_partition.lef"
gds = "$abstract/trn_partition.gds"
lib = { slow = "$abstract/trn_partition_ss.lib", typical = "$abstract/trn_partition_tt.lib", fast = "$abstract/trn_partition_ff.lib" }
report = "$partition_report"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# clock crossings, all inside the link FIFOs and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_rx_fifo.wr_gray", "u_cfg_rx_fifo.rd_gray"]
reason = "Gray pointers of the request FIFO, each taken by a sync_2ff of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_tx_fifo.wr_gray", "u_cfg_tx_fifo.rd_gray"]
reason = "Gray pointers of the response FIFO, each taken by a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_rx_fifo.g_entry[*].word", "u_cfg_tx_fifo.g_entry[*].word"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous resets, each taken into both clock domains by a reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement; the RTL only declares the scan ports"

# the partition is a hardened block with a bench and a mutant check of its own
# at its own level, so the top's draw is kept to the top's own logic
[[mutants.keep]]
module = "trn_partition"
reason = "hardened block: its mutants are drawn and caught by its own bench at its own level"
