set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEAF SPLIT
# The tree builder's clusters do not hold their diameter at the top either.
# In top run 8, 24 of 167 spine leaf nets spanned more than 40 um, one of
# them 143 um, and a register 100 um from its leaf buffer had 61.9 ps of
# clock-pin slew at TT. Leaves wider than the builder's own 40 um are split.
# At the partitions' 16 um, 199 buffer copies loaded the nets above them
# unevenly, and hold after global routing fell from -28.4 to -34.2 ps. The
# split passes over a leaf that drives anything but registers, so the
# builder's dummy loads come off their leaf nets for it and go back after.
source flow/scripts/clock_leaf_split.tcl
set dummy_loads {}
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    set iterm [$inst findITerm A]
    if {[$iterm getNet] ne "NULL"} {
      lappend dummy_loads [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
leaf_split $block 40.0
foreach entry $dummy_loads {
  lassign $entry iterm net
  $iterm connect $net
}

# MACRO CLOCK PINS
# Each macro joins the nearest net of its own spine tap's tree that clocks
# registers, so it stays on the tap that the RTL gives it.
foreach entry $::macro_clock_pins {
  lassign $entry iterm tap_net
  set leaves {}
  set nets [list [$block findNet $tap_net]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
        set output [[[$load getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        set registers 1
      }
    }
    if {$registers} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          lappend leaves [list $net {*}[[$pin getInst] getLocation]]
        }
      }
    }
  }
  if {![llength $leaves]} {
    error "cts_post: no register leaf below $tap_net"
  }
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
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# SPINE TAP DELAY
# A spine tap's registers must see the clock when the partitions' registers
# do: at a tap gate's arrival plus the partition's own tree, whose mean
# register latency comes beside the view (flow/array/view_latency.tcl),
# weighted by each partition's register count. Arrivals are taken without
# derating. With both corners loaded, the latest arrival of a pin is the
# slow corner's and the earliest the fast corner's. The clock wires are
# estimated on M6 again from here, the H-tree's own layer.
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
source flow/array/view_latency.tcl

proc worst {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

foreach tap {host spine} tap_net $::htree_spine_nets {
  set inst [$block findInst u_taps/u_tap_$tap/u_buf]
  set offsets [spine_error [$block findNet $tap_net] $::htree_partitions]
  puts [format "cts_post: %s registers %+.1f ps (slow) and %+.1f ps (fast) from the partitions'" $tap {*}$offsets]

  # A tap whose registers come late by more than half a leaf stage moves up
  # to the centre net, in place of its own leaf driver.
  set driver [$block findInst htree_$tap]
  set stage [expr {[get_property [get_pins u_taps/u_tap_$tap/u_buf/A] arrival_max_rise] \
    - [get_property [get_pins htree_$tap/A] arrival_max_rise]}]
  if {[lindex $offsets 0] > $stage / 2} {
    set input [$inst findITerm A]
    set leaf_net [$input getNet]
    set centre_net [[[$block findInst htree_centre] findITerm Y] getNet]
    foreach object [list $inst $driver $leaf_net $centre_net] {
      $object setDoNotTouch 0
    }
    $input disconnect
    $input connect $centre_net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
    $inst setDoNotTouch 1
    $centre_net setDoNotTouch 1
    estimate_parasitics -placement
    set offsets [spine_error [$block findNet $tap_net] $::htree_partitions]
    puts [format "cts_post: %s tap on the centre net, %+.1f ps and %+.1f ps" $tap {*}$offsets]
  }

  # Delay cells go between the tap and its tree while they bring the
  # registers closer at both corners. They are BUFx4, as the tap is, since a
  # buffer follows the partitions' buffer trees from corner to corner better
  # than a delay cell. The chain stops at 16 cells, about 300 ps at SS,
  # because a longer one means that the views or the tree are wrong.
  set count 0
  while {[lindex $offsets 0] < 0 && $count < 16} {
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
    set loads [get_pins -of_objects [get_nets $tap_net] -filter "direction == input"]
    incr count
    set name htree_${tap}_delay_$count
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins $loads -buffer_name $name -net_name clk_${tap}_delay_$count -location $location]]
    $delay rename $name
    [[$delay findITerm Y] getNet] rename clk_${tap}_delay_$count
    estimate_parasitics -placement
    set trial [spine_error [$block findNet $tap_net] $::htree_partitions]
    # remove_buffers strips every buffer when its list comes out empty.
    if {[worst $trial] >= [worst $offsets]} {
      set cells [get_cells $name]
      if {[llength $cells] != 1} {
        error "cts_post: delay cell $name not found"
      }
      remove_buffers $cells
      incr count -1
      estimate_parasitics -placement
      break
    }
    set offsets $trial
  }
  puts [format "cts_post: %s tap with %d delay cells, %+.1f ps (slow) and %+.1f ps (fast)" \
    $tap $count {*}$offsets]
}

# H-TREE RULE
# The tree builder gives the nets at its roots a non-default rule (double
# spacing), and the H-tree above them had none. In top runs 9, 10 and 13
# the global router took 148 um of clk_centre, the one H-tree net with five
# loads, down to M4 and M5, although the clock layers are M6 to M7. In a
# global route of run 13's tree database with the rule on that net, it kept
# to M6 and M7 (runs/array/route.rst, Run 13, H-tree layers). The H-tree's
# nets from the clk port to the leaf drivers, the nets that the tap report
# measures, take the rule of the host tap's net. The stubs from the tap
# buffers to the tap gates and on to the partitions keep none, so that the
# routed-database ECO can splice them.
set rule [[$block findNet [lindex $::htree_spine_nets 0]] getNonDefaultRule]
if {$rule eq "NULL"} {
  error "cts_post: [lindex $::htree_spine_nets 0] has no non-default rule from the tree builder"
}
set ruled {}
foreach net [list [[$block findBTerm clk] getNet]] {
  lappend ruled $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match htree_* $name] && ![string match *_delay_* $name] && ![string match htree_tap_* $name]} {
    lappend ruled [[$inst findITerm Y] getNet]
  }
}
foreach net $ruled {
  $net setNonDefaultRule $rule
}
puts "cts_post: rule [$rule getName] on [llength $ruled] H-tree nets: [lmap net $ruled {$net getName}]"

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the mean clock arrival once the tree is built, so
# the SDC is read again with clock_tree_built set. This also restores the
# derates.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
