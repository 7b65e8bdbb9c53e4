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

lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]

# DIE
# 4:3 is the long side over the short side, with the long side north to
# south, within 1%.
set ratio [expr {$height / $width}]
result [expr {abs($ratio / (4.0 / 3.0) - 1.0) <= 0.01}] die_ratio \
  [format "%.3f x %.3f um, height over width %.4f (4:3 within 1%%)" $width $height $ratio]

# PARTITIONS
# Clusters west of the die's centre line are mirrored (MY) and the others
# stand R0, so that every port edge faces the spine. The load-store unit
# stands R0 on the south side.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match spa_* [$master getName]]} {
    lappend partitions $inst
  }
}
result [expr {[llength $partitions] == 5}] partitions "[llength $partitions] partitions (5 expected)"
set middle [expr {($die_left + $die_right) / 2}]
foreach inst $partitions {
  lassign [microns [$inst getBBox]] left bottom right top
  set centre [expr {($left + $right) / 2}]
  set wanted [expr {[[$inst getMaster] getName] eq "spa_cluster" && $centre < $middle ? "MY" : "R0"}]
  result [expr {[$inst getOrient] eq $wanted}] partition_orientation \
    "[$inst getName] [$inst getOrient] (wanted $wanted)"
}

# CHANNELS
# A channel is the gap between two partitions that face each other across
# it, north to south or east to west. Each is at most 12 um wide.
set gaps {}
foreach first $partitions {
  lassign [microns [$first getBBox]] left bottom right top
  foreach second $partitions {
    if {[$second getName] <= [$first getName]} {
      continue
    }
    lassign [microns [$second getBBox]] other_left other_bottom other_right other_top
    set overlap_x [expr {min($right, $other_right) - max($left, $other_left)}]
    set overlap_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lappend gaps [list [$first getName] [$second getName] overlap]
    } elseif {$overlap_x > 0} {
      set low [expr {min($top, $other_top)}]
      set high [expr {max($bottom, $other_bottom)}]
      set between 0
      foreach third $partitions {
        lassign [microns [$third getBBox]] third_left third_bottom third_right third_top
        if {$third_bottom >= $low - 0.001 && $third_top <= $high + 0.001 \
            && min($right, $other_right, $third_right) > max($left, $other_left, $third_left)} {
          set between 1
        }
      }
      if {!$between} {
        lappend gaps [list [$first getName] [$second getName] [expr {$high - $low}]]
      }
    }
  }
}
set widest 0.0
set bad {}
foreach gap $gaps {
  lassign $gap first second size
  if {$size eq "overlap" || $size > 12.0} {
    lappend bad "$first $second $size"
  } else {
    set widest [expr {max($widest, $size)}]
  }
}
result [expr {[llength $gaps] > 0 && ![llength $bad]}] channels \
  "[llength $gaps] channels, widest [format %.2f $widest] um (at most 12 um) [lrange $bad 0 2]"

# PINS
# AXI on the south edge, everything else on the north edge.
set wrong {}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set edge [expr {[string match axi_* [$bterm getName]] ? "bottom" : "top"}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "[$bterm getName] not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [microns $box] left bottom right top
      set on_edge [expr {$edge eq "bottom" ? abs($bottom - $die_bottom) < 0.001 : abs($top - $die_top) < 0.001}]
      if {!$on_edge} {
        lappend wrong "[$bterm getName] off the $edge edge"
      }
    }
  }
}
result [expr {$signal_count > 0 && ![llength $wrong]}] pins "$signal_count signal pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# ROUTING LAYERS
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] routing_layers \
  "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (top layer M7)"

puts "check_top_floorplan: [expr {$failures ? "FAIL ($failures)" : "PASS"}] on $database"
if {$failures} {
  exit 1
}
