set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set library $::env(HANDOFF_DIR)/$level/${level}_$corner.lib
set pin_order $::env(HANDOFF_DIR)/$level/${level}_pins.csv

proc fail {text} {
  global level corner
  puts "FAIL handoff liberty $level $corner: $text"
  exit 1
}

foreach file [list $library $pin_order] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}

# CORNER
# The header must give the corner's own process point, so that a view
# written with the wrong corner loaded, or a file copied to the wrong name,
# is caught.
set conditions {slow {0.63 100.0} fast {0.77 0.0} typ {0.70 25.0}}
set channel [open $library]
set head [read $channel 4000]
close $channel
if {![regexp {library \((\S+)\)} $head -> name] || $name ne "spa_${level}_$corner"} {
  fail "library is not named spa_${level}_$corner"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
  fail "no nominal voltage and temperature in the header"
}
lassign [dict get $conditions $corner] want_voltage want_temperature
if {abs($voltage - $want_voltage) > 1e-6 || abs($temperature - $want_temperature) > 1e-6} {
  fail "nominal $voltage V and $temperature C, expected $want_voltage V and $want_temperature C"
}

sta::redirect_string_begin
set failed [catch {read_liberty $library} message]
set messages [sta::redirect_string_end]
if {$failed} {
  fail "read_liberty: $message"
}
if {[regexp -all -line {^(Warning|Error)} $messages]} {
  fail "read_liberty: [lindex [split [string trim $messages] \n] 0]"
}

# CELL AND PINS
set cells [get_lib_cells -quiet spa_${level}_$corner/spa_$level]
if {[llength $cells] != 1} {
  fail "no cell spa_$level"
}
set channel [open $pin_order]
gets $channel
gets $channel
set expected {}
set constants {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] edge index pin direction layer x y budget
  dict set expected $pin [expr {$budget eq "supply" ? "supply" : [string tolower $direction]}]
  if {[string match constant_* $budget]} {
    lappend constants $pin
  }
}
close $channel
set found {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    dict set found [get_name $port] supply
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set found [get_name $member] [get_property $member direction]
    }
    $members finish
  } else {
    dict set found [get_name $port] [get_property $port direction]
  }
}
$ports finish
# The timing model writes the supplies as inputs without capacitance, not as
# pg_pin groups, so a supply may stand as either.
set problems {}
set plain_supplies {}
dict for {pin direction} $expected {
  if {![dict exists $found $pin]} {
    lappend problems "$pin is missing"
  } elseif {$direction eq "supply" && [dict get $found $pin] eq "input"} {
    lappend plain_supplies $pin
  } elseif {[dict get $found $pin] ne $direction} {
    lappend problems "$pin is [dict get $found $pin], not $direction"
  }
}
dict for {pin direction} $found {
  if {![dict exists $expected $pin]} {
    lappend problems "$pin is not in the pin order"
  }
}
if {[llength $problems]} {
  fail "[llength $problems] pin problems: [join [lrange $problems 0 4] {; }]"
}

# ARCS
# Every data pin has a timing arc to or from clk, apart from the ports that
# the netlist leaves unread or tied and those that the func SDC holds
# constant (scan_en).
proc mark_timed {port} {
  global timed
  if {$port eq "NULL"} {
    return
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      dict set timed [get_name [$members next]] 1
    }
    $members finish
  } else {
    dict set timed [get_name $port] 1
  }
}

set arcs 0
set timed {}
set untimed {}
foreach arc_set [[lindex $cells 0] timing_arc_sets] {
  incr arcs
  mark_timed [$arc_set from]
  mark_timed [$arc_set to]
}
set quiet_file $::env(HANDOFF_CHECK_DIR)/${level}_quiet_ports_$corner.txt
if {![file readable $quiet_file]} {
  fail "missing $quiet_file, which the SPEF read-back writes"
}
set channel [open $quiet_file]
set quiet [split [string trim [read $channel]] \n]
close $channel
set untimed {}
set quiet_untimed 0
dict for {pin direction} $expected {
  if {$direction eq "supply" || $pin eq "clk" || [dict exists $timed $pin]} {
    continue
  }
  if {$pin in $quiet || $pin in $constants} {
    incr quiet_untimed
  } else {
    lappend untimed $pin
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] pins without a timing arc that the netlist reads or drives: [join $untimed {, }]"
}
puts [format "PASS handoff liberty %s %s: spa_%s at %s V and %s C, %d pins as in the pin order (supplies %s as plain inputs), %d arc sets, %d unread, tied or constant pins without an arc" \
  $level $corner $level $voltage $temperature [dict size $found] [join [lsort $plain_supplies] {, }] $arcs $quiet_untimed]
