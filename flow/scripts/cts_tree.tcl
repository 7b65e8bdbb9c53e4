# Whether a clock net reaches the clk port through buffers alone.
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The net that feeds a buffer, or an empty string above a gate or the port.
proc feed_net {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm A] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Loads of a clock net that drive on (buffers and inverters), without the
# builder's dummy loads.
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Clock nets that drive sinks alone, with their buffer. A buffer or an
# inverter whose output is open (the builder's dummy loads) counts as a sink.
proc clock_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      lappend sinks $iterm
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaf 0
        }
      }
    }
    if {$leaf && [llength $sinks] && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $driver $net $sinks]
    }
  }
  return $leaves
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_sink_slew {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Late arrival in ps of the clock's rising edge, the worst over the loaded
# corners (the slow one in the tree step).
proc late_arrival {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "cts_post: no clock arrival at [[$iterm getInst] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Mean late arrival over every register.
proc mean_late_arrival {block} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *DF* [$master getName]]} {
      continue
    }
    set total [expr {$total + [late_arrival [$inst findITerm CLK]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Mean late arrival of the gated and of the ungated registers.
proc mean_late_arrivals {block} {
  set sums {0.0 0.0}
  set counts {0 0}
  set ungated_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {![dict exists $ungated_nets $net]} {
      dict set ungated_nets $net [ungated $net]
    }
    set index [dict get $ungated_nets $net]
    lset sums $index [expr {[lindex $sums $index] + [late_arrival $clock_pin]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  lmap sum $sums count $counts {expr {$count ? $sum / $count : 0.0}}
}

# Levels of the register tree above its ungated leaves. The first holds the
# nets that feed those leaves, and each next one the nets that feed the
# drivers of the one below, up to four levels.
proc register_tree_levels {block} {
  set levels {}
  set level [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [feed_net $driver] eq "" || [llength [tree_loads $net]] || ![ungated $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        dict set level [feed_net $driver] 1
        break
      }
    }
  }
  while {[dict size $level] && [llength $levels] < 4} {
    lappend levels [dict keys $level]
    set next [dict create]
    foreach net [dict keys $level] {
      set driver [net_driver $net]
      if {$driver ne "" && [feed_net $driver] ne ""} {
        dict set next [feed_net $driver] 1
      }
    }
    set level $next
  }
  if {![llength $levels]} {
    error "cts_post: no ungated register leaves found"
  }
  return $levels
}

proc instance_distance {inst_a inst_b} {
  lassign [$inst_a getLocation] ax ay
  lassign [$inst_b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Register clock pins below a buffer or a gate, and the number of gates
# passed on the way.
proc sinks_below {inst} {
  set found {}
  set gates 0
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return [list {} 0]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match *DF* $master]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      lassign [sinks_below $load] below below_gates
      lappend found {*}$below
      incr gates [expr {$below_gates + [string match ICG* $master]}]
    }
  }
  return [list $found $gates]
}

# The root chain: buffers from the clk port down the register tree while
# each drives one other buffer alone (the builder's dummy loads aside).
proc root_chain {block top} {
  set chain {}
  set net $top
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [feed_net $driver] eq ""} {
      break
    }
    if {[llength [tree_loads $net]] == 1} {
      set chain [linsert $chain 0 $driver]
    } else {
      set chain {}
    }
    set net [feed_net $driver]
  }
  return $chain
}

# On each level, the net whose driver stands nearest to a buffer.
proc nearest_feeds {tree_levels buffer} {
  lassign [$buffer getLocation] x y
  set feeds {}
  foreach nets $tree_levels {
    set best ""
    set best_distance 1e12
    foreach net $nets {
      lassign [[net_driver $net] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    lappend feeds $best
  }
  return $feeds
}

# Offset from the mean late arrival of each tap's sinks, with every tap on
# its candidate feed of the given index.
proc tap_offsets {block taps levels} {
  foreach tap $taps level $levels {
    set input [[lindex $tap 0] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $tap 3 $level]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_late_arrival $block]
  set offsets {}
  foreach tap $taps {
    set sum 0.0
    foreach iterm [lindex $tap 1] {
      set sum [expr {$sum + [late_arrival $iterm]}]
    }
    lappend offsets [expr {$sum / [llength [lindex $tap 1]] - $mean}]
  }
  return $offsets
}

# Inner nets of the ungated tree (every load a buffer or a clock gate) whose
# loads span more than limit_um (half-perimeter) or number more than count
# are cut into groups, each driven by a copy of the net's buffer at the
# group's centre and fed from the same net. Nets are taken from the deepest
# up, so that a net sees the copies added below it before its own turn.
# Nets driven from the first two buffer levels below the clk port are not
# cut. Copies made at the second level land on the port's first net, which
# then ran 184 um to 9 loads, and the buffer at its far end switched 99 ps
# after its driver at SS (cluster trial 12, clknet_0_clk).
proc branch_split {block limit_um count} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [feed_net $driver] eq "" || [llength [[feed_net $driver] getBTerms]]
        || ![ungated $net]} {
      continue
    }
    set inner 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 0
        break
      }
    }
    if {!$inner || $loads < 2} {
      continue
    }
    set depth 0
    set above [feed_net $driver]
    while {$above ne "" && ![llength [$above getBTerms]]} {
      incr depth
      set up [net_driver $above]
      if {$up eq ""} {
        break
      }
      set above [feed_net $up]
    }
    if {$depth >= 2} {
      lappend candidates [list $net $depth]
    }
  }

  set split 0
  set added 0
  foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
    set net [lindex $candidate 0]
    set driver [net_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set groups [leaf_split_groups [leaf_split_sinks $loads] $limit $count]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set feed [feed_net $driver]
    $driver setLocation {*}[leaf_split_center [lindex $groups 0]]
    $driver setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
      set name "[$driver getName]_branch[incr index]"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_branch$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $copy_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation {*}[leaf_split_center $group]
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  puts [format "branch_split: %d of %d inner nets over %.1f um or %d loads split with %d buffer copies" \
    $split [llength $candidates] $limit_um $count $added]
  return $added
}
