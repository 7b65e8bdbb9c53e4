set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set root_cell BUFx24_ASAP7_75t_L
set centre_cell BUFx24_ASAP7_75t_L
set leaf_cell BUFx12_ASAP7_75t_L
set tap_cell BUFx4_ASAP7_75t_L

# insert_buffer numbers the names that it is given, so the buffer and its
# output net are named again after it. A net never takes its cell's name,
# because the SPEF reader would take the net's nodes for the cell's pins.
proc tree_buffer {cell loads name net x y} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $loads \
    -buffer_name $name -net_name $net -location [list $x $y]]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename $net
  return $inst
}

proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CLOCK ROOT
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "htree: no clk port"
}
set root_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# PARTITION TAPS
# Every tap gate drives exactly one partition clk pin, and the partitions
# are the blocks on those nets.
set partition_taps {}
foreach name {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu} {
  set gate [$block findInst u_taps/u_tap_[string range $name 2 end]/u_icg]
  set partition [$block findInst $name]
  if {$gate eq "NULL" || $partition eq "NULL"} {
    error "htree: tap gate or partition $name missing"
  }
  set clock_pin [$partition findITerm clk]
  if {[[$gate findITerm GCLK] getNet] ne [$clock_pin getNet]} {
    error "htree: $name/clk is not driven by [$gate getName]"
  }
  lappend partition_taps [list $name $gate $clock_pin]
}
set ::htree_partitions [lmap entry $partition_taps {lindex $entry 0}]
puts "htree: [llength $partition_taps] partition taps"

