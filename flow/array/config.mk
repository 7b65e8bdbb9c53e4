export DESIGN_NAME = spa_array
export DESIGN_NICKNAME = array
export DESIGN_JSON = design.json
# The partitions' RTL is elaborated before it is black-boxed, so their
# memories' views are read at the top too.
export MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

include flow/common.mk
include flow/array/partitions.mk

# SYNTHESIS
# The partitions are hardened on their own and enter the top as black boxes.
export SYNTH_BLACKBOXES = spa_cluster spa_lsu

# FLOORPLAN
# The die is derived from the partitions' views as the floorplan starts.
export PRE_FLOORPLAN_TCL = flow/array/floorplan.tcl
export PDN_TCL = flow/array/pdn.tcl
export POST_PDN_TCL = flow/array/bump_check.tcl

# ROUTING
# The top routes to M7 and carries the H-tree on M6 and M7. The global-route
# hook holds the tree's inner nets to MIN_CLK_ROUTING_LAYER and up, and the
# platform's M4 let the router take most of the H-tree to M4 and M5.
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# PLACEMENT
# The port buffers would otherwise be the smallest buffer left usable, an HB
# delay cell, once the flow frees those for hold repair.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
# Slew and capacitance are repaired with margin. On top run 9 the routed
# slew of the pins that ended over 250 ps was 1.22 times the global-route
# estimate at the median and 1.49 times at the 90th percentile, and 66 pins
# ended over the SDC's 320 ps with estimates of 172 to 252 ps. A margin of
# 35% puts the estimate at 208 ps or less. The switch's select nets drove up
# to 123 loads from one buffer, so the repair after global routing also
# holds nets to 32 loads.
export SLEW_MARGIN = 35
export CAP_MARGIN = 15
export REPAIR_MAX_FANOUT = 32
# Tap gates to their pins, port registers and chains.
export POST_GLOBAL_PLACE_TCL = flow/array/place_post.tcl

# CLOCK TREE
# The top builds its H-tree in its own hooks. The common hooks would cut the
# partitions' clock pins from their tap gates, because they are blocks as
# the macros are.
export PRE_CTS_TCL = flow/array/cts_pre.tcl
export POST_CTS_TCL = flow/array/cts_post.tcl

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = flow/array/grt_post.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/array/final_rc.tcl
