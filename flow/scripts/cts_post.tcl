set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::macro_buffer_count 0

# MACRO CLOCK PINS
# Each pin joins the nearest leaf net that clocks registers and reaches the
# clk port through buffers alone. A leaf behind a clock gate would stop the
# macro whenever that gate closes.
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

# LEAF SPLIT
# Leaf nets wider than 16 um get copies of their buffer (clock_leaf_split.tcl).
source flow/scripts/clock_leaf_split.tcl
leaf_split $block 16.0

# SCAN LINKS
# Chains are re-ordered by clock leaf before hold repair (run 11's trial:
# lsu hold cells 5,961 to 2,185, cluster 3,294 to 956).
source flow/scripts/scan_restitch.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the mean clock arrival once the tree is built, so
# the SDC is read again with clock_tree_built set.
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
