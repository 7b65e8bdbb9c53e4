set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc restitch_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc restitch_wire {points} {
  set total 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr total [restitch_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $total
}

# A flop is gated when a clock gate drives its clock, through buffers and
# inverters if any.
proc restitch_gated {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      if {$input ne "NULL"} {
        return [restitch_gated $input]
      }
    }
  }
  return 0
}

# Scan loads of a net, through buffers: SI pins of scan flops and scan_out
# ports. A QN net also feeds the functional logic, whose buffers are walked
# but lead to no scan load.
proc restitch_loads {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  list $pins $ports
}

# Follows a chain from its scan_in port to the port it ends at.
proc restitch_trace {block index} {
  set in_name "scan_in\[$index\]"
  set net [[$block findBTerm $in_name] getNet]
  set flops {}
  set seen {}
  while 1 {
    lassign [restitch_loads $net] pins ports
    if {[llength $pins] + [llength $ports] != 1} {
      set names {}
      foreach pin $pins {
        lappend names [[$pin getInst] getName]/SI
      }
      error "scan_restitch: chain $index forks or stops after [llength $flops] flops at\
        [$net getName] (scan loads: [concat $names $ports])"
    }
    if {[llength $ports]} {
      return [list $flops [lindex $ports 0]]
    }
    set flop [[lindex $pins 0] getInst]
    set name [$flop getName]
    if {[dict exists $seen $name]} {
      error "scan_restitch: chain $index returns to $name"
    }
    dict set seen $name 1
    lappend flops $name
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_restitch: QN of $name is open in chain $index"
    }
  }
}

proc restitch_points {block index flops} {
  set points [list [restitch_center [$block findBTerm "scan_in\[$index\]"]]]
  foreach name $flops {
    lappend points [restitch_center [$block findInst $name]]
  }
  lappend points [restitch_center [$block findBTerm "scan_out\[$index\]"]]
  return $points
}

proc restitch_leaf_changes {leaves flops} {
  upvar $leaves leaf
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {$leaf([lindex $flops $i]) ne $leaf([lindex $flops [expr {$i - 1}]])} {
      incr changes
    }
  }
  return $changes
}

# Nearest neighbour through a set of flops from a point.
proc restitch_walk {location flops here} {
  upvar $location place
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $flops {
      set distance [restitch_distance $here $place($flop)]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    set here $place($flop)
  }
  return $order
}

# SCAN FLOPS
# The hook runs in the scope of cts_post.tcl, where leaf is a scalar, so
# the arrays here take names of their own.
set flop_count 0
unset -nocomplain flop_leaf flop_location chain_of centroid
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_restitch: $name has an open clock pin"
  }
  set flop_leaf($name) [$clock_net getName]
  set flop_location($name) [restitch_center $inst]
  incr flop_count
}
if {!$flop_count} {
  error "scan_restitch: no scan flops in [$block getName]"
}

# SCAN PORTS
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
if {![llength $ports]} {
  error "scan_restitch: [$block getName] has no scan_in ports"
}

# CHAINS AS STITCHED
set chains {}
foreach index $ports {
  lassign [restitch_trace $block $index] flops end
  if {$end ne "scan_out\[$index\]"} {
    error "scan_restitch: chain $index ends at $end"
  }
  if {[llength $flops] < 2} {
    error "scan_restitch: chain $index holds [llength $flops] flops"
  }
  foreach name $flops {
    if {[info exists chain_of($name)]} {
      error "scan_restitch: $name sits on chains $chain_of($name) and $index"
    }
    set chain_of($name) $index
  }
  dict set chains $index $flops
}
if {[array size chain_of] != $flop_count} {
  set stray {}
  foreach name [array names flop_leaf] {
    if {![info exists chain_of($name)]} {
      lappend stray $name
    }
  }
  error "scan_restitch: [llength $stray] of $flop_count scan flops on no chain, first [lindex $stray 0]"
}

