set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {double([[$block getDieArea] xCenter]) / $dbu}]

set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match axi_* $name]} {
    lappend south $name
  } elseif {[regexp {^(ctl_|scan_|rst_n$|por_n$)} $name]} {
    lappend north $name
  } else {
    error "array pins: $name belongs to no edge"
  }
}

# PARTITION EDGES
set lsu_left {}
set spine_left 0.0
set spine_right 1e9
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$master_name eq "spa_lsu"} {
    set lsu_left $left
    set lsu_right $right
  } elseif {$master_name eq "spa_cluster"} {
    if {$right < $die_middle} {
      set spine_left [expr {max($spine_left, $right)}]
    } else {
      set spine_right [expr {min($spine_right, $left)}]
    }
  }
}
if {$lsu_left eq {} || $spine_right > 1e8} {
  error "array pins: the partitions must be placed first"
}

# SOUTH EDGE
# AXI stands under the load-store unit, whose own AXI pins face down.
set_io_pin_constraint -pin_names $south -region bottom:$lsu_left-$lsu_right

# NORTH EDGE
# The register port, resets and scan use the spine's width between the two
# north clusters, 2 um in from each. The clock pin is held at the spine's
# middle, where the H-tree root stands.
set middle [expr {($spine_left + $spine_right) / 2}]
set_io_pin_constraint -pin_names {clk} -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names $north -region top:[expr {$spine_left + 2}]-[expr {$spine_right - 2}]
