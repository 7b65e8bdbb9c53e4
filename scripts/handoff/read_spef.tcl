set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_DIR)/$level/$level.v
set spef $::env(HANDOFF_DIR)/$level/$level.spef

proc fail {text} {
  global level corner
  puts "FAIL handoff spef $level $corner: $text"
  exit 1
}

# Runs a command with its messages kept, and fails on an error or on any
# warning among them.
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

set libraries $::env(HANDOFF_LIBS)
foreach file [concat $libraries $netlist $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or empty $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
quiet "read_verilog $netlist" [list read_verilog $netlist]
if {![quiet "link spa_$level" [list link_design spa_$level]]} {
  fail "link of spa_$level failed"
}
quiet "read_spef $spef" [list read_spef $spef]

# A port's net carries the port's name in these netlists.
proc net_of {object} {
  if {[llength [get_ports -quiet [get_full_name $object]]]} {
    set net [get_nets -quiet [get_full_name $object]]
  } else {
    set net [get_nets -quiet -of_objects $object]
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc leaf_pins {net direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {[$pin is_leaf]} {
      lappend pins $pin
    }
  }
  return $pins
}

# ANNOTATION
# A driver whose net has no load (a tree's dummy load cell, an unused
# output) has no wire in the SPEF and counts apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {}
set unloaded 0
foreach line [split [string trimright $annotation] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1} {
      fail "report_parasitic_annotation names $name, which is not one pin or port"
    }
    set loaded 0
    set net [net_of $object]
    if {[llength $net]} {
      set loads [leaf_pins $net input]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      set loaded [expr {[llength $loads] + [llength $outputs] > 0}]
    }
    incr unloaded [expr {!$loaded}]
  } elseif {$section ne "partially unannotated" || ![regexp {^  ?\S+$} $line]} {
    fail "report_parasitic_annotation line not understood: $line"
  }
}
if {[dict size $counts] != 2} {
  fail "report_parasitic_annotation not understood"
}
set unannotated [expr {[dict get $counts unannotated] - $unloaded}]
set partial [dict get $counts "partially unannotated"]
set nets [llength [get_nets -hierarchical *]]
if {$unannotated + $partial > 0} {
  fail "$unannotated unannotated drivers with loads and $partial partially unannotated of $nets nets"
}
# PORTS WITHOUT TIMING
# An input that no cell reads, or an output that only a tie cell or nothing
# drives, has no arc in the level's Liberty view. The list goes to the
# Liberty read-back, which fails on any other pin without an arc. At the
# top, a partition pin without an arc in its own view counts as no reader
# or driver.
proc view_arcs {cell} {
  set names {}
  foreach arc_set [$cell timing_arc_sets] {
    foreach port [list [$arc_set from] [$arc_set to]] {
      if {$port eq "NULL"} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          dict set names [get_name [$members next]] 1
        }
        $members finish
      } else {
        dict set names [get_name $port] 1
      }
    }
  }
  return $names
}

proc live {pin} {
  global partition_arcs
  set cell [get_lib_cells -quiet -of_objects [$pin instance]]
  if {![llength $cell]} {
    return 1
  }
  set name [get_name $cell]
  if {[string match TIE* $name]} {
    return 0
  }
  if {[dict exists $partition_arcs $name]} {
    return [dict exists $partition_arcs $name [get_property $pin lib_pin_name]]
  }
  return 1
}

set partition_arcs {}
foreach name {spa_cluster spa_lsu} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 1} {
    dict set partition_arcs $name [view_arcs [lindex $cells 0]]
  }
}
# Buffers and inverters pass a port on, so the search goes through them.
proc passes {pin} {
  set cell [get_lib_cells -quiet -of_objects [$pin instance]]
  return [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc other_side {pin direction} {
  set pins [get_pins -quiet -of_objects [$pin instance] -filter "direction == $direction"]
  return [expr {[llength $pins] == 1 ? [net_of [lindex $pins 0]] : ""}]
}

proc read_anywhere {net} {
  foreach load [leaf_pins $net input] {
    if {[passes $load]} {
      set next [other_side $load output]
      if {$next ne "" && [read_anywhere $next]} {
        return 1
      }
    } elseif {[live $load]} {
      return 1
    }
  }
  return 0
}

proc driven_anywhere {net} {
  foreach driver [leaf_pins $net output] {
    if {[passes $driver]} {
      set next [other_side $driver input]
      if {$next ne "" && [driven_anywhere $next]} {
        return 1
      }
    } elseif {[live $driver]} {
      return 1
    }
  }
  return 0
}

set quiet_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [net_of $port]
  if {$name eq "clk"} {
    continue
  }
  if {$net eq ""} {
    set alive 0
  } elseif {[get_property $port direction] eq "input"} {
    set alive [read_anywhere $net]
  } else {
    set alive [driven_anywhere $net]
  }
  if {!$alive} {
    lappend quiet_ports $name
  }
}
set channel [open $::env(HANDOFF_CHECK_DIR)/${level}_quiet_ports_$corner.txt w]
puts $channel [join [lsort -dictionary $quiet_ports] \n]
close $channel

puts "PASS handoff spef $level $corner: [file tail $spef] on [file tail $netlist], every loaded driver of $nets nets annotated ($unloaded drivers without loads), [llength $quiet_ports] ports unread or tied"
