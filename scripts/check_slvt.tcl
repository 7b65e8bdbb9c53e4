set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 25.0}]

proc fail {text} {
  global level
  puts "FAIL slvt_share $level: $text"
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

# CELL COUNT
# Fill, decap and tap cells are left out of the count. The flow places fill
# and decap cells of every flavour, SLVT among them, and none of them
# switches. Leaving the taps (LVT) out raises the share a little.
set flavours {L 0 R 0 SL 0 SRAM 0}
set cell_count 0
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
    incr left_out
    continue
  }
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
