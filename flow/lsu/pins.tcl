set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {double([[$block getDieArea] dx]) / $dbu / 2}]

set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match axi_* $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}

# SOUTH EDGE
set_io_pin_constraint -pin_names $south -region bottom:*

# NORTH EDGE
# The clock pin is held at the middle, where the H-tree branch ends.
set_io_pin_constraint -pin_names {clk} -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names $north -region top:*
