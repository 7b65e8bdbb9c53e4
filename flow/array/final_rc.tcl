# M8 AND M9
# The platform gives the top's power layers no resistance, which stops the
# final report's drop analysis (PSM-0021). They take the value sign-off's
# own analysis uses, and M7's capacitance.
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47030E-01

# SUPPLY PINS
# The H-tree and tap cells are held with dont_touch, which global_connect
# respects, so their supply pins stayed open. The hold is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "final_rc: supply pins connected on [llength $held] held cells too"
