include = "signoff/array.limits.toml"
design = "design.json"

[files]
synth = "build/array/results/asap7/array/base/1_2_yosys.v"
odb = "build/array/results/asap7/array/base/6_final.odb"
gds = "build/array/results/asap7/array/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/array_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "spa_cluster"
lef = "build/array/views/cluster.lef"
gds = "build/cluster/results/asap7/cluster/base/6_final.gds"
lib = { slow = "build/array/views/cluster_slow.lib", fast = "build/array/views/cluster_fast.lib", typical = "build/array/views/cluster_typ.lib" }

[[macro]]
name = "spa_lsu"
lef = "build/array/views/lsu.lef"
gds = "build/lsu/results/asap7/lsu/base/6_final.gds"
lib = { slow = "build/array/views/lsu_slow.lib", fast = "build/array/views/lsu_fast.lib", typical = "build/array/views/lsu_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched in the layout"

# The interface specification fixes one ID, INCR bursts and at most 16
# beats, so these AXI fields are tied at the top (the partition view has no
# arc to a constant output).
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awburst", "axi_arid", "axi_arburst", "axi_awlen[4]", "axi_awlen[5]",
  "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "fixed AXI fields: one ID, INCR bursts, at most 16 beats (interface specification, Top ports)"
