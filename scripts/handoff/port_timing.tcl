set corner $::env(VIEW_CORNER)
set model $::env(VIEW_MODEL)
set sdc $::env(VIEW_SDC)
set work $::env(VIEW_WORK)

proc fail {text} {
  global corner
  puts "port_timing $corner: FAIL $text"
  exit 1
}

foreach file [concat $::env(VIEW_LIBS) $model $sdc $::env(VIEW_REFERENCE)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
file mkdir $work

# WRAPPER
# The top's own model is placed in a netlist whose ports carry the model's
# pin names, so that the port budgets of the top's SDC apply unchanged.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_liberty $model
set cells [get_lib_cells -quiet */spa_array]
if {[llength $cells] != 1} {
  fail "no cell spa_array in $model"
}
set declarations {}
set connections {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [get_name $port]
  if {$name in {VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set members {}
    set iterator [$port member_iterator]
    while {[$iterator has_next]} {
      lappend members [get_name [$iterator next]]
    }
    $iterator finish
    set range {}
    foreach member [list [lindex $members 0] [lindex $members end]] {
      regexp {\[(\d+)\]$} $member -> index
      lappend range $index
    }
    lappend declarations "  $direction \[[join $range :]\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend connections ".$name\($name\)"
}
$ports finish
set netlist $work/port_wrapper.v
set channel [open $netlist w]
puts $channel "module port_wrapper ([join [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  spa_array u_array ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
if {![link_design port_wrapper]} {
  fail "link of port_wrapper failed"
}

# CONSTRAINTS
# The model holds no register for at_mean_arrival to choose. The budgets
# count instead from virtual clocks with the early and late arrival of the
# register that flat timing chose. OpenSTA takes a reference pin's late
# arrival on a late path and its early arrival on an early one, at an
# output as at an input, so the outputs' clock has the two swapped.
set channel [open $::env(VIEW_REFERENCE)]
lassign [split [string trim [read $channel]]] reference early late
close $channel
set channel [open $sdc]
set text [read $channel]
close $channel
set replacement [join [list \
  "create_clock -name port_in_clk -period \[get_property \[get_clocks clk\] period\]" \
  "create_clock -name port_out_clk -period \[get_property \[get_clocks clk\] period\]" \
  "set outside {-clock port_in_clk}" \
  "set outside_out {-clock port_out_clk}"] \n]
if {[regsub -all -line {^set outside \[at_mean_arrival clk\]$} $text $replacement text] != 1} {
  fail "expected one 'set outside \[at_mean_arrival clk\]' in $sdc"
}
if {![regsub -all {set_output_delay \{\*\}\$outside } $text {set_output_delay {*}$outside_out } text]} {
  fail "no set_output_delay on \$outside in $sdc"
}
set copy $work/port_wrapper.sdc
set channel [open $copy w]
puts -nonewline $channel $text
close $channel

unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $copy
set_propagated_clock [get_clocks clk]
set_clock_latency -min $early [get_clocks port_in_clk]
set_clock_latency -max $late [get_clocks port_in_clk]
set_clock_latency -min $late [get_clocks port_out_clk]
set_clock_latency -max $early [get_clocks port_out_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source scripts/handoff/crossing_slack.tcl
set count [port_slacks $::env(PORTS_OUT)]
puts [format "port_timing %s: %d port ends written to %s, budgets from %s at %.1f to %.1f ps" \
  $corner $count $::env(PORTS_OUT) $reference $early $late]
