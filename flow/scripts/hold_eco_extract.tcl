# HOLD ECO, EXTRACTION SESSION
# Started by hold_eco.tcl before the repair and by hold_eco_route.tcl after
# routing. The SPEF goes to HOLD_ECO_SPEF and the worst slack of each
# corner, read back from it one corner at a time, to HOLD_ECO_SLACK. This
# session writes no database, because extract_parasitics drops the detailed
# router's patch shapes from the one it has loaded.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ECO_ODB) $::env(HOLD_ECO_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_ECO_SPEF)

# SLACK BY CORNER
# One read for every corner: a single read left the fast corner's hold 6 ps
# away from sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_ECO_SPEF)
}
set figures {}
foreach corner $::env(CORNERS) {
  foreach {check min_max} {setup -max hold -min} {
    set slack [sta::worst_slack $min_max -corner $corner]
    if {![string is double -strict $slack]} {
      error "hold_eco_extract: no $check slack at the $corner corner ($slack)"
    }
    lappend figures [list $check $corner [format %.1f $slack]]
    puts [format "hold_eco_extract: %s %s worst slack %.1f ps" $corner $check $slack]
  }
}
set failing [sta::endpoint_violation_count min]
lappend figures [list hold_endpoints all $failing]
puts "hold_eco_extract: $failing endpoints miss hold"

set file [open $::env(HOLD_ECO_SLACK) w]
puts $file [join $figures \n]
close $file
