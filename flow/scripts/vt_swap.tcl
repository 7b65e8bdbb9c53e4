# SLVT RECOVERY
# Synthesis and timing repair reach for SLVT cells, more than the 25% share
# the specification allows. Cells with slack to spare go back to their LVT
# twin, which has the same footprint and pins, so the routing stands. Each
# batch is timed again and undone if the worst setup slack drops.
#
# The swaps are chosen on extracted parasitics in a session of its own
# (flow/scripts/vt_swap_plan.tcl), which writes them to a file, and the
# final stage only applies that file: extract_parasitics drops the detailed
# router's patch shapes from the database, and the final stage writes the
# database after this hook. In cluster run 10, with the extraction in the
# final stage itself, sign-off's routing check found 3,435 corner-spacing
# markers where the router had left 2.
if {![info exists ::env(VT_SWAP_PLAN_OUT)]} {
  set plan_file $::env(RESULTS_DIR)/6_vt_swap.txt
  file delete $plan_file
  set plan_log $::env(LOG_DIR)/6_vt_swap_plan.log
  if {[catch {exec env VT_SWAP_PLAN_OUT=$plan_file $::env(OPENROAD_EXE) -no_splash -exit \
      -log $plan_log flow/scripts/vt_swap_plan.tcl >@ stdout 2>@ stderr} message]} {
    error "vt_swap: the planning session failed ($message), see $plan_log"
  }
  if {![file exists $plan_file]} {
    error "vt_swap: the planning session wrote no $plan_file"
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set applied 0
  set file [open $plan_file]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "vt_swap: unreadable line in $plan_file: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "vt_swap: $plan_file names $name as $master_name, which the database lacks"
    }
    $inst swapMaster $master
    incr applied
  }
  close $file
  puts "vt_swap: $applied cells swapped to LVT from $plan_file"
  return
}
set vt_target [expr {[info exists ::env(SLVT_TARGET)] ? $::env(SLVT_TARGET) : 0.23}]
set vt_min_slack 40.0
set vt_batch 400

if {[info exists ::env(VT_SWAP_ESTIMATE)]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

set block [ord::get_db_block]
set db [ord::get_db]
proc vt_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

lassign [vt_counts $block] cells slvt
set wns_before [sta::worst_slack -max]
puts [format "vt_swap: %d of %d cells SLVT (%.1f%%), setup WNS %.1f ps" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] $wns_before]

# CANDIDATES BY SLACK
# Clock cells keep their flavor, which the clock ECO sets for the tree's
# balance (flow/scripts/clock_eco.tcl).
proc vt_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set candidates {}
set unmatched 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    incr unmatched
    continue
  }
  set name [[$inst getMaster] getName]
  set twin [$db findMaster "[string range $name 0 end-2]L"]
  if {$twin eq "NULL" || [vt_drives_clock $inst]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack >= $vt_min_slack && $slack < 1e9} {
    lappend candidates [list $slack $inst $twin]
  }
}
if {$unmatched} {
  error "vt_swap: $unmatched SLVT cells of the timing graph have no database instance"
}
set candidates [lsort -real -decreasing -index 0 $candidates]
foreach entry $candidates {
  set first_master([[lindex $entry 1] getName]) [[[lindex $entry 1] getMaster] getName]
}
puts "vt_swap: [llength $candidates] SLVT cells with at least $vt_min_slack ps of setup slack"

# SWAP IN BATCHES
set floor [expr {min($wns_before, 0.0)}]
set needed [expr {$slvt - int($vt_target * $cells)}]
set swapped 0
set undone 0
for {set start 0} {$start < [llength $candidates] && $swapped < $needed} {incr start $vt_batch} {
  set batch [lrange $candidates $start [expr {$start + min($vt_batch, $needed - $swapped) - 1}]]
  set originals {}
  foreach entry $batch {
    lassign $entry slack inst twin
    lappend originals [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  set wns [sta::worst_slack -max]
  if {$wns < $floor - 0.5} {
    foreach entry $originals {
      lassign $entry inst master
      $inst swapMaster $master
    }
    incr undone [llength $batch]
    puts [format "vt_swap: batch of %d undone, WNS would be %.1f ps" [llength $batch] $wns]
  } else {
    incr swapped [llength $batch]
  }
}

set file [open $::env(VT_SWAP_PLAN_OUT) w]
foreach inst [$block getInsts] {
  if {[info exists first_master([$inst getName])] &&
      [[$inst getMaster] getName] ne $first_master([$inst getName])} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file

lassign [vt_counts $block] cells slvt
puts [format "vt_swap: %d swapped to LVT, %d undone, %d of %d cells SLVT (%.1f%%), setup WNS %.1f ps" \
  $swapped $undone $slvt $cells [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max]]
