set level $::env(DESIGN_NICKNAME)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {passed item text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr failures
  }
}

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# TARGETS BY LEVEL
# Pin rules are {pattern edge layer}, the first match wins. The clock pin is
# held to the middle of its edge within 2 um.
set targets {
  cluster {
    pins {{* left M4}}
    orientations {R0}
    max_layer M5
    supply_layer M5
    free_standing 2
  }
  lsu {
    pins {{axi_* bottom M5} {* top M5}}
    orientations {R0}
    max_layer M5
    supply_layer M5
    free_standing 4
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for level $level"
}
set target [dict get $targets $level]
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top

# UTILIZATION
# Placed standard cells (scan flops, taps and buffers included) and macros
# over the core, at most 52%.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {$cell_area / $core_area}]
result [expr {$utilization <= 0.52}] utilization [format "%.1f%% of %.1f um2 (at most 52%%)" \
  [expr {100 * $utilization}] $core_area]

# MACROS
# Each macro lies inside the core and is flush with a core edge (within
# 0.3 um), directly or through macros that it abuts, except for the level's
# allowance of free-standing macros (the cluster's inner bank column), which
# the row check below then covers. It stands in an allowed orientation, and
# its pin edge faces at least 10 um of core with no other macro in it.
if {![llength $macros]} {
  result 0 macros "no macro found"
}
proc touches {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  set apart_x [expr {max($other_left - $right, $left - $other_right)}]
  set apart_y [expr {max($other_bottom - $top, $bottom - $other_top)}]
  return [expr {$apart_x <= 0.3 && $apart_y <= 0.3}]
}
set flush {}
set free_standing 0
foreach inst $macros {
  lassign [microns [$inst getBBox]] left bottom right top
  set gap [tcl::mathfunc::min [expr {$left - $core_left}] [expr {$core_right - $right}] \
    [expr {$bottom - $core_bottom}] [expr {$core_top - $top}]]
  if {$gap <= 0.3} {
    dict set flush $inst "[format %.3f $gap] um from the core edge"
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst $macros {
    if {[dict exists $flush $inst]} {
      continue
    }
    foreach anchor [dict keys $flush] {
      if {[touches [microns [$inst getBBox]] [microns [$anchor getBBox]]]} {
        dict set flush $inst "abuts [$anchor getName]"
        set grown 1
        break
      }
    }
  }
}
foreach inst $macros {
  set name [$inst getName]
  lassign [microns [$inst getBBox]] left bottom right top
  set orientation [$inst getOrient]
  set inside [expr {$left >= $core_left - 0.001 && $right <= $core_right + 0.001 \
    && $bottom >= $core_bottom - 0.001 && $top <= $core_top + 0.001}]
  set placed [dict exists $flush $inst]
  if {$placed} {
    set where [dict get $flush $inst]
  } elseif {[incr free_standing] <= [dict get $target free_standing]} {
    set placed 1
    set where "free-standing $free_standing of [dict get $target free_standing]"
  } else {
    set where "not flush"
  }
  result [expr {$inside && $placed}] macro_edge "$name ($where[expr {$inside ? "" : ", outside the core"}])"
  result [expr {$orientation in [dict get $target orientations]}] macro_orientation "$name $orientation"

  set master [$inst getMaster]
  set pin_left 1e9
  set pin_right -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin_left [expr {min($pin_left, [$shape xMin] / $dbu)}]
        set pin_right [expr {max($pin_right, [$shape xMax] / $dbu)}]
      }
    }
  }
  set width [expr {[$master getWidth] / $dbu}]
  if {$pin_right < 0.1 * $width} {
    set side [dict get {R0 west MX west MY east R180 east} $orientation]
  } elseif {$pin_left > 0.9 * $width} {
    set side [dict get {R0 east MX east MY west R180 west} $orientation]
  } else {
    result 0 macro_pins "$name: pins on no single vertical edge, not checked"
    continue
  }
  if {$side eq "west"} {
    set strip [list [expr {$left - 10}] $bottom $left $top]
  } else {
    set strip [list $right $bottom [expr {$right + 10}] $top]
  }
  lassign $strip strip_left strip_bottom strip_right strip_top
  set facing [expr {$strip_left >= $core_left - 0.001 && $strip_right <= $core_right + 0.001}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [microns [$other getBBox]] other_left other_bottom other_right other_top
    if {$other_left < $strip_right && $other_right > $strip_left \
        && $other_bottom < $strip_top && $other_top > $strip_bottom} {
      set facing 0
    }
  }
  result $facing macro_keepout "$name pins face $side"
}