# SPINE TAPS
# The floorplan's buffer removal takes out the two spine tap buffers, which
# leaves their registers on the clk port net. They are put back under their
# RTL names, with the registers of the modules that each tap clocks. The
# scan head registers at the north edge go on the host tap, as in the RTL.
set spine_modules {
  host {u_host u_reset u_taps scan_head_*}
  spine {u_useq u_stream_ctl u_spine_uop u_xsw u_spine_mem}
}
set spine_taps {}
foreach {tap modules} $spine_modules {
  set name u_taps/u_tap_$tap/u_buf
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set owner [lindex [split [[$iterm getInst] getName] /] 0]
      set matched 0
      foreach pattern $modules {
        if {[string match $pattern $owner]} {
          set matched 1
        }
      }
      if {$matched && ![string match *u_tap_* [[$iterm getInst] getName]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {![llength $loads]} {
      error "htree: $name is missing and no register of $modules is on the clk port"
    }
    set inst [tree_buffer $tap_cell $loads $name ${tap}_clk $port_x [expr {$port_y - $row_height}]]
    # The tree builder skips a net whose driver the resizer made, taking it
    # for a tree that is already built.
    $inst setSourceType NETLIST
    puts "htree: $name put back with [llength $loads] loads"
  }
  lappend spine_taps [list $tap $inst]
}

# Nothing but the taps may remain on the port net.
foreach iterm [$root_net getITerms] {
  set inst_name [[$iterm getInst] getName]
  if {![string match u_taps/u_tap_*/u_* $inst_name]} {
    error "htree: $inst_name/[[$iterm getMTerm] getName] is on the clk port beside the taps"
  }
}

# M6 STRAPS
# A horizontal leaf wire must run between the M6 straps. Over a strap the
# router finds no M6 track and takes the wire down to M4.
set m6_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        lappend m6_straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

proc clear_row {y straps row_height} {
  set row [expr {floor($y / $row_height) * $row_height}]
  for {set step 0} {$step < 20} {incr step} {
    foreach candidate [list [expr {$row + $step * $row_height}] [expr {$row - $step * $row_height}]] {
      set centre [expr {$candidate + $row_height / 2}]
      set clear 1
      foreach strap $straps {
        lassign $strap low high
        if {$high > $centre - $row_height && $low < $centre + $row_height} {
          set clear 0
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "htree: no row clear of the M6 straps near $y"
}

# TAP PLACEMENT
# A tap gate sits against the pin that it drives, so its output net is a
# stub. A BUFx4 sits beside the gate on the spine side, so that every H-tree
# net drives buffers only. The global router seems to give the clock layers
# only to clock nets without a register clock pin, which a gate's CLK is.
set gap 0.5
set tap_location {}
set tap_drivers {}
foreach entry $partition_taps {
  lassign $entry name gate clock_pin
  lassign [pin_centre $clock_pin] pin_x pin_y
  set box [[$clock_pin getInst] getBBox]
  set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  set y_max [expr {[$box yMax] / double($dbu)}]
  set driver_width [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($dbu)}]
  if {abs($pin_y - $y_max) < 1.0} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {$y_max + $gap}]
    set driver_x [expr {$pin_x - $driver_width / 2}]
    set driver_y [expr {$y + $row_height}]
  } elseif {abs($pin_x - $x_max) < 1.0} {
    set x [expr {$x_max + $gap}]
    set y [expr {$pin_y - $row_height / 2}]
    set driver_x [expr {$x + $width + $gap}]
    set driver_y [clear_row $pin_y $m6_straps $row_height]
  } elseif {abs($pin_x - $x_min) < 1.0} {
    set x [expr {$x_min - $gap - $width}]
    set y [expr {$pin_y - $row_height / 2}]
    set driver_x [expr {$x - $gap - $driver_width}]
    set driver_y [clear_row $pin_y $m6_straps $row_height]
  } else {
    error "htree: $name/clk lies on no north, east or west edge"
  }
  place_inst -name [$gate getName] -location [list $x $y] -status PLACED
  set driver htree_tap_[string range $name 2 end]
  tree_buffer $tap_cell [list [$gate getName]/CLK] $driver clk_tap_[string range $name 2 end] \
    $driver_x $driver_y
  lappend tap_drivers $driver
  dict set tap_location $name [list [expr {$driver_x + $driver_width / 2}] $driver_y]
}

# LEAF DRIVERS
# The cluster pins stand in a rectangle around the spine, so each pair's
# driver sits midway between its two tap buffers. The load-store unit's
# driver sits above its tap buffer at the same distance as a cluster pair's.
lassign [dict get $tap_location u_cluster_0] north_west_x north_y
lassign [dict get $tap_location u_cluster_1] north_east_x north_east_y
lassign [dict get $tap_location u_cluster_2] south_west_x south_y
lassign [dict get $tap_location u_cluster_3] south_east_x south_east_y
lassign [dict get $tap_location u_lsu] lsu_x lsu_y
set spine_x [expr {($north_west_x + $north_east_x) / 2}]
set leaf_length [expr {($north_east_x - $north_west_x) / 2}]

set leaf_drivers {}
foreach {driver pair x y} [list \
    htree_north {u_cluster_0 u_cluster_1} $spine_x [expr {($north_y + $north_east_y) / 2}] \
    htree_south {u_cluster_2 u_cluster_3} $spine_x [expr {($south_y + $south_east_y) / 2}] \
    htree_lsu {u_lsu} $lsu_x [expr {$lsu_y + $leaf_length}]] {
  set loads {}
  foreach name $pair {
    lappend loads htree_tap_[string range $name 2 end]/A
  }
  tree_buffer $leaf_cell $loads $driver clk_[string range $driver 6 end] $x $y
  lappend leaf_drivers $driver
}

# The spine taps go to the centroid of their registers, each behind a leaf
# driver of its own, so they stand as deep in the tree as the tap gates.
# Both go on the nearest row clear of the M6 straps, as the tap buffers do:
# in the global route of top run 14's first tree, the host tap's row lay
# under a strap pair over the spine, and its 2 um link from the leaf driver
# went on M4.
foreach entry $spine_taps {
  lassign $entry tap inst
  set net [[$inst findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "htree: [$inst getName] has no loads"
  }
  set x [expr {$sum_x / $count}]
  set y [clear_row [expr {$sum_y / $count}] $m6_straps $row_height]
  place_inst -name [$inst getName] -location [list $x $y] -status PLACED
  tree_buffer $leaf_cell [list [$inst getName]/A] htree_$tap clk_$tap [expr {$x - 2.0}] $y
  lappend leaf_drivers htree_$tap
}

# CENTRE
# The centre lies between the two cluster pairs, on the microcode macros.
# Its driver moves sideways to the nearer free edge of whatever block covers
# it, which lengthens the north and the south branch alike.
set centre_x $spine_x
set centre_y [expr {($north_y + $south_y) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  if {$centre_x > $x_min && $centre_x < $x_max \
      && $centre_y > [$box yMin] / double($dbu) && $centre_y < [$box yMax] / double($dbu)} {
    if {$centre_x - $x_min < $x_max - $centre_x} {
      set centre_x [expr {$x_min - 2.0}]
    } else {
      set centre_x [expr {$x_max + 2.0}]
    }
  }
}
set loads [lmap driver $leaf_drivers {string cat $driver /A}]
tree_buffer $centre_cell $loads htree_centre clk_centre $centre_x $centre_y

# TRUNK AND ROOT
# The trunk from the north edge to the centre is about 150 um, so it gets a
# repeater halfway, and the root sits at the clk port.
set trunk_y [expr {($port_y + $centre_y) / 2}]
tree_buffer $root_cell {htree_centre/A} htree_trunk clk_trunk $port_x $trunk_y
tree_buffer $root_cell {htree_trunk/A} htree_root clk_root $port_x [expr {$port_y - 2 * $row_height}]

# LEGALISATION
detailed_placement
set tree_insts {htree_root htree_trunk htree_centre}
lappend tree_insts {*}$leaf_drivers {*}$tap_drivers
foreach entry $partition_taps {
  lappend tree_insts [[lindex $entry 1] getName]
}
foreach entry $spine_taps {
  lappend tree_insts [[lindex $entry 1] getName]
}

# PROTECTION
# The tree is kept from the resizer and the legaliser from here on. The
# spine tap outputs stay free for the tree builder.
set tree_nets [list $root_net]
foreach name $tree_insts {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  if {![string match u_taps/u_tap_host/* $name] && ![string match u_taps/u_tap_spine/* $name]} {
    lappend tree_nets $net
  }
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
set ::htree_spine_nets [lmap entry $spine_taps {[[[lindex $entry 1] findITerm Y] getNet] getName}]
foreach name $tree_insts {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  puts [format "htree: %-28s %-20s at %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
