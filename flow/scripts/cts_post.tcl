source flow/scripts/cts_tree.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::macro_buffer_count 0

# MACRO CLOCK PINS
# Each pin joins the nearest leaf net that clocks registers and reaches the
# clk port through buffers alone. A leaf behind a clock gate would stop the
# macro whenever that gate closes. The pin's buffer moves to the pin and
# gets its feed again with the port registers below.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] \
      && [ungated $net]} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
if {![llength $leaves]} {
  error "cts_post: no ungated leaf of the register tree found"
}
foreach iterm $::macro_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # A leaf buffer of its own beside that leaf's buffer and fed from the same
  # net, so that it drives the wire to the pin alone and the leaf level above
  # keeps its load.
  set leaf_buffer ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set name "clkmacro_[incr ::macro_buffer_count]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s/%s on %s, fed from %s beside leaf %s, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$feed getName] \
    [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}

# DUMMY LOADS
# The builder hangs inverters and buffers with open outputs (clkload) on
# its nets to balance the tree as it built it. The steps below rebuild that
# tree, so the dummies only slow the nets they sit on (cluster trial 11: a
# CKINVDCx11 on clknet_2_3_0_clk, whose far loads saw 175 ps of slew at SS).
# They are removed, and the steps below balance the tree again.
set dummies_removed 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    odb::dbInst_destroy $inst
    incr dummies_removed
  }
}
puts "cts_post: $dummies_removed dummy loads removed"

# LEAF SPLIT
# Leaf nets wider than 16 um get copies of their buffer (clock_leaf_split.tcl),
# and leaf buffers more than 4 um from their sinks' centre move there.
source flow/scripts/clock_leaf_split.tcl
leaf_split $block 16.0 4.0

# REGISTERS ON BRANCH NETS
# The builder hangs a few registers straight on a branch net. Such a net
# then counts as a leaf for the global router and goes on the signal layers,
# and its register sees the branch's slew (cluster trial: head_half on
# clknet_2_3_0_clk_regs, 22 loads over 155 um, 101 ps at TT). Each such
# register gets a leaf buffer of its own beside it, fed from that net.
set registers_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![llength [tree_loads $net]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set register [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match *DF* [[$register getMaster] getName]]} {
      continue
    }
    set name "clkbranch_[incr registers_moved]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
  }
}
puts "cts_post: $registers_moved registers on branch nets given a leaf buffer"

# GATED SUBTREE ROOTS
# Below each clock gate the builder puts a root buffer that drives the
# subtree's leaf buffers. With the gates cloned to 40 um, a gate's net holds
# a few leaf buffers over a short wire, which the gate drives itself, so the
# root buffer comes out and every gated register is clocked a stage sooner.
# The register tree's root chain is trimmed to match further down.
set roots_removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set roots [tree_loads $gated_net]
  set sinks [expr {[llength [$gated_net getITerms]] - 1}]
  if {[llength $roots] != 1 || $sinks != 1} {
    continue
  }
  set root [lindex $roots 0]
  set root_net [[$root findITerm Y] getNet]
  set leaves [tree_loads $root_net]
  if {[llength $leaves] != [llength [$root_net getITerms]] - 1} {
    continue
  }
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  incr roots_removed
}
puts "cts_post: $roots_removed gated subtree roots removed"

# LEAF SIZES
# The builder uses BUFx24 for every clock buffer (run 12: 1,337 of them,
# 585 um2 or 12% of the load-store unit's cell area). A leaf drives at most
# 12 sinks within 16 um, so each leaf buffer is cut to the smallest of BUFx8,
# BUFx12 and BUFx24 that keeps the slew at every sink within 40 ps at the
# slow corner on the tree's wire estimate. That also takes load off the nets
# above the leaves.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaf_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set size_count [dict create]
foreach leaf [clock_leaves $block] {
  lassign $leaf driver net sinks
  foreach size $leaf_sizes {
    $driver swapMaster [$db findMaster $size]
    if {[worst_sink_slew $sinks] <= 40.0} {
      break
    }
  }
  dict incr size_count $size
}
puts "cts_post: leaf buffers sized [join [lmap {size count} $size_count {format "%s %d" $size $count}] {, }]"

