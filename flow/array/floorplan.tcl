source flow/array/outline.tcl

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $die_width [expr {$die_height - $row_height}]]
