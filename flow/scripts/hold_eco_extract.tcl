# HOLD ECO, EXTRACTION AND TIMING SESSION
# Started by hold_eco_measure.tcl. With HOLD_ECO_EXTRACT set it extracts
# HOLD_ECO_ODB into HOLD_ECO_SPEF, as the flow's final report and sign-off
# do (the flow's and sign-off's SPEF files were equal on cluster and lsu
# run 12 and top run 9, apart from the path divider), and writes only the
# slew ratio below to HOLD_ECO_SLACK. Otherwise it reads that SPEF and
# writes the figures of HOLD_ECO_MODE at the corners of CORNERS. This
# session writes no database, because extract_parasitics drops the
# detailed router's patch shapes from the one it has loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/hold_eco_load.tcl
set mode $::env(HOLD_ECO_MODE)

hold_eco_load $::env(HOLD_ECO_ODB) $mode $::env(HOLD_ECO_SPEF) $::env(HOLD_ECO_EXTRACT)

# SLACK, SLEW AND CAPACITANCE BY CORNER
# The extraction session only writes the SPEF and, if asked, the ratio
# below. The timing sessions each load one corner.
set figures {}
if {!$::env(HOLD_ECO_EXTRACT)} {
  foreach corner $::env(CORNERS) {
    foreach {check min_max} {setup -max hold -min} {
      set slack [sta::worst_slack $min_max -corner $corner]
      if {![string is double -strict $slack]} {
        error "hold_eco_extract: no $check slack at the $corner corner ($slack)"
      }
      lappend figures [list ${mode}_$check $corner [format %.1f $slack]]
    }
    set slew [hold_eco_violations max_slew $corner]
    set worst 0.0
    foreach violation $slew {
      set worst [expr {max($worst, [lindex $violation 2])}]
    }
    lappend figures [list ${mode}_slew_pins $corner [llength $slew]]
    lappend figures [list ${mode}_worst_slew $corner [format %.1f $worst]]
    lappend figures [list ${mode}_cap_pins $corner [llength [hold_eco_violations max_capacitance $corner]]]
    lappend figures [list ${mode}_hold_endpoints $corner [sta::endpoint_violation_count min]]
    lappend figures [list ${mode}_setup_endpoints $corner [sta::endpoint_violation_count max]]
  }
  foreach figure $figures {
    puts "hold_eco_extract: $figure"
  }
}

# ROUTED AGAINST ESTIMATED SLEW
# Nets that the repair changes are timed on placement parasitics until
# they are routed. The ratio of routed to estimated slew at every load pin
# of a signal net whose routed slew is at least half the kit's 320 ps limit
# gives the slew and capacitance margin of the repair (hold_eco.tcl).
if {$::env(HOLD_ECO_RATIO)} {
  set floor 160.0
  set block [ord::get_db_block]
  set routed [dict create]
  set missing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        incr missing
        continue
      }
      set slew [sta::pin_property $pin slew_max]
      if {[string is double -strict $slew] && $slew >= $floor} {
        dict set routed $name [list $pin $slew]
      }
    }
  }
  if {$missing > 0} {
    error "hold_eco_extract: $missing load pins not found by the timer"
  }
  if {[dict size $routed] == 0} {
    error "hold_eco_extract: no load pin at $floor ps or more to compare"
  }
  estimate_parasitics -placement
  set ratios {}
  set highest 0.0
  dict for {name entry} $routed {
    lassign $entry pin slew
    set estimate [sta::pin_property $pin slew_max]
    if {![string is double -strict $estimate] || $estimate <= 0} {
      error "hold_eco_extract: no estimated slew at $name"
    }
    set ratio [expr {$slew / $estimate}]
    if {$ratio > $highest} {
      set highest $ratio
      set worst_pin [format "%s %.1f ps routed, %.1f ps estimated" $name $slew $estimate]
    }
    lappend ratios $ratio
  }
  set ratios [lsort -real $ratios]
  set count [llength $ratios]
  set percentile [lindex $ratios [expr {int(0.95 * ($count - 1))}]]
  puts [format "hold_eco_extract: routed over estimated slew on %d pins: median %.3f, 95%% %.3f, highest %.3f (%s)" \
    $count [lindex $ratios [expr {$count / 2}]] $percentile $highest $worst_pin]
  lappend figures [list slew_ratio highest [format %.3f $highest]]
  lappend figures [list slew_ratio pins $count]
}

set file [open $::env(HOLD_ECO_SLACK) w]
puts $file [join $figures \n]
close $file
