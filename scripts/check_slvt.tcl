set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 25.0}]

proc fail {text} {
  global level
  puts "FAIL slvt_share $level: $text"
  exit 1
}

# DESIGN
source [file join [file dirname [info script]] level.tcl]
set block [read_level $input]

# CELL COUNT
# Fill, decap and tap cells are left out of the count. The flow places fill
# and decap cells of every flavour, SLVT among them, and none of them
# switches. Leaving the taps (LVT) out raises the share a little.
set flavours {L 0 R 0 SL 0 SRAM 0}
set cell_count 0
set unknown {}
lassign [standard_cells $block] cells left_out
foreach inst $cells {
  set master [$inst getMaster]
  incr cell_count
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {$cell_count == 0} {
  fail "no standard cells in $input"
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known threshold flavour, such as [lindex $unknown 0]"
}

# RESULT
set share [expr {100.0 * [dict get $flavours SL] / $cell_count}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %s: %.2f%% (limit at most %.1f%%), %d SLVT, %d LVT, %d RVT and %d SRAM-flavour cells of %d standard cells (%d fill, decap and tap cells left out), %s" \
  $verdict $level $share $limit [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R] \
  [dict get $flavours SRAM] $cell_count $left_out $input]
if {$verdict ne "PASS"} {
  exit 1
}
