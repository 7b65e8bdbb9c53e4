# HOLD ECO ON THE ROUTED DATABASE
# NOT PART OF THE FLOW YET: no stage sources this script. Its one trial, on
# the top's 6_1_fill.odb of top run 6 in a session of its own, repaired hold
# from -0.7 to +10.0 ps with 86 buffers and legalized them, but the detailed
# router then worked on every net and stood at 216,581 violations at 30% of
# its first pass (the top's own routing had 761 there), so the trial was
# stopped (runs/array/route.rst, Hold ECO trial).
#
# Meant to be sourced by the final stage's hook on 6_1_fill.odb. Hold after the tree
# was repaired with placement parasitics, and what global and detailed
# routing added to it is repaired here with extracted parasitics, read for
# each corner on its own (with one read, the fast corner's hold read 6 ps
# off sign-off's). Only the new buffers move: every other cell is locked
# around legalization, and only the nets of the new cells lose their wires
# and are routed again. Setup is kept by the repair's setup margin of 0.
#
# Settings: HOLD_SLACK_MARGIN (ps, the flow's own), HOLD_ECO_MAX_PERCENT
# (buffer area the repair may add, percent of the design's), HOLD_ECO = 0
# skips the stage (written to the log).
if {[info exists ::env(HOLD_ECO)] && !$::env(HOLD_ECO)} {
  puts "hold_eco: skipped (HOLD_ECO = 0)"
  return
}
set eco_margin $::env(HOLD_SLACK_MARGIN)
set eco_percent [expr {[info exists ::env(HOLD_ECO_MAX_PERCENT)] ? $::env(HOLD_ECO_MAX_PERCENT) : 20}]
set block [ord::get_db_block]

# PARASITICS, ONE READ PER CORNER
proc hold_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set eco_spef $::env(RESULTS_DIR)/6_hold_eco_before.spef
hold_eco_extract $eco_spef
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
puts [format "hold_eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
file delete $eco_spef

if {$hold_before >= $eco_margin} {
  puts "hold_eco: nothing to repair"
  return
}

# REPAIR
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
repair_timing -hold -hold_margin $eco_margin -setup_margin 0 \
  -max_buffer_percent $eco_percent -verbose

# PLACE ONLY THE NEW CELLS
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_insts $inst
  }
}
puts "hold_eco: [llength $new_insts] cells added"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE THE TOUCHED NETS AGAIN
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "hold_eco: [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_hold_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# AFTER
hold_eco_extract $eco_spef
file delete $eco_spef
puts [format "hold_eco: after, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