# REGISTER TREE
# The builder gives the registers outside the clock gates a tree of their
# own and puts a chain of delay buffers at its root to match the gated
# branches. Its leaves were not always fed from the nearest branch (cluster
# run 12: 19 leaf buffers on one net over 150 um), and with the gates cloned
# and their subtree roots gone its chain overshoots. Each leaf of that tree moves to the branch net whose
# driver stands nearest, where that is 10 um nearer and the net has fewer
# than 24 loads. Then buffers come off the top of the chain while the
# ungated registers' mean late arrival at the slow corner stays above the
# gated registers' by more than half a buffer's delay.
set branches [lindex [register_tree_levels $block] 0]
set load_count [dict create]
foreach net $branches {
  dict set load_count $net [expr {[llength [$net getITerms]] - 1}]
}
set leaves_moved 0
foreach net $branches {
  foreach iterm [$net getITerms] {
    set leaf [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set leaf_net [[$leaf findITerm Y] getNet]
    if {$leaf_net eq "NULL" || [llength [tree_loads $leaf_net]]} {
      continue
    }
    set best $net
    set best_distance [instance_distance [net_driver $net] $leaf]
    foreach other $branches {
      set other_distance [instance_distance [net_driver $other] $leaf]
      if {$other_distance + round(10.0 * $dbu) < $best_distance && [dict get $load_count $other] < 24} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict incr load_count $net -1
      dict incr load_count $best
      incr leaves_moved
    }
  }
}
puts "cts_post: $leaves_moved register leaves moved to a nearer branch"

# GATE TREE DELAYS
# The builder also put delay buffers (named delaybuf_) into the tree that
# feeds the clock gates, to match the gated subtrees as it had built them.
# Those subtrees are now shorter by a root buffer. In each pass, a delay
# buffer above the gates comes out where the registers below it arrive
# later than the gated registers' mean by more than half its own delay, and
# no delay buffer above it comes out in the same pass.
set gate_delays_removed 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gated_mean [lindex [mean_late_arrivals $block] 0]
  set marked [dict create]
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [lindex [split [$inst getName] /] end]]
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [sinks_below $inst] sinks gates
    if {!$gates || ![llength $sinks]} {
      continue
    }
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [late_arrival $iterm]}]
    }
    set stage [expr {[late_arrival [$inst findITerm Y]] - [late_arrival [$inst findITerm A]]}]
    if {$sum / [llength $sinks] - $gated_mean > $stage / 2} {
      dict set marked $inst 1
    }
  }
  set outermost {}
  foreach inst [dict keys $marked] {
    set above [feed_net $inst]
    set nested 0
    while {$above ne ""} {
      set driver [net_driver $above]
      if {$driver eq ""} {
        break
      }
      if {[dict exists $marked $driver]} {
        set nested 1
        break
      }
      set above [feed_net $driver]
    }
    if {!$nested} {
      lappend outermost $inst
    }
  }
  set removed 0
  foreach inst $outermost {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  incr gate_delays_removed $removed
  if {!$removed} {
    break
  }
}
puts "cts_post: $gate_delays_removed delay buffers removed above the clock gates"

# BRANCH SPLIT
# The inner nets of both trees were left long and loaded (cluster trial 10:
# clknet_2_3_0_clk_regs with 23 leaf buffers over 155 um, its far leaves
# 86 ps after the branch buffer at SS; lsu trial 5: 17 to 21 loads over
# about 100 um on the nets that fed the store_word port leaves). The tree
# step's estimate misses most of that wire delay, so the port leaves and
# macro buffers aimed on such nets landed 40 to 90 ps late after global
# routing. Every inner net is cut to at most 12 loads within 40 um, as the
# gate clones are. This comes after the delay buffers above the gates are
# taken out, since their loads then join the net above.
branch_split $block 40.0 12

# Root chain trim
estimate_parasitics -placement
sta::worst_slack_cmd max
set chain_removed 0
while {1} {
  lassign [mean_late_arrivals $block] gated_mean ungated_mean
  set chain [root_chain $block [lindex [register_tree_levels $block] end]]
  if {[llength $chain] < 2} {
    break
  }
  set buffer [lindex $chain 0]
  set stage [expr {[late_arrival [$buffer findITerm Y]] - [late_arrival [$buffer findITerm A]]}]
  if {$ungated_mean - $gated_mean <= $stage / 2} {
    break
  }
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  incr chain_removed
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts [format "cts_post: %d buffers off the register root chain, ungated registers %.1f ps against gated %.1f ps (mean late arrival, slow, tree estimate)" \
  $chain_removed $ungated_mean $gated_mean]

# PORT REGISTERS AND MACROS
# The input budget counts from the mean register arrival. In run 12 the
# cluster's uop_q inputs were clocked up to 36 ps after it at FF (global
# route), and the hold delay that took could not be paid for at SS. Input
# port registers get leaf buffers of their own, of at most 12 registers
# within 16 um, aimed at 20 ps before the mean late arrival at the slow
# corner. Each macro's buffer moves to its clock pin, so that its feed,
# an inner net of the tree once no register hangs on it, carries the long
# wire, and is aimed at the mean itself.
set ::port_registers_walk_only 1
source flow/scripts/port_registers.tcl
set port_sinks {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || $name eq "clk" || [string match scan_* $name]} {
    continue
  }
  set found [port_register_walk $net in 0]
  if {[llength $found] == 1 && [lindex $found 0] ne ""} {
    set clock_pin [[lindex $found 0] findITerm CLK]
    set leaf_net [$clock_pin getNet]
    if {$leaf_net ne "NULL" && [$leaf_net getSigType] eq "CLOCK"} {
      lappend port_sinks $clock_pin
    }
  }
}
if {![llength $port_sinks]} {
  error "cts_post: no input port registers found"
}

set tree_levels [register_tree_levels $block]

