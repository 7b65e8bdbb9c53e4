set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRF BANKS
# Two columns of two banks stand in the north-east corner with their pins
# facing west, towards the stream buffers and the spine edge. The outer
# column's pins face the inner column's back across a 20 um channel, which
# leaves rows of 16 um beside the 2 um halos.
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
# the top bank starts one track lower to stay inside the core.
set upper_y [expr {$core_top - $height - 0.048}]
set lower_y [expr {$upper_y - $height}]

foreach inst $banks x [list $inner_x $inner_x $outer_x $outer_x] y [list $upper_y $lower_y $upper_y $lower_y] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
