# The flat design is loaded and constrained by the flat timing script, which
# stops after its clock check here.
set flat_setup_only 1
source scripts/flat_timing.tcl
if {[llength $problems]} {
  fail [join $problems {; }]
}

source scripts/handoff/crossing_slack.tcl
set count [crossing_slacks $partitions $::env(CROSSING_OUT)]
puts "flat_crossings $corner: $count crossing ends written to $::env(CROSSING_OUT)"

# PORTS
# The port budgets count from the clock arrival at the register that
# at_mean_arrival chose. Its early and late arrival go beside the port
# slacks, so that the top's own model can be given the same budgets.
if {[info exists ::env(PORTS_OUT)]} {
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    fail "expected one reference register for the port budgets, found [llength $chosen]"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set early [clock_arrival $reference min]
  set late [clock_arrival $reference max]
  if {$early eq "" || $late eq ""} {
    fail "no clock arrival at the reference [get_full_name $reference]"
  }
  set count [port_slacks $::env(PORTS_OUT)]
  set channel [open $::env(PORTS_OUT).reference w]
  puts $channel [format "%s %.3f %.3f" [get_full_name $reference] $early $late]
  close $channel
  puts [format "flat_crossings %s: %d port ends written to %s, reference %s at %.1f to %.1f ps" \
    $corner $count $::env(PORTS_OUT) [get_full_name $reference] $early $late]
}

if {[info exists ::env(TRACE_ENDS)] && [llength $::env(TRACE_ENDS)]} {
  trace_ends $partitions $::env(TRACE_ENDS) $::env(TRACE_OUT)
  puts "traced [llength $::env(TRACE_ENDS)] ends into $::env(TRACE_OUT)"
}
