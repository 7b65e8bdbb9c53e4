# CLOCK LAYERS
# The tree's inner nets are held to MIN_CLK_ROUTING_LAYER and up. The global
# router leaves leaf clock nets on the signal layers whatever is set here.
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "grt_pre: clock nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), leaf nets on the signal layers"
