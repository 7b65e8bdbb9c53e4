include = "signoff/lsu_eco.limits.toml"
design = "build/eco/src/designs/lsu.json"

[files]
synth = "build/lsu_eco/results/asap7/lsu/base/1_2_yosys.v"
odb = "build/lsu/results/asap7/lsu/ecohold/6_final.odb"
gds = "build/lsu/results/asap7/lsu/ecohold/6_final.gds"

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

# FIXED AND UNREAD AXI FIELDS
# The unit drives the AXI fields that the interface specification fixes (Loads
# and stores: one ID, INCR bursts; Top ports: at most 16 beats), and reads no
# response ID, since it issues one ID and expects responses in order.
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awburst", "axi_arid", "axi_arburst", "axi_awlen[4]", "axi_awlen[5]",
  "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "fixed AXI fields: ID 0, INCR bursts, at most 16 beats (interface specification, Loads and stores)"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid"]
reason = "one ID for each direction and responses in order (interface specification, Loads and stores), so response IDs are not read"

# An indexed address is ADDR + 4 * X[i] modulo 2^32 (interface specification,
# Further rules): bits 31:30 of each 32-bit index word leave the address.
[[allow]]
what = "unread_input"
names = ["mem_ix_data[30]", "mem_ix_data[31]", "mem_ix_data[62]", "mem_ix_data[63]",
  "mem_ix_data[94]", "mem_ix_data[95]", "mem_ix_data[126]", "mem_ix_data[127]"]
reason = "bits 31:30 of each index word are shifted out of ADDR + 4 * X[i] modulo 2^32 (interface specification, Further rules)"

# FROZEN RELEASE
# The write-count fix is made on the final database of release 1.3's
# load-store unit (make lsu-eco). Pins, pin order, outline and every placed
# cell of release 1.3 stay as they are.
[frozen]
start = "build/lsu/results/asap7/lsu/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off load-store unit of release 1.3"

# SIZE OF THE CHANGE
# Bounds derived in the ECO notes (Load-store unit write count, Size of the
# change).
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
