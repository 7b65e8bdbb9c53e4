set flat_setup_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set insertion_limit [limit FLAT_INSERTION_LIMIT 595]
set skew_limit [limit FLAT_SKEW_LIMIT 100]
set tap_limit [limit FLAT_TAP_LIMIT 25]
set macro_count [limit FLAT_MACRO_COUNT 22]
set spine_taps [limit FLAT_SPINE_TAPS {*u_tap_host/u_buf *u_tap_spine/u_buf}]
set verdicts {}

proc verdict {name value limit text} {
  global verdicts
  set passed [expr {$value <= $limit}]
  lappend verdicts $passed
  set word [expr {!$passed ? "FAIL" : $::development ? "met" : "PASS"}]
  puts [format "%-4s %-22s %7.1f ps (limit %s ps) %s" $word $name $value $limit $text]
}

proc mean {values} {
  if {![llength $values]} {
    fail "no registers to average"
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# SINKS
# Register clock pins (flops and latches, clock gates left out) and the
# macros' clock pins. Arrivals are late, with the 5% late derate.
set flops {}
set macros {}
foreach pin $sinks {
  set arrival [clock_arrival $pin max]
  if {[string match fake* [get_property [$pin instance] ref_name]]} {
    dict set macros [get_full_name $pin] $arrival
  } else {
    dict set flops [get_full_name $pin] $arrival
    dict set flop_pins [get_full_name $pin] $pin
  }
}
set macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *]
foreach instance $macro_cells {
  set pins [get_pins -quiet -of_objects $instance -filter "name =~ *clk"]
  if {![llength $pins]} {
    fail "macro [get_full_name $instance] has no clock pin"
  }
  foreach pin $pins {
    set arrival [clock_arrival $pin max]
    if {$arrival eq ""} {
      fail "no rising clk edge at [get_full_name $pin]"
    }
    dict set macros [get_full_name $pin] $arrival
  }
}
if {[llength $macro_cells] != $macro_count} {
  fail "found [llength $macro_cells] macros, expected $macro_count"
}
if {![dict size $flops]} {
  fail "no register clock pins reached by clk"
}
if {[llength $problems]} {
  fail [join $problems {; }]
}
set file [open $reports/arrivals.rpt w]
puts $file "late arrival of the rising clk edge (ps) at each register and macro clock pin"
foreach {pin arrival} [concat $flops $macros] {
  puts $file [format "%8.1f %s" $arrival $pin]
}
close $file

# INSERTION DELAY
set all [concat $flops $macros]
lassign [lsort -real -decreasing -stride 2 -index 1 $all] latest_pin latest
puts [format "sinks: %d register and %d macro clock pins" [dict size $flops] [dict size $macros]]
verdict "insertion delay" $latest $insertion_limit "at $latest_pin"

# SKEW
# Latest minus earliest late arrival over the register clock pins of the
# whole design. The spread of late against early arrivals, which adds the
# derates, is given beside it.
set order [lsort -real -stride 2 -index 1 $flops]
lassign [lrange $order 0 1] earliest_pin earliest
lassign [lrange $order end-1 end] latest_pin latest
set early [tcl::mathfunc::min {*}[lmap pin [dict values $flop_pins] {clock_arrival $pin min}]]
verdict "skew" [expr {$latest - $earliest}] $skew_limit \
  [format "(%s %.1f, %s %.1f; late minus early %.1f)" $earliest_pin $earliest $latest_pin $latest \
    [expr {$latest - $early}]]

# PARTITION TAPS
# A partition's clk pin is a hierarchical pin with no timing node, so its
# arrival is read at the leaf pins that it drives inside the partition (the
# root of the partition's own tree), the latest of them. The driver outside
# is the tap.
set taps {}
foreach name $partition_names {
  set loads {}
  set drivers {}
  set pins [[get_pins $name/clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} {
      continue
    }
    if {[$pin is_driver]} {
      lappend drivers $pin
    } elseif {[level_of $pin] eq $name} {
      lappend loads $pin
    }
  }
  $pins finish
  set arrivals [lmap pin $loads {clock_arrival $pin max}]
  if {![llength $loads] || "" in $arrivals || [llength $drivers] != 1} {
    fail "no rising clk edge at the loads of $name/clk, or not one driver"
  }
  set driver_arrival [clock_arrival $drivers max]
  if {$driver_arrival eq ""} {
    fail "no rising clk edge at [get_full_name $drivers], which drives $name/clk"
  }
  set arrival [tcl::mathfunc::max {*}$arrivals]
  dict set taps $name $arrival
  puts [format "tap %-12s %7.1f ps at %d leaf pins inside, %7.1f ps at %s" $name $arrival \
    [llength $loads] $driver_arrival [get_full_name $drivers]]
}
set tap_values [dict values $taps]
verdict "partition tap spread" [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}] \
  $tap_limit "over [join [dict keys $taps] {, }]"

# SPINE TAPS
# Each spine tap must bring its registers to the partitions' mean register
# arrival within the tap limit. A register hangs on a spine tap when the
# tap's output lies on its clock path.
set partition_arrivals {}
set spine_flops {}
dict for {name pin} $flop_pins {
  if {[level_of $pin] eq "spine"} {
    lappend spine_flops $pin
  } else {
    lappend partition_arrivals [dict get $flops $name]
  }
}
set partition_mean [mean $partition_arrivals]
puts [format "partition registers: %d, mean arrival %.1f ps" [llength $partition_arrivals] $partition_mean]
puts [format "spine registers: %d, mean arrival %.1f ps" [llength $spine_flops] \
  [mean [lmap pin $spine_flops {dict get $flops [get_full_name $pin]}]]]
puts [format "all registers: mean arrival %.1f ps" [mean [dict values $flops]]]
set leaf_names {}
foreach instance [sta::network_leaf_instances] {
  dict set leaf_names [get_full_name $instance] $instance
}
set hung 0
foreach pattern $spine_taps {
  set cells [dict values [dict filter $leaf_names key $pattern]]
  if {[llength $cells] != 1} {
    fail "spine tap $pattern matches [llength $cells] cells, expected one"
  }
  set output [get_pins -of_objects $cells -filter "direction == output"]
  set output_name [get_full_name $output]
  set arrivals {}
  foreach pin $spine_flops {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$output_name in [lmap step [$path pins] {get_full_name $step}]} {
      lappend arrivals [clock_arrival $pin max]
    }
  }
  if {![llength $arrivals]} {
    fail "no register hangs on spine tap [get_full_name $cells]"
  }
  incr hung [llength $arrivals]
  set tap_mean [mean $arrivals]
  puts [format "spine tap %s: output %.1f ps, %d registers, mean %.1f ps, from %.1f to %.1f ps" \
    [get_full_name $cells] [clock_arrival $output max] [llength $arrivals] $tap_mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  verdict "spine tap match" [expr {abs($tap_mean - $partition_mean)}] $tap_limit \
    "mean of [get_full_name $cells] against the partitions' mean"
}
puts "spine registers on no spine tap: [expr {[llength $spine_flops] - $hung}] of [llength $spine_flops]"

# VERDICT
set failed [expr {0 in $verdicts}]
if {$failed} {
  puts "$tool $mode $corner: FAIL"
  exit 1
}
if {$development} {
  puts "$tool $mode $corner: NO VERDICT, development run: not a sign-off figure"
  exit 0
}
puts "$tool $mode $corner: PASS"
