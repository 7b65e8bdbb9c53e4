include = "signoff/lsu.limits.toml"
design = "designs/lsu.json"

[files]
synth = "build/lsu/results/asap7/lsu/base/1_2_yosys.v"
odb = "build/lsu/results/asap7/lsu/base/6_final.odb"
gds = "build/lsu/results/asap7/lsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

# The partition budgets: 550 ps inside for the AXI ports, whose far side is
# the NoC router's 560 ps plus the top's port buffers, and 450 ps inside at
# each spine port. The hold margin for paths between levels is kept
# inside the partition.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.050, 0.7]
output_ns = [-0.090, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [-0.050, 0.8]
output_ns = [-0.090, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [-0.050, 0.8]
output_ns = [-0.090, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [-0.050, 0.8]
output_ns = [-0.090, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.050, 0.8]
output_ns = [-0.090, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "por_n"
modes = ["func"]
input_ns = [-0.050, 0.8]
output_ns = [-0.090, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.050, 0.8]
output_ns = [-0.090, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.050, 3.0]
output_ns = [-0.090, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched in the layout"

# The top bench also builds the clusters and the sequencer, whose macros
# need their models here.
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]
