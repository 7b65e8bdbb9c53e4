set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach {name master_name} {cluster spa_cluster lsu spa_lsu} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "array outline: no view of $master_name is loaded"
  }
  set ${name}_width [expr {double([$master getWidth]) / $dbu}]
  set ${name}_height [expr {double([$master getHeight]) / $dbu}]
}

# GRIDS
# Rows are 0.27 um and sites 0.054 um. A macro with M4 pins on a side edge
# keeps them on the top's M4 tracks (0.048 um) only if it stands on a
# multiple of 2.16 um, and the LSU's M5 pins on the M5 tracks only if it
# starts on a multiple of 0.432 um.
set row_height 0.27
set site_width 0.054
set m4_step 2.16
set m5_step 0.432

# SOUTH TO NORTH
# The AXI band is at least 6 um, and each channel at most 12 um. The core
# stops one row inside the south and north edges, so that the outer rails
# stay inside the die, and the north pair stands on the core's edge.
set band [expr {ceil(6.0 / $row_height - 1e-6) * $row_height}]
set south_y [expr {floor(($band + $lsu_height + 12.0) / $m4_step + 1e-6) * $m4_step}]
set north_y [expr {$south_y + floor(($cluster_height + 12.0) / $m4_step + 1e-6) * $m4_step}]
set lower_channel [expr {$south_y - $band - $lsu_height}]
set upper_channel [expr {$north_y - $south_y - $cluster_height}]
set die_height [expr {$north_y + $cluster_height + $row_height}]

# WIDTH
# The die stands 4:3 with its long side north to south, and the spine takes
# what the two cluster columns leave.
set die_width [expr {ceil($die_height * 0.75 / $site_width - 1e-6) * $site_width}]
set spine [expr {$die_width - 2 * $cluster_width}]
set lsu_x [expr {round(($die_width - $lsu_width) / 2 / $m5_step) * $m5_step}]
if {$die_width < $lsu_width} {
  error "array outline: the die ($die_width um) is narrower than the LSU ($lsu_width um)"
}
if {$lower_channel < 0 || $upper_channel < 0} {
  error "array outline: partitions overlap"
}

puts [format "array outline: cluster %.3f x %.3f um, lsu %.3f x %.3f um" \
  $cluster_width $cluster_height $lsu_width $lsu_height]
puts [format "array outline: band %.3f, lsu %.3f, channel %.3f, cluster %.3f, channel %.3f, cluster %.3f, row %.3f, height %.3f um" \
  $band $lsu_height $lower_channel $cluster_height $upper_channel $cluster_height $row_height $die_height]
puts [format "array outline: width %.3f um, long side over short %.4f, spine %.3f um" \
  $die_width [expr {$die_height / $die_width}] $spine]