# ORDER BY CLOCK LEAF
# Flops on one leaf net follow each other, so a link between them sees
# almost no skew. The leaf groups are ordered by nearest neighbour from the
# scan_in pin and then shortened by 2-opt on their centroids. The tail flop
# stays last, and the rest of its leaf group comes just before it.
set new_chains {}
foreach index $ports {
  set flops [dict get $chains $index]
  set tail [lindex $flops end]
  if {[restitch_gated [[[$block findInst $tail] findITerm CLK] getNet]]} {
    error "scan_restitch: tail $tail of chain $index is on a gated clock"
  }
  set groups {}
  foreach name [lrange $flops 0 end-1] {
    dict lappend groups $flop_leaf($name) $name
  }
  unset -nocomplain centroid
  foreach key [dict keys $groups] {
    set sum_x 0
    set sum_y 0
    set members [dict get $groups $key]
    foreach name $members {
      incr sum_x [lindex $flop_location($name) 0]
      incr sum_y [lindex $flop_location($name) 1]
    }
    set centroid($key) [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set last_group ""
  if {[dict exists $groups $flop_leaf($tail)]} {
    set last_group $flop_leaf($tail)
  }

  set start [restitch_center [$block findBTerm "scan_in\[$index\]"]]
  set finish [expr {$last_group eq "" ? $flop_location($tail) : $centroid($last_group)}]
  set free {}
  foreach key [dict keys $groups] {
    if {$key ne $last_group} {
      lappend free $key
    }
  }
  set path {}
  set here $start
  while {[llength $free]} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach key $free {
      set distance [restitch_distance $here $centroid($key)]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set key [lindex $free $best]
    set free [lreplace $free $best $best]
    lappend path $key
    set here $centroid($key)
  }

  set points [list $start]
  foreach key $path {
    lappend points $centroid($key)
  }
  lappend points $finish
  set count [llength $points]
  set improved 1
  set passes 0
  while {$improved && $passes < 50} {
    set improved 0
    incr passes
    for {set i 1} {$i < $count - 2} {incr i} {
      set a [lindex $points [expr {$i - 1}]]
      set b [lindex $points $i]
      set before_ab [restitch_distance $a $b]
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        set gain [expr {$before_ab + [restitch_distance $c $d] \
          - [restitch_distance $a $c] - [restitch_distance $b $d]}]
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] \
            {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set b [lindex $points $i]
          set before_ab [restitch_distance $a $b]
          set improved 1
        }
      }
    }
  }
  if {$last_group ne ""} {
    lappend path $last_group
  }

  set order {}
  set here $start
  foreach key $path {
    set walked [restitch_walk flop_location [dict get $groups $key] $here]
    lappend order {*}$walked
    set here $flop_location([lindex $walked end])
  }
  lappend order $tail
  if {[lsort $order] ne [lsort $flops]} {
    error "scan_restitch: chain $index lost or gained flops while ordering"
  }
  dict set new_chains $index $order
}

# RECONNECT SI PINS
# Every SI pin of a chain is cut and joined again to QN of its new
# predecessor, and the first flop takes the net that fed the old first
# flop. Buffers left without a load are removed. Long links are left
# unbuffered here, because repair_design after global routing sizes them.
set removed 0
foreach index $ports {
  set flops [dict get $chains $index]
  set order [dict get $new_chains $index]
  set head_net [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
  set old_nets {}
  foreach name $flops {
    set si [[$block findInst $name] findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set net $head_net
  foreach name $order {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  foreach net $old_nets {
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input eq "NULL"} {
        break
      }
      set net $input
    }
  }
}

# CHECK AND REPORT
# Every chain is traced again from its port. It must hold the same flops
# in the new order, with the same tail, and end at its own scan_out port.
set lines {}
foreach index $ports {
  lassign [restitch_trace $block $index] traced end
  set flops [dict get $chains $index]
  set order [dict get $new_chains $index]
  if {$end ne "scan_out\[$index\]"} {
    error "scan_restitch: chain $index ends at $end after reconnection"
  }
  if {[llength $traced] != [llength $flops]} {
    error "scan_restitch: chain $index holds [llength $traced] flops after reconnection, [llength $flops] before"
  }
  if {$traced ne $order} {
    error "scan_restitch: chain $index does not follow the new order"
  }
  if {[lindex $traced end] ne [lindex $flops end]} {
    error "scan_restitch: chain $index changed its tail"
  }
  set leaf_count [llength [lsort -unique [lmap name $traced {set flop_leaf($name)}]]]
  set wire_before [expr {double([restitch_wire [restitch_points $block $index $flops]]) / $dbu}]
  set wire_after [expr {double([restitch_wire [restitch_points $block $index $traced]]) / $dbu}]
  lappend lines [format "chain %d flops %d leaves %d leaf_changes %d to %d wire_um %.1f to %.1f tail %s" \
    $index [llength $traced] $leaf_count [restitch_leaf_changes flop_leaf $flops] \
    [restitch_leaf_changes flop_leaf $traced] $wire_before $wire_after [lindex $traced end]]
}
set file [open $::env(REPORTS_DIR)/scan_restitch.rpt w]
puts $file "design [$block getName] scan_flops $flop_count chains [llength $ports] buffers_removed $removed"
foreach line $lines {
  puts $file $line
  puts "scan_restitch: $line"
}
close $file
puts "scan_restitch: $flop_count flops on [llength $ports] chains, $removed link buffers removed"
