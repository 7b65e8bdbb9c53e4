# REPAIR AFTER GLOBAL ROUTING
# The flow's own repair here removed hold buffers to mend setup, then spent
# over half an hour re-inserting them around a few endpoints it could not
# move (a bank's data input, scan inputs). Setup is repaired without buffer
# removal, and hold with a bounded number of iterations.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_buffer_removal -repair_tns 100 -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_iterations $::env(GRT_HOLD_ITERATIONS) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
