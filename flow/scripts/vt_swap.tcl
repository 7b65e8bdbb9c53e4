# SLVT RECOVERY
# Synthesis and timing repair reach for SLVT cells, more than the 25% share
# the specification allows. Cells with slack to spare go back to their LVT
# twin, which has the same footprint and pins, so the routing stands. Each
# batch is timed again and undone if the worst setup slack drops.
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
  if {$twin eq "NULL"} {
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

lassign [vt_counts $block] cells slvt
puts [format "vt_swap: %d swapped to LVT, %d undone, %d of %d cells SLVT (%.1f%%), setup WNS %.1f ps" \
  $swapped $undone $slvt $cells [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max]]
