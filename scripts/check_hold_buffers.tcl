set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 10.0}]

proc fail {text} {
  global level
  puts "FAIL hold_share $level: $text"
  exit 1
}

# DESIGN
# A database is read as it is. A netlist is linked against the kit's LEF and
# any extra LEF that the level needs (the partitions' abstracts at the top).
if {![file readable $input]} {
  fail "cannot read $input"
}
if {[string match *.odb $input]} {
  read_db $input
} else {
  set kit $::env(PLATFORM_DIR)/lef
  read_lef $kit/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [concat [glob $kit/fakeram_256x*.lef $kit/fakeregfile_128x64.lef] $::env(CHECK_LEFS)] {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(CHECK_TOP)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $input"
}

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
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
    incr left_out
    continue
  }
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
