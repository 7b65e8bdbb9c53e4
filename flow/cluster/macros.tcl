set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# SRF BANKS
# Two columns of two banks stand against the east edge with their pins facing
# west, towards the stream buffers and the spine edge. The inner column is
# flush with the north edge and the outer one with the south edge, so most of
# the outer column's pins face open core and its nets reach the logic below
# the inner column. Where the outer pins face the inner column's back, the
# 20 um channel leaves rows of 16 um beside the 2 um halos.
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
# the inner column starts one track lower to stay inside the core.
set inner_top_y [expr {$core_top - $height - 0.048}]
set inner_bottom_y [expr {$inner_top_y - $height}]
set outer_bottom_y $core_bottom
set outer_top_y [expr {$core_bottom + $height}]

foreach inst $banks x [list $inner_x $inner_x $outer_x $outer_x] \
    y [list $inner_top_y $inner_bottom_y $outer_top_y $outer_bottom_y] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
