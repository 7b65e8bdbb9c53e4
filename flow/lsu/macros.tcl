set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# LOAD AND STORE BUFFERS
# The four register files stand flush with the north edge, one in the middle
# of each quarter of the width, pins facing west. Load data comes up from the
# AXI R channel and leaves north on the lanes, store data takes the reverse
# path, so each buffer sits between the two edges it serves.
set buffers [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]}}} [find_macros]]
if {[llength $buffers] != 4} {
  error "lsu macros: expected 4 load and store buffers, found [llength $buffers]"
}
set master [[lindex $buffers 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
# place_macro puts the pins on the M4 tracks (0.048 um) and may round up, so
# the buffers start one track lower to stay inside the core.
set y [expr {$core_top - $height - 0.048}]

set quarter 0
foreach inst $buffers {
  set x [expr {$core_left + $core_width * (2 * $quarter + 1) / 8.0 - $width / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr quarter
}
