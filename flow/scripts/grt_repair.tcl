# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair here removed hold buffers to mend setup, then spent
# over half an hour re-inserting them around a few endpoints it could not
# move (a bank's data input, scan inputs), and -max_iterations did not bound
# it. Setup is repaired without buffer removal. Hold stays as the tree step
# left it, and what routing adds to it is left to the routed database.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance are repaired again with global-route parasitics and
# the level's margins (SLEW_MARGIN, CAP_MARGIN): the top's scan enable pins
# ended up to 9% over the SDC's 320 ps at sign-off after top run 6, which
# had only placement's repair. Nets that reach a cell held with dont_touch
# (the top's H-tree and tap gates) are held for the repair too, since it
# cannot put a buffer before such a pin (RSZ-3006 on a tap gate's enable).
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
if {[info exists ::env(REPAIR_MAX_FANOUT)]} {
  set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
}
repair_design_helper
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "grt_repair: [llength $held_nets] nets at held cells left out of repair_design"

repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_buffer_removal -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
