# READ A LEVEL
# A netlist is linked against the kit's LEF and any extra LEF that the level
# needs (the partitions' abstracts at the top). The calling check defines
# fail, which prints its verdict and exits.
proc read_level {input} {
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
  return $block
}

# STANDARD CELLS
# Fill, decap, tap, end and antenna cells are counted as left out. Macros and
# partitions are skipped.
proc standard_cells {block} {
  set cells {}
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
    lappend cells $inst
  }
  return [list $cells $left_out]
}
