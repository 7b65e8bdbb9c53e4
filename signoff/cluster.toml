include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/cluster/results/asap7/cluster/base/1_2_yosys.v"
odb = "build/cluster/results/asap7/cluster/base/6_final.odb"
gds = "build/cluster/results/asap7/cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# The partition budgets: 450 ps inside at each spine port, and the hold
# margin for paths between levels kept inside the partition.
[[timing.port]]
name = "*"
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

# The permutation field (bits 112:105) is decoded by the inter-cluster switch
# at the top, and bits 127:113 are reserved (interface specification,
# Microinstruction), so the cluster reads neither.
[[allow]]
what = "unread_input"
names = ["uop_data[105]", "uop_data[106]", "uop_data[107]", "uop_data[108]", "uop_data[109]",
  "uop_data[110]", "uop_data[111]", "uop_data[112]", "uop_data[113]", "uop_data[114]",
  "uop_data[115]", "uop_data[116]", "uop_data[117]", "uop_data[118]", "uop_data[119]",
  "uop_data[120]", "uop_data[121]", "uop_data[122]", "uop_data[123]", "uop_data[124]",
  "uop_data[125]", "uop_data[126]", "uop_data[127]"]
reason = "perm[3:0] (bits 112:105) is decoded by the inter-cluster switch at the top, and bits 127:113 are reserved (interface specification, Microinstruction)"

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched in the layout"

# The top bench also builds the load-store unit and the sequencer, whose
# macros need their models here.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]
