# H-TREE NETS
# The clk port's net and the output of every htree_* buffer. The stubs from
# the tap buffers (htree_tap_*) to the tap gates and the spine taps' delay
# chains (htree_*_delay_*) are not part of the tree.
proc htree_nets {block} {
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "htree_layers: no net on the clk port"
  }
  set nets [list [$port getNet]]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match htree_* $name] || [string match *_delay_* $name] || [string match htree_tap_* $name]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "htree_layers: $name has no net on its output Y"
    }
    lappend nets [$output getNet]
  }
  return $nets
}

# ROUTED WIRE BY LAYER
# Below M6 the wire is split into connected pieces. A piece is a via stack
# when it touches exactly one pin of its net and holds at most htree_stack
# um. The allowance covers a stack that the router drops from an M6 wire
# shared between pins, which walked 0.98 um on M2 to M5 in the trial.
# The root of the tree is the clk port, whose pin lies on M5 by the pin
# plan. A piece that joins such a port, whose pins all lie below M6, to
# one cell pin within the same allowance is that port's via stack down to
# the root buffer, and is counted among the stacks and listed as a port
# drop. Any other piece that joins two pins is a fault, and the result
# names its net under joined.
set htree_stack 1.0

proc htree_value {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc htree_root {parent node} {
  while {[dict get $parent $node] ne $node} {
    set node [dict get $parent $node]
  }
  return $node
}

proc htree_um {dbu args} {
  return [lmap value $args {format %.3f [expr {$value / $dbu}]}]
}

proc htree_layers {block nets} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set tech [[$block getDataBase] getTech]
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "htree_layers: no layer $name in the technology"
    }
    set level($name) [$layer getRoutingLevel]
  }

  set wire [dict create]
  set vias [dict create]
  set offenders {}
  set unrouted {}
  set stacks 0
  set stack_length 0.0
  set stack_longest 0.0
  set port_drops {}
  set joined {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net $nets {
    set name [$net getName]
    if {[llength [$net getSWires]]} {
      lappend offenders [list "$name has special wiring, which is not measured" {}]
    }
    set net_wire [$net getWire]
    if {$net_wire eq "NULL"} {
      lappend unrouted $name
      continue
    }

    # Shapes
    # A path starts at a pin, on an earlier shape or at a patch of metal
    # that the router adds for minimum area. Patches are not returned as
    # shapes, so each path start below M6 is kept as a point of the wire.
    set segments {}
    set routed 0
    set points {}
    set links {}
    $paths begin $net_wire
    while {[$paths getNextPath $path]} {
      set start [$path cget -point]
      set point [list [$start getX] [$start getY]]
      set path_level [[$path cget -layer] getRoutingLevel]
      if {$path_level < $level(M6)} {
        lappend points [list $path_level {*}$point]
      }
      while {[$paths getNextShape $step]} {
        set end [$step cget -point]
        set next [list [$end getX] [$end getY]]
        set geometry [$step cget -shape]
        if {[$geometry isVia]} {
          set via [$geometry getTechVia]
          if {$via eq "NULL"} {
            set via [$geometry getVia]
          }
          set bottom [$via getBottomLayer]
          set bottom_level [$bottom getRoutingLevel]
          set cut [[$bottom getUpperLayer] getName]
          dict incr vias $cut
          if {$bottom_level >= $level(M7)} {
            lappend offenders [list "$name $cut via at ([join [htree_um $dbu {*}$next] {, }]) above M7" {}]
          } elseif {$bottom_level < $level(M6)} {
            lappend points [list $bottom_level {*}$next]
            if {$bottom_level + 1 < $level(M6)} {
              lappend points [list [expr {$bottom_level + 1}] {*}$next]
              lappend links [list [list $bottom_level {*}$next] [list [expr {$bottom_level + 1}] {*}$next]]
            }
          }
          set point $next
          continue
        }
        set layer [$step cget -layer]
        set length [expr {(abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])) / $dbu}]
        dict set wire [$layer getName] [expr {[htree_value $wire [$layer getName]] + $length}]
        lappend segments [list [$layer getRoutingLevel] [$layer getName] {*}$point {*}$next $length]
        if {$length > 0} {
          incr routed
        }
        set point $next
      }
    }
    if {!$routed} {
      lappend unrouted $name
      continue
    }

    # Wire below M6 as connected pieces
    set parent [dict create]
    foreach entry $points {
      dict set parent $entry $entry
    }
    set below {}
    foreach segment $segments {
      lassign $segment segment_level layer_name x1 y1 x2 y2 length
      if {$segment_level > $level(M7)} {
        lappend offenders [list [format "%s %s %.3f um from (%s) to (%s), above M7" $name $layer_name $length \
          [join [htree_um $dbu $x1 $y1] {, }] [join [htree_um $dbu $x2 $y2] {, }]] {}]
      }
      if {$segment_level >= $level(M6)} {
        continue
      }
      lappend below $segment
      set first [list $segment_level $x1 $y1]
      set second [list $segment_level $x2 $y2]
      dict set parent $first $first
      dict set parent $second $second
      lappend links [list $first $second]
    }
    foreach segment $below {
      lassign $segment segment_level layer_name x1 y1 x2 y2
      foreach node [dict keys $parent] {
        lassign $node node_level x y
        if {$node_level == $segment_level && $x >= min($x1, $x2) && $x <= max($x1, $x2)
            && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
          lappend links [list $node [list $segment_level $x1 $y1]]
        }
      }
    }
    foreach link $links {
      lassign $link first second
      set first [htree_root $parent $first]
      set second [htree_root $parent $second]
      if {$first ne $second} {
        dict set parent $first $second
      }
    }

    # Pins that each piece touches
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getBBox]]
    }
    set low_ports {}
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName] [$bterm getBBox]]
      set low 1
      set boxes 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr boxes
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL" || [$box_layer getRoutingLevel] >= $level(M6)} {
            set low 0
          }
        }
      }
      if {$low && $boxes} {
        lappend low_ports [$bterm getName]
      }
    }
    set touched [dict create]
    foreach node [dict keys $parent] {
      lassign $node node_level x y
      set piece [htree_root $parent $node]
      dict lappend touched $piece
      foreach pin $pins {
        lassign $pin pin_name box
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict lappend touched $piece $pin_name
        }
      }
    }
    set reached [lsort -unique [concat {*}[dict values $touched]]]
    foreach segment $segments {
      lassign $segment segment_level layer_name x1 y1 x2 y2
      foreach pin $pins {
        lassign $pin pin_name box
        foreach {x y} [list $x1 $y1 $x2 $y2] {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend reached $pin_name
          }
        }
      }
    }
    foreach pin $pins {
      if {[lindex $pin 0] ni $reached} {
        lappend offenders [list "$name pin [lindex $pin 0] is not reached by the routed wire" {}]
      }
    }

    set piece_wire [dict create]
    foreach segment $below {
      lassign $segment segment_level layer_name x1 y1
      dict lappend piece_wire [htree_root $parent [list $segment_level $x1 $y1]] $segment
    }

    # Stacks and offenders
    dict for {piece pin_names} $touched {
      set pin_names [lsort -unique $pin_names]
      set piece_segments [expr {[dict exists $piece_wire $piece] ? [dict get $piece_wire $piece] : {}}]
      set length 0.0
      set details {}
      foreach segment $piece_segments {
        lassign $segment segment_level layer_name x1 y1 x2 y2 segment_length
        set length [expr {$length + $segment_length}]
        lappend details [format "%s %s %.3f um from (%s) to (%s)" $name $layer_name $segment_length \
          [join [htree_um $dbu $x1 $y1] {, }] [join [htree_um $dbu $x2 $y2] {, }]]
      }
      lassign $piece piece_level x y
      set place "([join [htree_um $dbu $x $y] {, }])"
      set port_names {}
      foreach pin_name $pin_names {
        if {$pin_name in $low_ports} {
          lappend port_names $pin_name
        }
      }
      if {[llength $pin_names] == 1 && $length <= $::htree_stack} {
        incr stacks
        set stack_length [expr {$stack_length + $length}]
        set stack_longest [expr {max($stack_longest, $length)}]
      } elseif {[llength $pin_names] == 2 && [llength $port_names] == 1 && $length <= $::htree_stack} {
        incr stacks
        set stack_length [expr {$stack_length + $length}]
        set stack_longest [expr {max($stack_longest, $length)}]
        set other [lindex [lsearch -all -inline -exact -not $pin_names [lindex $port_names 0]] 0]
        lappend port_drops [format "%s from port %s to %s, %.3f um" $name [lindex $port_names 0] $other $length]
      } elseif {[llength $pin_names] == 1} {
        lappend offenders [list [format "%s %.3f um below M6 at pin %s, more than a via stack (%.1f um)" \
          $name $length [lindex $pin_names 0] $::htree_stack] $details]
      } elseif {[llength $pin_names] > 1} {
        lappend joined [list $name $pin_names]
        lappend offenders [list [format "%s %.3f um below M6 joins pins %s" \
          $name $length [join $pin_names {, }]] $details]
      } else {
        lappend offenders [list [format "%s %.3f um below M6 near %s touches no pin" $name $length $place] $details]
      }
    }
  }
  foreach object [list $paths $path $step] {
    rename $object ""
  }

  return [dict create nets [lmap net $nets {$net getName}] wire $wire vias $vias offenders $offenders \
    unrouted $unrouted joined $joined port_drops $port_drops stacks $stacks stack_length $stack_length stack_longest $stack_longest]
}

