set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TAP GATES
# Each tap gate goes next to the partition clk pin that it drives, where the
# tree step will place it, so that placement's repair buffers its enable and
# test enable over their real length. In top run 8 the gates moved only in
# the tree step, and the load-store gate's enable was left as a 185 um wire
# from a BUFx2 (0.3235 ns of slew at SS). Later repairs leave the gates'
# nets alone, because the gates are held as part of the tree.
foreach name {cluster_0 cluster_1 cluster_2 cluster_3 lsu} {
  set gate [$block findInst u_taps/u_tap_$name/u_icg]
  set partition [$block findInst u_$name]
  if {$gate eq "NULL" || $partition eq "NULL"} {
    error "place_post: tap gate or partition u_$name missing"
  }
  set pin [[$partition findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$partition getBBox]
  set width [[$gate getMaster] getWidth]
  set gap [expr {$dbu / 2}]
  if {abs($pin_y - [$box yMax]) < $dbu} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$box yMax] + $gap}]
  } elseif {abs($pin_x - [$box xMax]) < $dbu} {
    set x [expr {[$box xMax] + $gap}]
    set y [expr {$pin_y - $row_height / 2}]
  } elseif {abs($pin_x - [$box xMin]) < $dbu} {
    set x [expr {[$box xMin] - $gap - $width}]
    set y [expr {$pin_y - $row_height / 2}]
  } else {
    error "place_post: u_$name/clk lies on no north, east or west edge"
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts "place_post: 5 tap gates at their partition clk pins"

# PORT REGISTERS AND CHAINS
source flow/scripts/port_registers.tcl
source flow/scripts/scan_stitch.tcl
