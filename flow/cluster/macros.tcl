set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SRF BANKS
# Two columns of two banks stand against the east edge with their pins facing
# west, towards the stream buffers and the spine edge. The outer column is
# flush with the south edge, so its lower pins face open core. The inner
# column is centred, so the channel between the columns opens at both ends.
# With the inner column flush with the north edge, the channel and the corner
# above the outer column made a pocket with one 20 um mouth, and nets from the
# logic placed there crossed the banks, where no horizontal layer is free
# (global route overflow of 189 after the clock tree). Where both columns
# face each other, the rows are cut from the channel by the macros' 10 um row
# halo (config.mk), so it carries only the outer banks' pin wires.
set banks [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]}}} [find_macros]]
if {[llength $banks] != 4} {
  error "cluster macros: expected 4 SRF banks, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel 20.0
set outer_x [expr {$core_right - $width}]
set inner_x [expr {$outer_x - $channel - $width}]

# place_macro puts the pins on the M4 tracks (0.048 um) and may round up, so
# positions are kept on whole rows. The banks of a column stand one row
# apart: rd_out[0] lies 48 nm above a bank's bottom edge, and with the banks
# abutting, the router left its M4 wire within spacing of the lower bank's
# obstruction in both columns (cluster runs 10 and 12, bank_rdata[0] and
# bank_rdata[128]).
set row 0.27
set middle [expr {($core_bottom + $core_top) / 2}]
set inner_bottom_y [expr {$core_bottom + floor(($middle - $height - $row / 2 - $core_bottom) / $row) * $row}]
set inner_top_y [expr {$inner_bottom_y + $height + $row}]
set outer_bottom_y $core_bottom
set outer_top_y [expr {$core_bottom + $height + $row}]

foreach inst $banks x [list $inner_x $inner_x $outer_x $outer_x] \
    y [list $inner_top_y $inner_bottom_y $outer_top_y $outer_bottom_y] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}


# CHANNEL ROWS
# Where the two columns face each other, the channel carries only the outer
# banks' pin wires, so its rows are cut here. Elsewhere the banks keep the
# flow's 2 um row halo. Run 12 cut rows 10 um from every side of every bank,
# which left 20% of the core without rows.
set channel_left [expr {round(($inner_x + $width) * $dbu)}]
set channel_right [expr {round($outer_x * $dbu)}]
set channel_bottom [expr {round(max($inner_bottom_y, $outer_bottom_y) * $dbu)}]
set channel_top [expr {round(min($inner_top_y, $outer_top_y) * $dbu) + round($height * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_top || [$box yMax] <= $channel_bottom \
      || [$box xMin] >= $channel_right || [$box xMax] <= $channel_left} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($channel_left - $row_left) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $left_sites $site_width
  }
  set right_start [expr {$row_left + (($channel_right - $row_left + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_right - $right_start) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
  }
  incr cut
}
puts "cluster macros: $cut rows cut from the channel between the bank columns"
