source flow/scripts/grt_repair.tcl

# HOLD AFTER GLOBAL ROUTING
# The top repairs hold once more on global-route parasitics. In top run 8
# hold went from +9.3 ps after the tree to -19.9 ps here, and what routing
# added was left to the routed database (-10.0 ps at FF at sign-off, 30
# spine paths). Nets at the held tree cells are kept out, as in the repair
# above.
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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