# Past the register tree's levels, the nets that feed the clock gates are
# the last candidates. They run ungated to every part of the block and
# arrive a gate and its subtree ahead of the gated registers. Without them
# the load-store unit's lane input registers at its north corners came 20 ps
# later (trials 5 and 8 in runs/lsu/cts_trial.rst).
set gate_feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [ungated $net]} {
      lappend gate_feeds $net
      break
    }
  }
}
set feed_levels [concat $tree_levels [expr {[llength $gate_feeds] ? [list $gate_feeds] : {}}]]

# Taps: {buffer sinks target candidate_feeds}
set taps {}
set port_leaf_count 0
set ungated_sinks {}
foreach iterm $port_sinks {
  if {[ungated [$iterm getNet]]} {
    lappend ungated_sinks $iterm
  }
}
foreach group [leaf_split_groups [leaf_split_sinks $ungated_sinks] [expr {round(16.0 * $dbu)}] 12] {
  set sinks [lmap point $group {lindex $point 0}]
  set name "clkport_[incr port_leaf_count]"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[leaf_split_center $group]
  $buffer setPlacementStatus PLACED
  lappend taps [list $buffer $sinks -20.0 [nearest_feeds $feed_levels $buffer]]
}
foreach iterm $::macro_clock_pins {
  set buffer [net_driver [$iterm getNet]]
  set input [$buffer findITerm A]
  $input disconnect
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend taps [list $buffer [list $iterm] 0.0 [nearest_feeds $feed_levels $buffer]]
}

# Each tap goes on the nearest branch net first. Taps whose sinks then
# arrive more than 10 ps after their target move to the nearest net one
# level up, all at once, and keep it where that lands nearer the target
# and no more than 25 ps before it. The same is repeated up the levels and
# last with the gates' feeds.
set choice [lrepeat [llength $taps] 0]
set best [tap_offsets $block $taps $choice]
for {set level 1} {$level < [llength $feed_levels]} {incr level} {
  set trial {}
  set moved 0
  foreach tap $taps offset $best current $choice {
    if {$offset > [lindex $tap 2] + 10.0 && [llength [lindex $tap 3]] > $level} {
      lappend trial $level
      incr moved
    } else {
      lappend trial $current
    }
  }
  if {!$moved} {
    break
  }
  set offsets [tap_offsets $block $taps $trial]
  set index 0
  foreach tap $taps offset $offsets old $best tried $trial {
    set target [lindex $tap 2]
    if {$tried != [lindex $choice $index] && $offset >= $target - 25.0
        && abs($offset - $target) < abs($old - $target)} {
      lset choice $index $tried
      lset best $index $offset
    }
    incr index
  }
}
set offsets [tap_offsets $block $taps $choice]

# A port tap that still lands more than 25 ps before its target gets a
# BUFx4 in front of it, beside it, for about a stage of delay. The level
# above its nearest branch can be the register tree's root net, which
# clocked command_addr 76.7 ps before the mean at SS after global routing
# (lsu trial 12), past the 62.5 ps that the port registers are held to.
set taps_delayed 0
foreach tap $taps offset $offsets {
  lassign $tap buffer sinks target
  if {![string match clkport_* [$buffer getName]] || $offset >= $target - 25.0} {
    continue
  }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set name "[$buffer getName]_delay"
  set delay [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delay_net
  $input disconnect
  $input connect $delay_net
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  incr taps_delayed
}
puts "cts_post: $taps_delayed port taps given a delay buffer"

# Leaves left without sinks go.
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr emptied
  }
}

# Tap report
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_late_arrival $block]
foreach kind {port macro} {
  set count 0
  set raised 0
  set offsets {}
  foreach tap $taps level $choice {
    lassign $tap buffer sinks target
    if {($kind eq "port") != [string match clkport_* [$buffer getName]]} {
      continue
    }
    incr count
    incr raised [expr {$level > 0}]
    foreach iterm $sinks {
      lappend offsets [expr {[late_arrival $iterm] - $mean}]
    }
  }
  if {$count} {
    puts [format "cts_post: %d %s taps, %d fed from above their level, sinks %.1f to %.1f ps from the mean late arrival %.1f ps (slow, tree estimate)" \
      $count $kind $raised [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
}
puts "cts_post: $port_leaf_count port leaves added, $emptied emptied leaves removed"

# SCAN LINKS
# Chains are re-ordered by clock leaf before hold repair (run 11's trial:
# lsu hold cells 5,961 to 2,185, cluster 3,294 to 956).
source flow/scripts/scan_restitch.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the mean clock arrival once the tree is built, so
# the SDC is read again with clock_tree_built set.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# The flow leaves scan_en free, and the SDC then gives scan_in the whole
# cycle. Sign-off times scan_in in func with 800 ps like every other input,
# so the repair is held to that here: with the whole cycle, hold repair put
# three HB4 cells on each chain head (cluster trial 10, 413 ps at SS) and
# setup failed at SS by up to 39 ps.
set_input_delay {*}$outside -max 800 [get_ports scan_in*]
estimate_parasitics -placement

# TIMING REPAIR
# Hold repair keeps 15 ps of setup at the slow corner, because global
# routing took up to 20 ps from the input paths that it had delayed (cluster
# trial 10: xsw_rx_data[12] at -4.7 ps behind three HB4 cells).
repair_timing_helper -setup
repair_timing_helper -hold -setup_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
