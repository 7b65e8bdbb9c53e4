source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# OUTLINE
# Scan, the clock tree and repair add 8 to 24% to the synthesized cell area,
# so the core is sized for 1.2 times that area at 52% utilization. The ratio
# holds for the die outline, whose width is a whole number of sites (0.054 um)
# and height a whole number of rows (0.27 um), with a 1.08 um margin around
# the core.
set growth 1.2
set utilization 0.52
set aspect $::env(OUTLINE_ASPECT)
set margin 1.08
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set die_width [expr {ceil((sqrt($core_area / $aspect) + 2 * $margin) / 0.054) * 0.054}]
while 1 {
  set die_height [expr {round($die_width * $aspect / 0.27) * 0.27}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  if {$core_width * $core_height >= $core_area} {
    break
  }
  set die_width [expr {$die_width + 0.054}]
}

puts [format "cells %d, cell area %.1f um2" $cell_count $cell_area]
puts [format "macros %d, macro area %.1f um2" $macro_count $macro_area]
puts [format "core (%.1f x %.1f + %.1f) / %.2f = %.1f um2" \
  $cell_area $growth $macro_area $utilization $core_area]
puts [format "die %.3f x %.3f um, height over width %.4f" $die_width $die_height \
  [expr {$die_height / $die_width}]]
puts [format "core %.3f x %.3f um = %.1f um2" $core_width $core_height \
  [expr {$core_width * $core_height}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
