lassign $argv corner flat_file view_file

proc fail {text} {
  global corner
  puts "view_accuracy $corner: FAIL $text"
  exit 1
}

proc read_ends {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set ends {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(input|output) (max|min) (\S+) (-?[0-9.]+)$} $line -> direction side far slack]} {
      fail "unparsed line in $file: $line"
    }
    dict set ends [list $direction $side $far] $slack
  }
  close $channel
  if {![dict size $ends]} {
    fail "$file holds no paths"
  }
  return $ends
}
set flat [read_ends $flat_file]
set view [read_ends $view_file]

# The far end is a spine register pin (instance/pin) or a top port.
foreach {direction kind} {output "partition to spine" input "spine to partition"} {
  foreach {side check} {max setup min hold} {
    set rows {}
    set missing 0
    set ports {}
    dict for {key flat_slack} $flat {
      lassign $key key_direction key_side far
      if {$key_direction ne $direction || $key_side ne $side} {
        continue
      }
      if {![string match */* $far]} {
        lappend ports $far
        continue
      }
      if {![dict exists $view $key]} {
        incr missing
        continue
      }
      lappend rows [list $far $flat_slack [dict get $view $key]]
    }
    set extra 0
    dict for {key view_slack} $view {
      lassign $key key_direction key_side far
      if {$key_direction eq $direction && $key_side eq $side && [string match */* $far] && ![dict exists $flat $key]} {
        incr extra
      }
    }
    if {![llength $rows]} {
      fail "no $check paths $kind in both timings"
    }
    set rows [lsort -real -index 1 $rows]
    set differences [lmap row $rows {expr {[lindex $row 2] - [lindex $row 1]}}]
    set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
    set worst_view [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    puts [format "view_accuracy %s %s %s: %d ends, worst flat %.1f ps, worst on views %.1f ps, views minus flat %.1f to %.1f ps (mean %.1f), %d ends only flat, %d only on views, %d port ends left out" \
      $corner $check $kind [llength $rows] [lindex $rows 0 1] $worst_view \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $mean $missing $extra [llength $ports]]
    foreach row [lrange $rows 0 4] {
      lassign $row far flat_slack view_slack
      puts [format "  %-60s flat %8.1f  views %8.1f  difference %6.1f" $far $flat_slack $view_slack [expr {$view_slack - $flat_slack}]]
    }
  }
}
