source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# CELLS
# Own cells are the top's standard cells. Taps and fill are counted apart,
# and the seven macros (partitions and microcode) are left out.
set own 0
set taps 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr taps
    continue
  }
  incr own
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $reports/placed_cells.rpt w]
puts $file [format "own standard cells %d (%.1f um2), taps %d" $own $area $taps]
close $file

# SETUP AT SS AND HOLD AT FF BY MODULE
# Paths inside a partition are not seen here. Its arcs come from the
# partition's placed Liberty model, and its pins count as its module.
proc module_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [regsub {\[[0-9]+\]$} $name {}]
  }
  return [lindex [split $name /] 0]
}

foreach {scene side name} {slow max setup fast min hold} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1000]
  set worst {}
  set count {}
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set key "[module_of [get_property $path startpoint]] -> [module_of [get_property $path endpoint]]"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    dict incr count $key
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set file [open $reports/placed_modules_${name}_$scene.rpt w]
  puts $file [format "%s at %s: endpoints under 1 ns of slack %d, failing %d, TNS %.1f ps" \
    $name $scene [llength $paths] $failing $total]
  puts $file [format "%-40s %10s %10s" "start -> end" "worst ps" endpoints]
  foreach {key slack} [lsort -stride 2 -index 1 -real $worst] {
    puts $file [format "%-40s %10.1f %10d" $key $slack [dict get $count $key]]
  }
  close $file
}