# ROWS
# Every row, the short ones between macros too, holds a tap cell.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set bare {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set tapped 0
  foreach tap $taps {
    if {[$tap yMin] == [$row_box yMin] && [$tap xMin] >= [$row_box xMin] && [$tap xMax] <= [$row_box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    lappend bare [$row getName]
  }
}
result [expr {![llength $bare]}] rows "[llength [$block getRows]] rows, [llength $bare] without a tap cell [lrange $bare 0 4]"

# PINS
set clock_middle {left 0 right 0 bottom 0 top 0}
set wrong {}
set signal_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
          lappend wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr signal_count
  foreach rule [dict get $target pins] {
    lassign $rule pattern edge layer
    if {[string match $pattern $name]} {
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [microns $box] left bottom right top
      set on_edge [dict get [list left [expr {abs($left - $die_left) < 0.001}] \
        right [expr {abs($right - $die_right) < 0.001}] \
        bottom [expr {abs($bottom - $die_bottom) < 0.001}] \
        top [expr {abs($top - $die_top) < 0.001}]] $edge]
      set box_layer [[$box getTechLayer] getName]
      if {!$on_edge || $box_layer ne $layer} {
        lappend wrong "$name on $box_layer off the $edge edge"
      }
      if {$name eq "clk"} {
        if {$edge in {left right}} {
          set offset [expr {($bottom + $top) / 2 - ($die_bottom + $die_top) / 2}]
        } else {
          set offset [expr {($left + $right) / 2 - ($die_left + $die_right) / 2}]
        }
        if {abs($offset) > 2.0} {
          lappend wrong "clk [format %.2f $offset] um from the middle of its edge"
        }
      }
    }
  }
}
result [expr {![llength $wrong]}] pins "$signal_count signal pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# ROUTING LAYERS
set layers "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
result [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target max_layer]}] routing_layers \
  "flow routes $layers (top layer [dict get $target max_layer])"

# SCAN FLOPS
# Every flop is a scan flop whose SE reaches the scan_en port through
# buffers only.
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en" && [$bterm getIoType] eq "INPUT"} {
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
  }
  return 0
}
set scan 0
set plain {}
set enable_off 0
set checked_nets {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      incr enable_off
      continue
    }
    set net_name [$net getName]
    if {![dict exists $checked_nets $net_name]} {
      dict set checked_nets $net_name [from_scan_enable $net]
    }
    if {![dict get $checked_nets $net_name]} {
      incr enable_off
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
result [expr {$scan > 0 && ![llength $plain] && !$enable_off}] scan_flops \
  "$scan scan flops, [llength $plain] other flops or latches, $enable_off SE pins not driven from scan_en [lrange $plain 0 4]"

# SCAN CHAINS
# Each chain is walked from its scan_in port through SI pins, where a flop's
# QN (or Q) net reaches the next SI directly or through buffers and
# inverters, to its scan_out port. Every scan flop lies on exactly one chain,
# and the chain lengths lie within 10% of the shortest.
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}
set chain_lengths {}
set on_chain {}
set chain_faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$length <= $scan} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $index: [llength $sinks] next elements after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind element
    if {$kind eq "port"} {
      set end $element
      break
    }
    if {[dict exists $on_chain [$element getName]]} {
      lappend chain_faults "chain $index: [$element getName] on two chains or a loop"
      break
    }
    dict set on_chain [$element getName] $index
    incr length
    set out [$element findITerm QN]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      set out [$element findITerm Q]
    }
    set net [$out getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at $end"
  }
  dict set chain_lengths $index $length
}
set lengths [dict values $chain_lengths]
set shortest [expr {[llength $lengths] ? min(1e9, [tcl::mathfunc::min {*}$lengths]) : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set balanced [expr {$shortest > 0 && $longest <= 1.1 * $shortest}]
set all_on [expr {[dict size $on_chain] == $scan}]
result [expr {[llength $lengths] > 0 && $balanced && $all_on && ![llength $chain_faults]}] scan_chains \
  "[llength $lengths] chains of $shortest to $longest flops, [dict size $on_chain] of $scan scan flops chained [lrange $chain_faults 0 2]"

puts "check_floorplan $level: [expr {$failures ? "FAIL ($failures)" : "PASS"}] on $database"
if {$failures} {
  exit 1
}
