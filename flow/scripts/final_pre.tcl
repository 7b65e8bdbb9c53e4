# SUPPLY PINS
# Tree, hold and repair cells added after placement have no supply nets
# until they are connected again.
global_connect

source flow/scripts/vt_swap.tcl
