lassign $argv corner flat_file view_file mode setup_margin hold_margin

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

# The far end of a crossing is a spine register pin (instance/pin) or a top
# port. Around the top's own model every end is a port, and the AXI ports
# count apart from the register, reset and scan ports.
proc group_of {far} {
  global mode
  if {$mode eq "crossings"} {
    return [expr {[string match */* $far] ? "spine" : "port"}]
  }
  return [expr {[string match axi_* $far] ? "axi" : "north"}]
}

set kinds(crossings) {
  output spine "partition to spine"
  input spine "spine to partition"
  output port "partition to port"
  input port "port to partition"
}
set kinds(ports) {
  input axi "AXI inputs"
  output axi "AXI outputs"
  input north "register port, reset and scan inputs"
  output north "register port and scan outputs"
}
if {![info exists kinds($mode)]} {
  fail "unknown mode $mode"
}
if {![string is double -strict $setup_margin] || ![string is double -strict $hold_margin]} {
  fail "no setup and hold margin given"
}

# An end fails where the views read more slack than flat timing by more
# than the margin that an integrator keeps.
set over {}

foreach {direction group kind} $kinds($mode) {
  foreach {side check} {max setup min hold} {
    set rows {}
    set missing 0
    dict for {key flat_slack} $flat {
      lassign $key key_direction key_side far
      if {$key_direction ne $direction || $key_side ne $side || [group_of $far] ne $group} {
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
      if {$key_direction eq $direction && $key_side eq $side && [group_of $far] eq $group && ![dict exists $flat $key]} {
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
    puts [format "view_accuracy %s %s %s: %d ends, worst flat %.1f ps, worst on views %.1f ps, views minus flat %.1f to %.1f ps (mean %.1f), %d ends only flat, %d only on views" \
      $corner $check $kind [llength $rows] [lindex $rows 0 1] $worst_view \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $mean $missing $extra]
    set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
    foreach row $rows {
      lassign $row far flat_slack view_slack
      if {$view_slack - $flat_slack > $margin} {
        lappend over [format "%s %s %s +%.1f ps" $check $kind $far [expr {$view_slack - $flat_slack}]]
      }
    }
    foreach row [lrange $rows 0 2] {
      lassign $row far flat_slack view_slack
      puts [format "  %-60s flat %8.1f  views %8.1f  difference %6.1f" $far $flat_slack $view_slack [expr {$view_slack - $flat_slack}]]
    }
    foreach row [lrange [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {[lindex $row 2] - [lindex $row 1]}] {*}$row}]] 0 1] {
      lassign $row difference far flat_slack view_slack
      puts [format "  largest %-52s flat %8.1f  views %8.1f  difference %6.1f" $far $flat_slack $view_slack $difference]
    }
  }
}

if {[llength $over]} {
  puts [format "view_accuracy %s %s: FAIL %d ends read more slack on the views than flat timing beyond the margins (setup %s ps, hold %s ps), first: %s" \
    $corner $mode [llength $over] $setup_margin $hold_margin [lindex $over 0]]
  exit 1
}
puts [format "view_accuracy %s %s: PASS no end reads more slack on the views than flat timing beyond the margins (setup %s ps, hold %s ps)" \
  $corner $mode $setup_margin $hold_margin]
