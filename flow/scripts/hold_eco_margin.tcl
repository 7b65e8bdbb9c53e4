# HOLD MARGIN TAKEN BY ROUTING
# Two sessions on one level. The routed session (HOLD_MARGIN_SPEF set)
# writes every endpoint that misses hold at the fast corner to
# HOLD_MARGIN_ENDPOINTS. The tree session (no SPEF) reads the tree database
# with placement parasitics, as the flow's tree step does, and compares the
# worst path of each of those endpoints. Launch is the arrival at the
# startpoint (clock pin, or reference pin plus input delay), capture the
# clock arrival at the endpoint's register, data the rest. Both sessions
# read the routed database's SDC, so that port delays refer to the same
# register clock pin.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_MARGIN_ODB)
read_sdc $::env(HOLD_MARGIN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set routed [env_var_exists_and_non_empty HOLD_MARGIN_SPEF]
if {$routed} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_MARGIN_SPEF)
  }
} else {
  set_wire_rc -clock -layer $::env(HOLD_MARGIN_CLOCK_LAYER)
  estimate_parasitics -placement
}

proc path_figures {path_end} {
  set start [[$path_end path] start_path]
  set launch [expr {[$start arrival] * 1e12}]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  return [list [expr {[$path_end slack] * 1e12}] $launch \
    [expr {$arrival - $launch}] [expr {[$path_end target_clk_delay] * 1e12}]]
}

# ROUTED: FAILING ENDPOINTS
if {$routed} {
  set file [open $::env(HOLD_MARGIN_ENDPOINTS) w]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    puts $file [list [get_full_name [$path_end pin]] {*}[path_figures $path_end]]
    incr count
  }
  close $file
  if {$count == 0} {
    error "hold_eco_margin: no endpoint misses hold at the fast corner"
  }
  puts "hold_eco_margin: $count endpoints miss hold at the fast corner"
  exit
}

# TREE: SAME ENDPOINTS
set file [open $::env(HOLD_MARGIN_ENDPOINTS)]
set lines [split [string trim [read $file]] \n]
close $file
set report [open $::env(HOLD_MARGIN_REPORT) w]
puts $report [format "%-60s %8s %8s %8s %8s %8s" endpoint tree routed loss clock data]
set losses {}
set clock_cause 0
set data_cause 0
set missing {}
foreach line $lines {
  lassign $line name routed_slack routed_launch routed_data routed_capture
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  if {$path_end eq ""} {
    lappend missing $name
    continue
  }
  lassign [path_figures $path_end] slack launch data capture
  set loss [expr {$slack - $routed_slack}]
  set clock [expr {($routed_capture - $capture) - ($routed_launch - $launch)}]
  set data_part [expr {$data - $routed_data}]
  lappend losses $loss
  if {$clock >= $data_part} {
    incr clock_cause
  } else {
    incr data_cause
  }
  puts $report [format "%-60s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $slack $routed_slack $loss $clock $data_part]
}
close $report
if {[llength $missing] > 0} {
  error "hold_eco_margin: no tree path to [llength $missing] endpoints: [lrange $missing 0 9]"
}

# DISTRIBUTION
# Loss is tree slack minus routed slack. Its clock part is the later capture
# less the later launch, and its data part the faster data.
set sorted [lsort -real -decreasing $losses]
set count [llength $sorted]
set p90 [lindex $sorted [expr {int(ceil(0.1 * $count)) - 1}]]
set median [lindex $sorted [expr {$count / 2}]]
puts [format "hold_eco_margin: %d endpoints, loss worst %.1f ps, 90th percentile %.1f ps, median %.1f ps" \
  $count [lindex $sorted 0] $p90 $median]
puts "hold_eco_margin: clock arrival the larger part at $clock_cause endpoints, data at $data_cause"
