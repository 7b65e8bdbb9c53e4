set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {double([[$block getDieArea] dy]) / $dbu / 2}]

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}

# SPINE EDGE
# Every port is on the west edge on M4. The clock pin is held at the middle
# of the edge, where the H-tree ends.
set_io_pin_constraint -pin_names {clk} -region left:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $signals clk] -region left:*
