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

# DROP SOURCES
# The bump plan of the plan (Power grid): three points on each M9 strap
# under each 16 um bump. Generated: written to reports/bumps.rpt by
# flow/array/bump_check.tcl at the top's floorplan, and copied here unchanged.
[power]
sources.VDD = [["M9", 19.524, 15.505], ["M9", 19.524, 21.505], ["M9", 19.524, 27.505], ["M9", 31.524, 15.505], ["M9", 31.524, 21.505], ["M9", 31.524, 27.505], ["M9", 19.524, 65.505], ["M9", 19.524, 71.505], ["M9", 19.524, 77.505], ["M9", 31.524, 65.505], ["M9", 31.524, 71.505], ["M9", 31.524, 77.505], ["M9", 19.524, 115.505], ["M9", 19.524, 121.505], ["M9", 19.524, 127.505], ["M9", 31.524, 115.505], ["M9", 31.524, 121.505], ["M9", 31.524, 127.505], ["M9", 19.524, 165.505], ["M9", 19.524, 171.505], ["M9", 19.524, 177.505], ["M9", 31.524, 165.505], ["M9", 31.524, 171.505], ["M9", 31.524, 177.505], ["M9", 19.524, 215.505], ["M9", 19.524, 221.505], ["M9", 19.524, 227.505], ["M9", 31.524, 215.505], ["M9", 31.524, 221.505], ["M9", 31.524, 227.505], ["M9", 19.524, 265.505], ["M9", 19.524, 271.505], ["M9", 19.524, 277.505], ["M9", 31.524, 265.505], ["M9", 31.524, 271.505], ["M9", 31.524, 277.505], ["M9", 19.524, 315.505], ["M9", 19.524, 321.505], ["M9", 19.524, 327.505], ["M9", 31.524, 315.505], ["M9", 31.524, 321.505], ["M9", 31.524, 327.505], ["M9", 69.524, 15.505], ["M9", 69.524, 21.505], ["M9", 69.524, 27.505], ["M9", 81.524, 15.505], ["M9", 81.524, 21.505], ["M9", 81.524, 27.505], ["M9", 69.524, 65.505], ["M9", 69.524, 71.505], ["M9", 69.524, 77.505], ["M9", 81.524, 65.505], ["M9", 81.524, 71.505], ["M9", 81.524, 77.505], ["M9", 69.524, 115.505], ["M9", 69.524, 121.505], ["M9", 69.524, 127.505], ["M9", 81.524, 115.505], ["M9", 81.524, 121.505], ["M9", 81.524, 127.505], ["M9", 69.524, 165.505], ["M9", 69.524, 171.505], ["M9", 69.524, 177.505], ["M9", 81.524, 165.505], ["M9", 81.524, 171.505], ["M9", 81.524, 177.505], ["M9", 69.524, 215.505], ["M9", 69.524, 221.505], ["M9", 69.524, 227.505], ["M9", 81.524, 215.505], ["M9", 81.524, 221.505], ["M9", 81.524, 227.505], ["M9", 69.524, 265.505], ["M9", 69.524, 271.505], ["M9", 69.524, 277.505], ["M9", 81.524, 265.505], ["M9", 81.524, 271.505], ["M9", 81.524, 277.505], ["M9", 69.524, 315.505], ["M9", 69.524, 321.505], ["M9", 69.524, 327.505], ["M9", 81.524, 315.505], ["M9", 81.524, 321.505], ["M9", 81.524, 327.505], ["M9", 119.524, 15.505], ["M9", 119.524, 21.505], ["M9", 119.524, 27.505], ["M9", 131.524, 15.505], ["M9", 131.524, 21.505], ["M9", 131.524, 27.505], ["M9", 119.524, 65.505], ["M9", 119.524, 71.505], ["M9", 119.524, 77.505], ["M9", 131.524, 65.505], ["M9", 131.524, 71.505], ["M9", 131.524, 77.505], ["M9", 119.524, 115.505], ["M9", 119.524, 121.505], ["M9", 119.524, 127.505], ["M9", 131.524, 115.505], ["M9", 131.524, 121.505], ["M9", 131.524, 127.505], ["M9", 119.524, 165.505], ["M9", 119.524, 171.505], ["M9", 119.524, 177.505], ["M9", 131.524, 165.505], ["M9", 131.524, 171.505], ["M9", 131.524, 177.505], ["M9", 119.524, 215.505], ["M9", 119.524, 221.505], ["M9", 119.524, 227.505], ["M9", 131.524, 215.505], ["M9", 131.524, 221.505], ["M9", 131.524, 227.505], ["M9", 119.524, 265.505], ["M9", 119.524, 271.505], ["M9", 119.524, 277.505], ["M9", 131.524, 265.505], ["M9", 131.524, 271.505], ["M9", 131.524, 277.505], ["M9", 119.524, 315.505], ["M9", 119.524, 321.505], ["M9", 119.524, 327.505], ["M9", 131.524, 315.505], ["M9", 131.524, 321.505], ["M9", 131.524, 327.505], ["M9", 169.524, 15.505], ["M9", 169.524, 21.505], ["M9", 169.524, 27.505], ["M9", 181.524, 15.505], ["M9", 181.524, 21.505], ["M9", 181.524, 27.505], ["M9", 169.524, 65.505], ["M9", 169.524, 71.505], ["M9", 169.524, 77.505], ["M9", 181.524, 65.505], ["M9", 181.524, 71.505], ["M9", 181.524, 77.505], ["M9", 169.524, 115.505], ["M9", 169.524, 121.505], ["M9", 169.524, 127.505], ["M9", 181.524, 115.505], ["M9", 181.524, 121.505], ["M9", 181.524, 127.505], ["M9", 169.524, 165.505], ["M9", 169.524, 171.505], ["M9", 169.524, 177.505], ["M9", 181.524, 165.505], ["M9", 181.524, 171.505], ["M9", 181.524, 177.505], ["M9", 169.524, 215.505], ["M9", 169.524, 221.505], ["M9", 169.524, 227.505], ["M9", 181.524, 215.505], ["M9", 181.524, 221.505], ["M9", 181.524, 227.505], ["M9", 169.524, 265.505], ["M9", 169.524, 271.505], ["M9", 169.524, 277.505], ["M9", 181.524, 265.505], ["M9", 181.524, 271.505], ["M9", 181.524, 277.505], ["M9", 169.524, 315.505], ["M9", 169.524, 321.505], ["M9", 169.524, 327.505], ["M9", 181.524, 315.505], ["M9", 181.524, 321.505], ["M9", 181.524, 327.505], ["M9", 219.524, 15.505], ["M9", 219.524, 21.505], ["M9", 219.524, 27.505], ["M9", 231.524, 15.505], ["M9", 231.524, 21.505], ["M9", 231.524, 27.505], ["M9", 219.524, 65.505], ["M9", 219.524, 71.505], ["M9", 219.524, 77.505], ["M9", 231.524, 65.505], ["M9", 231.524, 71.505], ["M9", 231.524, 77.505], ["M9", 219.524, 115.505], ["M9", 219.524, 121.505], ["M9", 219.524, 127.505], ["M9", 231.524, 115.505], ["M9", 231.524, 121.505], ["M9", 231.524, 127.505], ["M9", 219.524, 165.505], ["M9", 219.524, 171.505], ["M9", 219.524, 177.505], ["M9", 231.524, 165.505], ["M9", 231.524, 171.505], ["M9", 231.524, 177.505], ["M9", 219.524, 215.505], ["M9", 219.524, 221.505], ["M9", 219.524, 227.505], ["M9", 231.524, 215.505], ["M9", 231.524, 221.505], ["M9", 231.524, 227.505], ["M9", 219.524, 265.505], ["M9", 219.524, 271.505], ["M9", 219.524, 277.505], ["M9", 231.524, 265.505], ["M9", 231.524, 271.505], ["M9", 231.524, 277.505], ["M9", 219.524, 315.505], ["M9", 219.524, 321.505], ["M9", 219.524, 327.505], ["M9", 231.524, 315.505], ["M9", 231.524, 321.505], ["M9", 231.524, 327.505]]
sources.VSS = [["M9", 44.524, 40.505], ["M9", 44.524, 46.505], ["M9", 44.524, 52.505], ["M9", 56.524, 40.505], ["M9", 56.524, 46.505], ["M9", 56.524, 52.505], ["M9", 44.524, 90.505], ["M9", 44.524, 96.505], ["M9", 44.524, 102.505], ["M9", 56.524, 90.505], ["M9", 56.524, 96.505], ["M9", 56.524, 102.505], ["M9", 44.524, 140.505], ["M9", 44.524, 146.505], ["M9", 44.524, 152.505], ["M9", 56.524, 140.505], ["M9", 56.524, 146.505], ["M9", 56.524, 152.505], ["M9", 44.524, 190.505], ["M9", 44.524, 196.505], ["M9", 44.524, 202.505], ["M9", 56.524, 190.505], ["M9", 56.524, 196.505], ["M9", 56.524, 202.505], ["M9", 44.524, 240.505], ["M9", 44.524, 246.505], ["M9", 44.524, 252.505], ["M9", 56.524, 240.505], ["M9", 56.524, 246.505], ["M9", 56.524, 252.505], ["M9", 44.524, 290.505], ["M9", 44.524, 296.505], ["M9", 44.524, 302.505], ["M9", 56.524, 290.505], ["M9", 56.524, 296.505], ["M9", 56.524, 302.505], ["M9", 44.524, 340.505], ["M9", 44.524, 346.505], ["M9", 44.524, 352.505], ["M9", 56.524, 340.505], ["M9", 56.524, 346.505], ["M9", 56.524, 352.505], ["M9", 94.524, 40.505], ["M9", 94.524, 46.505], ["M9", 94.524, 52.505], ["M9", 106.524, 40.505], ["M9", 106.524, 46.505], ["M9", 106.524, 52.505], ["M9", 94.524, 90.505], ["M9", 94.524, 96.505], ["M9", 94.524, 102.505], ["M9", 106.524, 90.505], ["M9", 106.524, 96.505], ["M9", 106.524, 102.505], ["M9", 94.524, 140.505], ["M9", 94.524, 146.505], ["M9", 94.524, 152.505], ["M9", 106.524, 140.505], ["M9", 106.524, 146.505], ["M9", 106.524, 152.505], ["M9", 94.524, 190.505], ["M9", 94.524, 196.505], ["M9", 94.524, 202.505], ["M9", 106.524, 190.505], ["M9", 106.524, 196.505], ["M9", 106.524, 202.505], ["M9", 94.524, 240.505], ["M9", 94.524, 246.505], ["M9", 94.524, 252.505], ["M9", 106.524, 240.505], ["M9", 106.524, 246.505], ["M9", 106.524, 252.505], ["M9", 94.524, 290.505], ["M9", 94.524, 296.505], ["M9", 94.524, 302.505], ["M9", 106.524, 290.505], ["M9", 106.524, 296.505], ["M9", 106.524, 302.505], ["M9", 94.524, 340.505], ["M9", 94.524, 346.505], ["M9", 94.524, 352.505], ["M9", 106.524, 340.505], ["M9", 106.524, 346.505], ["M9", 106.524, 352.505], ["M9", 144.524, 40.505], ["M9", 144.524, 46.505], ["M9", 144.524, 52.505], ["M9", 156.524, 40.505], ["M9", 156.524, 46.505], ["M9", 156.524, 52.505], ["M9", 144.524, 90.505], ["M9", 144.524, 96.505], ["M9", 144.524, 102.505], ["M9", 156.524, 90.505], ["M9", 156.524, 96.505], ["M9", 156.524, 102.505], ["M9", 144.524, 140.505], ["M9", 144.524, 146.505], ["M9", 144.524, 152.505], ["M9", 156.524, 140.505], ["M9", 156.524, 146.505], ["M9", 156.524, 152.505], ["M9", 144.524, 190.505], ["M9", 144.524, 196.505], ["M9", 144.524, 202.505], ["M9", 156.524, 190.505], ["M9", 156.524, 196.505], ["M9", 156.524, 202.505], ["M9", 144.524, 240.505], ["M9", 144.524, 246.505], ["M9", 144.524, 252.505], ["M9", 156.524, 240.505], ["M9", 156.524, 246.505], ["M9", 156.524, 252.505], ["M9", 144.524, 290.505], ["M9", 144.524, 296.505], ["M9", 144.524, 302.505], ["M9", 156.524, 290.505], ["M9", 156.524, 296.505], ["M9", 156.524, 302.505], ["M9", 144.524, 340.505], ["M9", 144.524, 346.505], ["M9", 144.524, 352.505], ["M9", 156.524, 340.505], ["M9", 156.524, 346.505], ["M9", 156.524, 352.505], ["M9", 194.524, 40.505], ["M9", 194.524, 46.505], ["M9", 194.524, 52.505], ["M9", 206.524, 40.505], ["M9", 206.524, 46.505], ["M9", 206.524, 52.505], ["M9", 194.524, 90.505], ["M9", 194.524, 96.505], ["M9", 194.524, 102.505], ["M9", 206.524, 90.505], ["M9", 206.524, 96.505], ["M9", 206.524, 102.505], ["M9", 194.524, 140.505], ["M9", 194.524, 146.505], ["M9", 194.524, 152.505], ["M9", 206.524, 140.505], ["M9", 206.524, 146.505], ["M9", 206.524, 152.505], ["M9", 194.524, 190.505], ["M9", 194.524, 196.505], ["M9", 194.524, 202.505], ["M9", 206.524, 190.505], ["M9", 206.524, 196.505], ["M9", 206.524, 202.505], ["M9", 194.524, 240.505], ["M9", 194.524, 246.505], ["M9", 194.524, 252.505], ["M9", 206.524, 240.505], ["M9", 206.524, 246.505], ["M9", 206.524, 252.505], ["M9", 194.524, 290.505], ["M9", 194.524, 296.505], ["M9", 194.524, 302.505], ["M9", 206.524, 290.505], ["M9", 206.524, 296.505], ["M9", 206.524, 302.505], ["M9", 194.524, 340.505], ["M9", 194.524, 346.505], ["M9", 194.524, 352.505], ["M9", 206.524, 340.505], ["M9", 206.524, 346.505], ["M9", 206.524, 352.505], ["M9", 244.524, 40.505], ["M9", 244.524, 46.505], ["M9", 244.524, 52.505], ["M9", 256.524, 40.505], ["M9", 256.524, 46.505], ["M9", 256.524, 52.505], ["M9", 244.524, 90.505], ["M9", 244.524, 96.505], ["M9", 244.524, 102.505], ["M9", 256.524, 90.505], ["M9", 256.524, 96.505], ["M9", 256.524, 102.505], ["M9", 244.524, 140.505], ["M9", 244.524, 146.505], ["M9", 244.524, 152.505], ["M9", 256.524, 140.505], ["M9", 256.524, 146.505], ["M9", 256.524, 152.505], ["M9", 244.524, 190.505], ["M9", 244.524, 196.505], ["M9", 244.524, 202.505], ["M9", 256.524, 190.505], ["M9", 256.524, 196.505], ["M9", 256.524, 202.505], ["M9", 244.524, 240.505], ["M9", 244.524, 246.505], ["M9", 244.524, 252.505], ["M9", 256.524, 240.505], ["M9", 256.524, 246.505], ["M9", 256.524, 252.505], ["M9", 244.524, 290.505], ["M9", 244.524, 296.505], ["M9", 244.524, 302.505], ["M9", 256.524, 290.505], ["M9", 256.524, 296.505], ["M9", 256.524, 302.505], ["M9", 244.524, 340.505], ["M9", 244.524, 346.505], ["M9", 244.524, 352.505], ["M9", 256.524, 340.505], ["M9", 256.524, 346.505], ["M9", 256.524, 352.505]]
