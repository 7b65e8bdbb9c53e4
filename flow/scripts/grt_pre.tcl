# CLOCK LAYERS
# The platform's global-route settings hold clock nets to MIN_CLK_ROUTING_LAYER
# and up, but they are set in the floorplan stage and are not kept in the
# database: in run 10 the global router laid most clock wire on M2 and M3
# (about twice M5's resistance), and the load-store unit's gated index
# entries were clocked about 240 ps after their launching registers, where
# the tree builder, on its M5 estimate (cts_pre.tcl), had balanced them. The
# clock nets are held to M4 and up here, where the estimate holds.
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "grt_pre: clock nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
