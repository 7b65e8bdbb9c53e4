source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA AND UTILIZATION
report_design_area

# SETUP AT SS, HOLD AT FF
source [file join [file dirname [info script]] slack_summary.tcl]
slack_summary slow max
slack_summary fast min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/placed_setup_ss.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -format full_clock_expanded > $reports/placed_hold_ff.rpt

# WORST ENDPOINTS
# Port paths and register-to-register paths are listed apart, because the
# port budgets leave port paths at a fixed 210 ps and they would hide the
# internal paths.
proc endpoint_table {file paths} {
  set table [open $file w]
  puts $table [format "%9s  %-60s  %s" "slack_ps" "endpoint" "startpoint"]
  foreach path_end $paths {
    puts $table [format "%9.1f  %-60s  %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]]]
  }
  close $table
}
endpoint_table $reports/placed_endpoints_ss.txt [find_timing_paths -path_delay max \
  -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
endpoint_table $reports/placed_internal_ss.txt [find_timing_paths -path_delay max \
  -scenes slow -from [all_registers] -to [all_registers] -group_path_count 40 \
  -endpoint_path_count 1 -sort_by_slack]
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 3 -fields {slew cap fanout} > $reports/placed_internal_ss.rpt

# CONGESTION
# A global route on the placed cells gives the overflow at placement. It is
# not saved.
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/placed_congestion.rpt

# PICTURE DATA
# One line per cell, with the first level of the instance path as its group,
# for flow/scripts/layout_image.py.
set dump [open $reports/placed_cells.txt w]
set die [$block getDieArea]
puts $dump "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set group [lindex [split [$inst getName] /] 0]
    if {$group eq [$inst getName]} {
      set group top
    }
  }
  set box [$inst getBBox]
  puts $dump "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $dump "pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $dump
