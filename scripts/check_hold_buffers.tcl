set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 10.0}]

proc fail {text} {
  global level
  puts "FAIL hold_share $level: $text"
  exit 1
}

# DESIGN
source [file join [file dirname [info script]] level.tcl]
set block [read_level $input]

# CELL AREA
# Fill, decap and tap cells are left out of the standard-cell area, which
# raises the share a little. A cell counts as hold repair when the resizer's
# hold pass named it (holdN) or when its master is an HB delay cell, which
# the flow frees for hold repair alone.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_named 0
set hold_delay 0
lassign [standard_cells $block] cells left_out
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set named [regexp {(^|[/.])hold[0-9]+$} [$inst getName]]
  set delay [string match HB* [$master getName]]
  if {$named || $delay} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_named $named
    incr hold_delay [expr {$delay && !$named}]
  }
}
if {$cell_count == 0 || $cell_area <= 0.0} {
  fail "no standard cells in $input"
}

# RESULT
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "%s hold_share %s: %.2f%% (limit under %.1f%%), %.1f of %.1f um2, %d holdN cells and %d other HB cells among %d standard cells (%d fill, decap and tap cells left out), %s" \
  $verdict $level $share $limit $hold_area $cell_area $hold_named $hold_delay $cell_count $left_out $input]
if {$verdict ne "PASS"} {
  exit 1
}
