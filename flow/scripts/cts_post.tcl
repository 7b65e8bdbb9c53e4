set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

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
