source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/hold_eco_measure.tcl

# SOURCE
# The filled database of HOLD_ECO_SOURCE (a flow variant, base by default)
# is repaired into 6_hold_eco_grt.odb of this run's own FLOW_VARIANT, and
# hold_eco_route.tcl routes it into 6_1_fill.odb. Parasitics come from
# child sessions (hold_eco_extract.tcl), because extract_parasitics drops
# the detailed router's patch shapes from the database it has loaded.
set source_variant [expr {[info exists ::env(HOLD_ECO_SOURCE)] ? $::env(HOLD_ECO_SOURCE) : "base"}]
if {$source_variant eq $::env(FLOW_VARIANT)} {
  error "hold_eco: FLOW_VARIANT must differ from the source variant $source_variant"
}
set source_odb ../$source_variant/6_1_fill.odb
set source_sdc ../$source_variant/6_1_fill.sdc
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
if {![file exists $::env(RESULTS_DIR)/$source_odb]} {
  error "hold_eco: no $::env(RESULTS_DIR)/$source_odb"
}

# PARASITICS BEFORE
lassign [hold_eco_measure $source_odb $source_sdc before] spef before
load_design $source_odb $source_sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
set margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]

# STATE BEFORE
# Masters and places of every cell, and the pins of every signal net, so
# that the nets the repair touches can be found afterwards.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
set unwired_before 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [net_pins $net]
  dict set nets_before [$net getName] $pins
  if {[llength $pins] > 1 && [$net getWire] eq "NULL"} {
    incr unwired_before
  }
}
puts "hold_eco: $unwired_before signal nets without wires before the repair"

# REPAIR
# Every placed cell is locked before the repair, because the resizer
# legalizes as it goes and moved about 900 old cells in the first try.
# Resized cells are freed again for legalization.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $margin -verbose

# PLACE ONLY NEW AND RESIZED CELLS
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "hold_eco: $added cells added, $resized resized"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# NETS TO ROUTE AGAIN
# A net is routed again if its pins changed or one of its cells is new,
# resized or moved. Every other net keeps its wires, so the router only
# fills the gaps.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $inst
  }
}
set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# A few nets come back from the resizer without wires although their pins
# and cells are as before (4 on the cluster), and are routed again too. Many
# of them would mean that wires were lost some other way, and the router
# would then work on far more than this ECO, so the run stops.
set restored {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name] &&
      [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    lappend restored $name
  }
}
puts "hold_eco: [llength $restored] nets without wires and with unchanged pins: $restored"
if {[llength $restored] > $unwired_before + [dict size $touched] / 10} {
  error "hold_eco: [llength $restored] unchanged nets lost their wires, against [dict size $touched] changed nets"
}
foreach name $restored {
  dict set touched $name [$block findNet $name]
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "hold_eco: [llength $changed_cells] cells changed, [dict size $touched] nets to route again, $destroyed wires removed"

# GLOBAL ROUTING
# Detailed routing follows in hold_eco_route.tcl, which takes the guides
# of the touched nets from this session.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt
log_cmd write_db $::env(RESULTS_DIR)/6_hold_eco_grt.odb
write_guides $::env(RESULTS_DIR)/hold_eco_all.guide

set file [open $::env(RESULTS_DIR)/hold_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
file copy -force $::env(RESULTS_DIR)/$source_sdc $::env(RESULTS_DIR)/6_hold_eco_grt.sdc
