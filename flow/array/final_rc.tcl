# M8 AND M9
# The platform gives the top's power layers no resistance, which stops the
# final report's drop analysis (PSM-0021). They take the value sign-off's
# own analysis uses, and M7's capacitance.
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47030E-01

# SUPPLY PINS
# The H-tree, spine tree and repair cells were added after placement.
global_connect
