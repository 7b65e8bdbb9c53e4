set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# LOAD AND STORE BUFFERS
# The four register files stand together at the east end, centred between
# the north and south edges, all in R0, so that each one's pins (all on its
# west edge, M4) face a channel of its own. Run 10 had one register file in
# each quarter of the width, flush with the north edge. No layer can cross a
# register file from east to west (M4 is blocked and M5 runs north to
# south), so nets between the pockets went round under the macros: clock
# leaf nets were routed at up to 5 times their half-perimeter (110 um for
# 21 um), and hold at the gated index entries missed by 159 ps. Run 11 set
# them as two back-to-back pairs (R0, MY, R0, MY), and the router left one
# M4 short between VDD and a data pin of a mirrored register file
# (u_rd/u_buffer_low), from its 8th pass to its last.
set buffers [lsort -command {apply {{a b} {
  string compare [$a getName] [$b getName]}}} [find_macros]]
if {[llength $buffers] != 4} {
  error "lsu macros: expected 4 load and store buffers, found [llength $buffers]"
}
set master [[lindex $buffers 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set pin_channel 10.5
set edge_gap 2.0

# Rows are 0.27 um; place_macro puts the pins on the M4 tracks (0.048 um).
set row 0.27
set y [expr {$core_bottom + floor(($core_height - $height) / 2 / $row) * $row}]
set x [expr {$core_right - $edge_gap - $width}]
set places {}
foreach inst $buffers {
  set places [linsert $places 0 $x]
  set x [expr {$x - $pin_channel - $width}]
}
foreach inst $buffers x $places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
