set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# LOAD AND STORE BUFFERS
# The four register files stand together at the east end, centred between
# the north and south edges, as two back-to-back pairs: the first faces the
# open core to the west, the middle two face a shared pin channel, and the
# last faces a channel along the east edge. Run 10 had one register file in
# each quarter of the width, flush with the north edge. No layer can cross a
# register file from east to west (M4 is blocked and M5 runs north to
# south), so nets between the pockets went round under the macros: clock
# leaf nets were routed at up to 5 times their half-perimeter (110 um for
# 21 um), and hold at the gated index entries missed by 159 ps.
set buffers [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]}}} [find_macros]]
if {[llength $buffers] != 4} {
  error "lsu macros: expected 4 load and store buffers, found [llength $buffers]"
}
set master [[lindex $buffers 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set shared_channel 12.0
set edge_channel 8.0
set back_gap 0.5

# Rows are 0.27 um; place_macro puts the pins on the M4 tracks (0.048 um).
set row 0.27
set y [expr {$core_bottom + floor(($core_height - $height) / 2 / $row) * $row}]
set x4 [expr {$core_right - $edge_channel - $width}]
set x3 [expr {$x4 - $back_gap - $width}]
set x2 [expr {$x3 - $shared_channel - $width}]
set x1 [expr {$x2 - $back_gap - $width}]

foreach inst $buffers x [list $x1 $x2 $x3 $x4] orientation {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
