# CLOCK ECO ON THE ROUTED DATABASE
# Sourced by hold_eco.tcl with HOLD_ECO_MODE=clock, for the levels in
# CLOCK_ECO_LEVELS (flow/eco.mk), in place of the repair. The nets that it
# changes are routed by hold_eco_route.tcl, and the hold ECO runs on the
# result.
source flow/array/view_latency.tcl

proc clock_eco_annotate {spef} {
  hold_eco_annotate func $spef
}

# Threshold swaps, before the incremental global route.
proc clock_eco_swap_step {setup_margin} {
  if {$::env(DESIGN_NICKNAME) eq "array"} {
    clock_eco_partition_taps
  } else {
    clock_eco_late_registers $setup_margin
  }
}

# Cell insertions, inside the incremental global route (the top).
proc clock_eco_step {setup_margin} {
  if {$::env(DESIGN_NICKNAME) eq "array"} {
    clock_eco_spine_taps
  }
}

proc clock_eco_partitions {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(cluster_\d|lsu)$} [$inst getName]]} {
      lappend partitions [$inst getName]
    }
  }
  if {[llength $partitions] != 5} {
    error "clock_eco: found [llength $partitions] partitions, expected 5"
  }
  return $partitions
}

# TOP: PARTITION TAPS
# Flat, the array's skew is the latest register of one partition or of the
# top against the earliest of another, each partition's at its tap's
# arrival plus its own register latency. The tree step balances the taps themselves, on placement
# parasitics. Here the window of every partition's registers is its clk
# pin's arrival on the routed parasitics plus the earliest and latest
# register latency beside its views (flow/array/view_latency.tcl), without
# derating, slow from late and fast from early arrivals. At the corner
# with the larger spread, the tap of the partition that holds the latest
# register is made faster and the tap of the one that holds the earliest
# register slower (neither where the top's own registers hold it), by a threshold twin of the tap's ICG or tap buffer,
# which changes no wire. Each round keeps the swap that lowers the larger
# spread of the two corners most, while the taps stay within 5 ps of the
# flat tap limit. The windows rest on the routed top and the routed
# partitions' own latencies, so they are exact.
proc clock_eco_partition_taps {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set partitions [clock_eco_partitions]
  set spread_limit 20.0
  unset_timing_derate
  sta::worst_slack_cmd max
  set state [clock_eco_windows $partitions]
  puts [format "clock_eco: partition registers spread %.1f ps (slow) and %.1f ps (fast), taps within %.1f and %.1f ps (routed, no derating); earliest in %s and %s, latest in %s and %s" \
    {*}$state]
  set changes 0
  for {set step 1} {$step <= 10} {incr step} {
    lassign $state slow fast spread_slow spread_fast early_slow early_fast late_slow late_fast
    set worst [expr {max($slow, $fast)}]
    set late [expr {$slow >= $fast ? $late_slow : $late_fast}]
    set early [expr {$slow >= $fast ? $early_slow : $early_fast}]
    set best ""
    foreach name [list $late $early] direction {faster slower} {
      if {$name eq "top"} {
        continue
      }
      set tap [string range $name 2 end]
      set cells [list [$block findInst u_taps/u_tap_$tap/u_icg] [$block findInst htree_tap_$tap]]
      if {"NULL" in $cells} {
        error "clock_eco: no tap gate u_taps/u_tap_$tap/u_icg or tap buffer htree_tap_$tap"
      }
      foreach cell $cells {
        set twin [clock_eco_twin $db [$cell getMaster] $direction]
        if {$twin eq ""} {
          continue
        }
        # The tap cells are held dont_touch, which also bars a swap.
        set master [$cell getMaster]
        set held [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $cell swapMaster $twin
        sta::worst_slack_cmd max
        set trial [clock_eco_windows $partitions]
        $cell swapMaster $master
        $cell setDoNotTouch $held
        set score [expr {max([lindex $trial 0], [lindex $trial 1])}]
        if {$score < $worst - 0.2 && max([lindex $trial 2], [lindex $trial 3]) <= $spread_limit &&
            ($best eq "" || $score < [lindex $best 0])} {
          set best [list $score $cell $master $twin $trial]
        }
      }
    }
    sta::worst_slack_cmd max
    if {$best eq ""} {
      break
    }
    lassign $best score cell master twin state
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster $twin
    $cell setDoNotTouch $held
    sta::worst_slack_cmd max
    incr changes
    puts [format "clock_eco: %s %s to %s; spread %.1f ps (slow) and %.1f ps (fast), taps within %.1f and %.1f ps; earliest in %s and %s, latest in %s and %s" \
      [$cell getName] [$master getName] [$twin getName] {*}$state]
  }
  puts "clock_eco: partition taps, $changes swaps"
  hold_eco_constrain func
}

# Spread of the partitions' registers and of their taps, slow and fast, and
# the partitions that hold the earliest and the latest register at each.
proc clock_eco_windows {partitions} {
  set block [ord::get_db_block]
  set result {}
  set top_pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]] && ![string match fake* [$master getName]]} {
      lappend top_pins $pin
    }
  }
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set earliest 1e30
    set latest -1e30
    set taps {}
    # The top's own registers count too, as they stand. The spine taps are
    # matched to the partitions' mean after this step and move them by a
    # few ps.
    foreach pin $top_pins {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival]} {
        error "clock_eco: no clock arrival at [get_full_name $pin]"
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set early($corner) top
      }
      if {$arrival > $latest} {
        set latest $arrival
        set late($corner) top
      }
    }
    foreach name $partitions {
      set tap [get_property [get_pins $name/clk] $property]
      if {![string is double -strict $tap]} {
        error "clock_eco: no clock arrival at $name/clk"
      }
      lappend taps $tap
      lassign [view_latency_range [[[$block findInst $name] getMaster] getName] $corner clock_eco] first last
      if {$tap + $first < $earliest} {
        set earliest [expr {$tap + $first}]
        set early($corner) $name
      }
      if {$tap + $last > $latest} {
        set latest [expr {$tap + $last}]
        set late($corner) $name
      }
    }
    dict set result $corner [list [expr {$latest - $earliest}] \
      [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
  }
  return [list [lindex [dict get $result slow] 0] [lindex [dict get $result fast] 0] \
    [lindex [dict get $result slow] 1] [lindex [dict get $result fast] 1] \
    $early(slow) $early(fast) $late(slow) $late(fast)]
}

