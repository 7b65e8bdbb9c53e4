set corner $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)
set sdc $::env(VIEW_SDC)

proc fail {text} {
  global corner
  puts "view_timing $corner: FAIL $text"
  exit 1
}

proc quiet {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fail "$what: $result"
  }
  set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $lines]} {
    fail "$what: [llength $lines] warnings, first: [lindex $lines 0]"
  }
  return $result
}

foreach file [concat $::env(VIEW_LIBS) $netlist $spef $sdc] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# DESIGN
# The top's netlist and SPEF, with each partition as its Liberty view.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
quiet "read_verilog $netlist" [list read_verilog $netlist]
if {![quiet "link spa_array" {link_design spa_array}]} {
  fail "link of spa_array failed"
}
quiet "read_spef $spef" [list read_spef $spef]
set clusters [get_cells -quiet -filter "ref_name == spa_cluster" *]
set lsus [get_cells -quiet -filter "ref_name == spa_lsu" *]
if {[llength $clusters] != 4 || [llength $lsus] != 1} {
  fail "found [llength $clusters] spa_cluster and [llength $lsus] spa_lsu instances, expected 4 and 1"
}
if {[get_property [lindex $clusters 0] is_hierarchical]} {
  fail "spa_cluster is a netlist here, not its Liberty view"
}

# CONSTRAINTS
# As in flat timing: the functional SDC with the tree built, then the same
# uncertainty and derates.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
quiet "read_sdc $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
foreach macro [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}] {
  set_timing_derate -early 0.90 -cell_delay $macro
  set_timing_derate -late 1.10 -cell_delay $macro
}

source scripts/handoff/crossing_slack.tcl
set partitions [concat $clusters $lsus]
set count [crossing_slacks $partitions $::env(CROSSING_OUT)]
puts "view_timing $corner: $count crossing ends written to $::env(CROSSING_OUT)"

# On the models only the spine's own registers count for at_mean_arrival,
# so the port budgets may count from another register than in flat timing.
foreach name [array names ::clock_arrival::chosen clk,*] {
  set pin $::clock_arrival::chosen($name)
  set vertex [lindex [$pin vertices] 0]
  set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
  set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  puts [format "view_timing %s: port budgets count from %s at %.1f to %.1f ps" $corner [get_full_name $pin] \
    [expr {$early * 1e12}] [expr {$late * 1e12}]]
}

if {[info exists ::env(TRACE_ENDS)] && [llength $::env(TRACE_ENDS)]} {
  trace_ends $partitions $::env(TRACE_ENDS) $::env(TRACE_OUT)
  puts "traced [llength $::env(TRACE_ENDS)] ends into $::env(TRACE_OUT)"
}
