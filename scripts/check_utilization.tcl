set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set target [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 52.0}]
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 1.0}]

proc fail {text} {
  global level
  puts "FAIL utilization $level: $text"
  exit 1
}

# DESIGN
if {![string match *.odb $input]} {
  fail "cannot read $input as a database"
}
source [file join [file dirname [info script]] level.tcl]
set block [read_level $input]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# USED AREA
# Standard cells, taps and macros count. Fill and decap cells (LEF class
# CORE SPACER) do not, since the flow adds them after routing to fill what is
# left.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  fail "no standard cells in $input"
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  fail "no core area in $input"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# OUTLINE AT THE TARGET
# The core keeps its height over width, and the die keeps its margin around
# the core. The die is rounded up to whole sites (0.054 um) across and whole
# rows (0.27 um) high, as the flow's outline step does.
set die [$block getDieArea]
set margin_x [expr {([$die dx] - [$core dx]) / $dbu / 2}]
set margin_y [expr {([$die dy] - [$core dy]) / $dbu / 2}]
set aspect [expr {$core_height / $core_width}]
set wanted [expr {100.0 * ($cell_area + $macro_area) / $target}]
set new_width [expr {sqrt($wanted / $aspect)}]
set new_height [expr {$new_width * $aspect}]
set die_width [expr {ceil(($new_width + 2 * $margin_x) / 0.054) * 0.054}]
set die_height [expr {ceil(($new_height + 2 * $margin_y) / 0.27) * 0.27}]

# RESULT
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization %s: %.2f%% (target %.1f%% within %.1f points), cells %.1f um2 (%d, %d fill and decap left out) and macros %.1f um2 (%d) in a core of %.3f x %.3f um, %s" \
  $verdict $level $utilization $target $tolerance $cell_area $cell_count $fill_count $macro_area \
  $macro_count $core_width $core_height $input]
puts [format "utilization %s: %.1f%% needs a core of %.3f x %.3f um (%.1f um2), die %.3f x %.3f um with the present margins" \
  $level $target $new_width $new_height $wanted $die_width $die_height]
if {$verdict ne "PASS"} {
  exit 1
}
