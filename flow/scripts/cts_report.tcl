source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# HOLD BUFFERS
# Share of the standard-cell area taken by the cells that hold repair added.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold buffers: %d cells, %.1f of %.1f um2 standard-cell area (%.1f%%)" \
  $hold_count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

# SETUP AND HOLD AT BOTH CORNERS
source [file join [file dirname [info script]] slack_summary.tcl]
foreach scene {slow fast} {
  slack_summary $scene max
  slack_summary $scene min
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_hold_ff.rpt