# TOP: SPINE TAPS
# The spine taps were matched to the partitions in the tree step on
# placement parasitics with the clock wires on M6. Flat, on top run 12's
# routed database, the spine tap's registers came 29.7 ps before the
# partitions' mean at SS, where that estimate read 3.1 ps (runs/array/
# taps.rst). Here each spine tap is matched again on the routed parasitics,
# with the partitions' mean register latency from beside their views.
# Arrivals are taken without derating, as in the tree step; the derates
# come back with the constraints.
#
# A BUFx4 goes in front of the tap's last delay cell, beside it, while one
# more stage of that cell's delay would bring the registers nearer the
# partitions at the worse of the two corners, up to four. Both nets that change are stubs between neighbouring
# cells, so the tree's long root net keeps its wires and its non-default
# rule, and the timing of the stubs on placement parasitics is close to
# what routing gives them. The stubs take no non-default rule: the hold
# ECO's splice does not carry one, and double spacing serves nothing on a
# net of a few microns. The flat clock figures are the measure.
proc clock_eco_spine_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions [clock_eco_partitions]
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach tap {host spine} {
    set tap_buffer [$block findInst u_taps/u_tap_$tap/u_buf]
    if {$tap_buffer eq "NULL"} {
      error "clock_eco: no spine tap u_taps/u_tap_$tap/u_buf"
    }
    # The tap's last delay cell, which drives the root net of its tree.
    set last ""
    set net [[$tap_buffer findITerm Y] getNet]
    while {[llength [$net getITerms]] == 2} {
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {$load eq "" || ![string match htree_${tap}_delay_* [$load getName]]} {
        break
      }
      set last $load
      set net [[$load findITerm Y] getNet]
    }
    if {$last eq ""} {
      error "clock_eco: the $tap tap has no delay cell to put a cell in front of"
    }
    set offsets [spine_error $net $partitions]
    puts [format "clock_eco: %s tap registers %+.1f ps (slow) and %+.1f ps (fast) from the partitions' (routed, no derating)" \
      $tap {*}$offsets]
    set count 0
    while {[lindex $offsets 0] < 0 && $count < 4} {
      # A cell goes in only where one more stage brings the worse corner
      # nearer, a stage taken as the delay of the cell that drives the last
      # delay cell, which like the new cell drives a stub. A cell put in
      # and taken out again would leave the feed net, which has the tree's
      # non-default rule, to the incremental global route without its wires.
      set driver ""
      foreach iterm [[[$last findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "clock_eco: the $tap tap's last delay cell is not driven by a buffer"
      }
      set output [get_pins [$driver getName]/Y]
      set input [get_pins [$driver getName]/A]
      set step [list \
        [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
        [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]]
      set predicted [lmap offset $offsets delay $step {expr {$offset + $delay}}]
      if {[worst_offset $predicted] >= [worst_offset $offsets]} {
        puts [format "clock_eco: %s tap, one more cell would read about %+.1f ps (slow) and %+.1f ps (fast)" $tap {*}$predicted]
        break
      }
      set input [$last findITerm A]
      set feed [$input getNet]
      set held {}
      foreach object [list $feed $last] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      incr count
      set name htree_${tap}_eco_delay_$count
      set location [lmap value [$last getLocation] {expr {$value / double($dbu)}}]
      set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [get_pins [$last getName]/A] -buffer_name $name -net_name clk_${tap}_eco_delay_$count \
        -location $location]]
      $delay rename $name
      set stub [[$delay findITerm Y] getNet]
      $stub rename clk_${tap}_eco_delay_$count
      foreach object $held {
        $object setDoNotTouch 1
      }
      foreach stub_net [list $feed $stub] {
        if {[$stub_net getNonDefaultRule] ne "NULL"} {
          $stub_net setNonDefaultRule NULL
        }
      }
      $delay setDoNotTouch 1
      sta::worst_slack_cmd max
      set offsets [spine_error $net $partitions]
      set last $delay
    }
    puts [format "clock_eco: %s tap with %d delay cells added, %+.1f ps (slow) and %+.1f ps (fast)" \
      $tap $count {*}$offsets]
  }
  hold_eco_constrain func
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# PARTITION: LATE REGISTERS
# Flat, on top run 12 with the clock ECO and the partitions of run 13, the
# registers spread over 136.6 ps at SS, from an input register of a cluster
# (442.7 ps) to lane 0's store entries of the load-store unit (579.3 ps).
# The 231 load-store registers more than 100 ps after that cluster register
# are lane 0's store entries and the W channel's head and skid registers.
# Their leaf nets sit behind delay buffers of the tree builder, and each
# gated leaf adds its RVT clock gate and a BUFx8 (62 and 40 ps at SS on the
# latest one).
#
# The cells on the clock path of the latest register go to their faster
# threshold twin (RVT to LVT, LVT to SLVT), one at a time, while it is later
# than CLOCK_ECO_LATEST. The twins have the same footprint and pins, so no
# wire changes and the routed parasitics stay exact. Each round tries every
# cell on that path whose registers all arrive after the block's mean, and
# keeps the one that brings the register earliest, preferring a swap that
# adds no SLVT cell. A swap is undone if the block's earliest register comes
# earlier or setup at SS falls below the lower of its value before and the
# setup margin. SLVT cells stay within CLOCK_ECO_SLVT of the core cells,
# and the final stage's recovery then takes the share back to its own
# target with data cells (flow/scripts/vt_swap.tcl).
# Arrivals are late, with the derates of sign-off's constraints, as the
# flat clock figures take them.
proc clock_eco_late_registers {setup_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {![info exists ::env(CLOCK_ECO_LATEST)] || ![string is double -strict $::env(CLOCK_ECO_LATEST)]} {
    error "clock_eco: CLOCK_ECO_LATEST is not set to a number"
  }
  set target $::env(CLOCK_ECO_LATEST)
  if {![info exists ::env(CLOCK_ECO_SLVT)] || ![string is double -strict $::env(CLOCK_ECO_SLVT)]} {
    error "clock_eco: CLOCK_ECO_SLVT is not set to a number"
  }
  set slvt_target $::env(CLOCK_ECO_SLVT)

  # Registers and the clock cells on their paths, nearest first.
  set registers {}
  set below [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {\S+ \^ \(clock prop\)} [$path tag]]} {
      error "clock_eco: no clock arrival at [get_full_name $pin]"
    }
    set cells {}
    foreach step [lreverse [$path pins]] {
      if {[$step is_driver] && ![$step is_top_level_port]} {
        set cell [sta::sta_to_db_inst [$step instance]]
        if {$cell ne $inst} {
          lappend cells $cell
          dict lappend below [$cell getName] $pin
        }
      }
    }
    lappend registers [list $pin $cells]
  }
  if {![llength $registers]} {
    error "clock_eco: no registers"
  }
  lassign [clock_eco_arrivals $registers] earliest latest latest_entry mean arrivals
  set earliest_before $earliest
  set latest_before $latest
  set mean_before $mean
  set setup_before [sta::worst_slack -max]
  set setup_floor [expr {min($setup_before, $setup_margin)}]
  lassign [clock_eco_slvt $block] cells slvt
  puts [format "clock_eco: %d registers from %.1f to %.1f ps, mean %.1f ps, setup %.1f ps, %d of %d cells SLVT" \
    [llength $registers] $earliest $latest $mean $setup_before $slvt $cells]

  set rejected [dict create]
  set swaps {}
  for {set round 1} {$latest > $target && $round <= 500} {incr round} {
    lassign $latest_entry pin path_cells
    set best ""
    foreach cell $path_cells {
      set name [$cell getName]
      set twin [clock_eco_twin $db [$cell getMaster]]
      if {$twin eq "" || [dict exists $rejected $name] || [$cell isDoNotTouch]} {
        continue
      }
      set to_slvt [string match *_SL [$twin getName]]
      if {$to_slvt && $slvt + 1 > $slvt_target * $cells} {
        continue
      }
      set lowest [tcl::mathfunc::min {*}[lmap load [dict get $below $name] {dict get $arrivals $load}]]
      if {$lowest < $mean} {
        continue
      }
      set master [$cell getMaster]
      $cell swapMaster $twin
      set trial [clock_eco_arrival $pin]
      $cell swapMaster $master
      set gain [expr {$latest - $trial}]
      if {$gain < 0.1} {
        continue
      }
      # A swap that adds no SLVT cell wins unless the other gains twice as much.
      set score [expr {$to_slvt ? $gain / 2.0 : $gain}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $cell $master $twin $gain]
      }
    }
    if {$best eq ""} {
      puts [format "clock_eco: no swap left on the clock path of %s (%.1f ps)" [get_full_name $pin] $latest]
      break
    }
    lassign $best score cell master twin gain
    $cell swapMaster $twin
    lassign [clock_eco_arrivals $registers] now_earliest now_latest now_entry now_mean now_arrivals
    set setup [sta::worst_slack -max]
    if {$now_earliest < $earliest_before - 0.05 || $setup < $setup_floor - 0.05} {
      $cell swapMaster $master
      dict set rejected [$cell getName] 1
      puts [format "clock_eco: %s to %s undone (earliest %.1f ps, setup %.1f ps)" [$cell getName] \
        [$twin getName] $now_earliest $setup]
      continue
    }
    lappend swaps [list [$cell getName] [$master getName] [$twin getName]]
    if {[string match *_SL [$twin getName]]} {
      incr slvt
    }
    puts [format "clock_eco: %s %s to %s, %.1f ps earlier at %s; latest %.1f ps" [$cell getName] \
      [$master getName] [$twin getName] $gain [get_full_name $pin] $now_latest]
    lassign [list $now_earliest $now_latest $now_entry $now_mean $now_arrivals] earliest latest latest_entry mean arrivals
  }
  set file [open $::env(REPORTS_DIR)/clock_eco_swaps.txt w]
  puts $file [join $swaps \n]
  close $file
  puts [format "clock_eco: %d swaps; registers from %.1f to %.1f ps (%.1f to %.1f before), mean %.1f ps (%.1f), setup %.1f ps (%.1f), hold %.1f ps, %d SLVT cells" \
    [llength $swaps] $earliest $latest $earliest_before $latest_before $mean $mean_before \
    [sta::worst_slack -max] $setup_before [sta::worst_slack -min] $slvt]
  if {$latest > $target} {
    puts [format "clock_eco: latest register %.1f ps, over the %.1f ps aimed at" $latest $target]
  }
}

# Late clock arrival at a register clock pin, in ps.
proc clock_eco_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_eco: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc clock_eco_arrivals {registers} {
  set arrivals [dict create]
  set earliest 1e30
  set latest -1e30
  set sum 0.0
  foreach entry $registers {
    set arrival [clock_eco_arrival [lindex $entry 0]]
    dict set arrivals [lindex $entry 0] $arrival
    set sum [expr {$sum + $arrival}]
    if {$arrival < $earliest} {
      set earliest $arrival
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_entry $entry
    }
  }
  return [list $earliest $latest $latest_entry [expr {$sum / [llength $registers]}] $arrivals]
}

# The next faster (or slower) threshold twin of a master, or "" for none.
proc clock_eco_twin {db master {direction faster}} {
  set name [$master getName]
  set next [dict get {faster {R L L SL} slower {SL L L R}} $direction]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor] || ![dict exists $next $flavor]} {
    return ""
  }
  set twin [$db findMaster $stem[dict get $next $flavor]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc clock_eco_slvt {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
