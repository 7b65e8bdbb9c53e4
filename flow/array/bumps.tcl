set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# BUMP LATTICE
# Each rail's 16 um bumps stand on a 50 um lattice. VDD is centred 12.5 um
# south-west of the die's middle and VSS 12.5 um north-east of it, so the
# two lattices are 25 um apart in both directions. Bumps whose square would
# cross the die's edge are left out.
set bump_pitch 50.0
set bump_size 16.0
set vdd_x [expr {double([$die xCenter]) / $dbu - 12.5}]
set vdd_y [expr {double([$die yCenter]) / $dbu - 12.5}]
set bumps {}
foreach net {VDD VSS} shift {0.0 25.0} {
  set centres {}
  foreach axis {x y} low [list [$die xMin] [$die yMin]] high [list [$die xMax] [$die yMax]] {
    set start [expr {[set vdd_$axis] + $shift}]
    set low [expr {double($low) / $dbu + $bump_size / 2}]
    set high [expr {double($high) / $dbu - $bump_size / 2}]
    set first [expr {$start - floor(($start - $low) / $bump_pitch) * $bump_pitch}]
    set $axis {}
    for {set position $first} {$position <= $high} {set position [expr {$position + $bump_pitch}]} {
      lappend $axis $position
    }
  }
  foreach bump_x $x {
    foreach bump_y $y {
      lappend centres [list $bump_x $bump_y]
    }
  }
  dict set bumps $net $centres
}

# STRAPS UNDER THE BUMPS
# M9 and M8 straps of alternate rails stand 5 um apart, so each rail has a
# strap every 10 um and two of its own under every bump, 5 um either side of
# its centre. The 10 um step divides the 50 um lattice, and VSS straps fall
# on the VSS bumps because the lattices are 25 um apart. The offsets are the
# first VDD strap centres from the core's origin.
set strap_width 1.6
set strap_pitch 10.0
set strap_offset_x [expr {fmod($vdd_x - $strap_pitch / 2 - double([$core xMin]) / $dbu, $strap_pitch)}]
set strap_offset_y [expr {fmod($vdd_y - $strap_pitch / 2 - double([$core yMin]) / $dbu, $strap_pitch)}]
