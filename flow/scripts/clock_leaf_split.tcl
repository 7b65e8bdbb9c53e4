# LEAF SPLIT
# The tree builder's sink clustering does not hold its diameter: in the
# load-store unit's run 11, 92 of 380 leaf nets spanned more than 20 um
# (half-perimeter of their sinks), up to 63 um, and the gated store entries'
# leaves were the worst. Routed on M2 and M3 with detours, such a leaf had
# 6 kohm and 27 fF (7 sinks over 29 x 18 um) and gave 193 ps of clock-pin
# slew at the typical corner, against 60 ps.
#
# Each leaf whose sinks span more than leaf_split_hpwl is cut in two across
# its longer side, again and again, until every group spans at most that.
# Every group but the first gets a copy of the leaf buffer, fed from the
# same net and placed at the group's centre, so that no sink gains a level
# of the tree. The next legalisation moves the copies onto rows.
#
# Where near_um is given, a leaf that needs no split still has its buffer
# moved to the centre of its sinks if it stands further away than that. The builder left such buffers
# up to 20 um from their only register (lsu trial 5: a lane 0 store entry,
# whose leaf net detoured round the crowded lanes and gave 84 ps of
# clock-pin slew at the typical corner).

proc leaf_split_sinks {iterms} {
  set points {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend points [list $iterm \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc leaf_split_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of points, each spanning at most limit (dbu, half-perimeter) and,
# where count is given, holding at most count points.
proc leaf_split_groups {points limit {count 0}} {
  lassign [leaf_split_span $points] dx dy
  if {[llength $points] < 2 || ($dx + $dy <= $limit && ($count == 0 || [llength $points] <= $count))} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [leaf_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $count] \
    [leaf_split_groups [lrange $sorted $half end] $limit $count]
}

proc leaf_split_center {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc leaf_split {block limit_um {near_um 0}} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" \
          && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {$leaf && $driver ne "" && [llength $sinks] \
        && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves [list $net $driver $sinks]
    }
  }

  set split 0
  set added 0
  set moved 0
  set worst 0
  set near [expr {round($near_um * $dbu)}]
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set groups [leaf_split_groups [leaf_split_sinks $sinks] $limit]
    lassign [leaf_split_span [leaf_split_sinks $sinks]] dx dy
    if {$dx + $dy > $worst} {
      set worst [expr {$dx + $dy}]
    }
    if {[llength $groups] < 2} {
      lassign [$driver getLocation] driver_x driver_y
      lassign [leaf_split_center [lindex $groups 0]] center_x center_y
      if {$near > 0 && abs($driver_x - $center_x) + abs($driver_y - $center_y) > $near} {
        $driver setLocation $center_x $center_y
        $driver setPlacementStatus PLACED
        incr moved
      }
      continue
    }
    incr split
    set feed [[$driver findITerm A] getNet]
    $driver setLocation {*}[leaf_split_center [lindex $groups 0]]
    $driver setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
      set name "[$driver getName]_split[incr index]"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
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
  puts [format "leaf_split: %d leaves, %d over %.1f um split with %d buffer copies, %d buffers moved to their sinks; widest leaf before %.1f um" \
    [llength $leaves] $split $limit_um $added $moved [expr {double($worst) / $dbu}]]
  return $added
}