# REPORT LINES
# One line per routing layer that carries wire or vias, in layer order, then
# the stacks and every fault with its segments. The caller prints the
# verdict.
proc htree_layer_lines {block result} {
  set lines {}
  set nets [dict get $result nets]
  lappend lines "H-tree routed wire on [llength $nets] nets: [join $nets {, }]"
  lappend lines [format "%-6s %10s %8s" layer "wire um" "vias up"]
  foreach layer [[[$block getDataBase] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set up [$layer getUpperLayer]
    set count [expr {$up eq "NULL" ? 0 : [htree_value [dict get $result vias] [$up getName]]}]
    set length [htree_value [dict get $result wire] [$layer getName]]
    if {$length > 0 || $count} {
      lappend lines [format "%-6s %10.3f %8d" [$layer getName] $length $count]
    }
  }
  lappend lines [format "H-tree below M6: %d via stacks at pins, %.3f um, longest %.3f um (limit %.1f um)" \
    [dict get $result stacks] [dict get $result stack_length] [dict get $result stack_longest] $::htree_stack]
  foreach drop [dict get $result port_drops] {
    lappend lines "H-tree port drop among the stacks: $drop"
  }
  foreach name [dict get $result unrouted] {
    lappend lines "H-tree net without routed wire: $name"
  }
  foreach offender [dict get $result offenders] {
    lassign $offender summary details
    lappend lines "H-tree off M6 and M7: $summary"
    foreach detail $details {
      lappend lines "  $detail"
    }
  }
  return $lines
}

proc htree_layer_failures {result} {
  set failures {}
  set unrouted [dict get $result unrouted]
  if {[llength $unrouted]} {
    lappend failures "[llength $unrouted] H-tree nets without routed wire"
  }
  set offenders [dict get $result offenders]
  if {[llength $offenders]} {
    lappend failures "[llength $offenders] H-tree faults off M6 and M7"
  }
  return $failures
}
