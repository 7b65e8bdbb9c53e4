source flow/array/outline.tcl

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "array macros: expected $count $master_name, found [llength $found]"
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# LOAD-STORE UNIT
# Centred on the south edge above the AXI band, AXI pins down, lanes up.
place [instances_of spa_lsu 1] $lsu_x $band R0

# CLUSTERS
# Instance order u_cluster_0 to 3 gives north-west, north-east, south-west
# and south-east. Both columns stand on the die's side edges, and the west
# column is mirrored so that every port edge faces the spine.
set clusters [instances_of spa_cluster 4]
set east_x [expr {$die_width - $cluster_width}]
foreach inst $clusters x [list 0 $east_x 0 $east_x] y [list $north_y $north_y $south_y $south_y] \
    orientation {MY R0 MY R0} {
  place $inst $x $y $orientation
}

# MICROCODE
# The two macros stand back to back on the spine's centre line, centred on
# the cluster block, with their pins facing out to the rows on either side.
# Flush against a cluster they would cover 84 um of its port edge.
set rams [instances_of fakeram_256x128 2]
lassign [size_of [lindex $rams 0]] ram_width ram_height
set spine_middle [expr {$die_width / 2}]
set block_middle [expr {($south_y + $die_height) / 2}]
set ram_y [expr {round(($block_middle - $ram_height / 2) / $m4_step) * $m4_step}]
set west_x [expr {round(($spine_middle - $ram_width) / $site_width) * $site_width}]
place [lindex $rams 0] $west_x $ram_y R0
place [lindex $rams 1] [expr {$west_x + $ram_width}] $ram_y MY

set halo $::env(MACRO_ROWS_HALO_X)
set west_rows [expr {$west_x - $halo - $cluster_width - $halo}]
set east_rows [expr {$east_x - $halo - ($west_x + 2 * $ram_width) - $halo}]
puts [format "array macros: rows beside the microcode %.3f um (west), %.3f um (east)" $west_rows $east_rows]
if {min($west_rows, $east_rows) < 14.0} {
  error "array macros: a row beside the microcode is shorter than 14 um"
}
