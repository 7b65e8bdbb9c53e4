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
