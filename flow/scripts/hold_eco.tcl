source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/hold_eco_load.tcl
source flow/scripts/hold_eco_measure.tcl
source flow/scripts/hold_eco_splice.tcl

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

# THRESHOLD FLAVOURS OF THE FINAL STAGE
# The partitions' final stage swaps SLVT cells with slack to spare to LVT
# (flow/scripts/vt_swap.tcl) after 6_1_fill.odb is written, and sign-off
# reads the swapped 6_final.odb. The swaps of that stage are applied here
# first, so that the repair starts from the netlist that sign-off timed.
hold_eco_read $::env(RESULTS_DIR)/$source_odb
set block [ord::get_db_block]
set swapped 0
if {[string match *final_pre.tcl [expr {[info exists ::env(PRE_FINAL_REPORT_TCL)] ? $::env(PRE_FINAL_REPORT_TCL) : ""}]]} {
  set plan_file $::env(RESULTS_DIR)/../$source_variant/6_vt_swap.txt
  if {![file exists $plan_file]} {
    error "hold_eco: no $plan_file, the threshold swaps of the final stage"
  }
  set file [open $plan_file]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {[llength $line] != 2 || $inst eq "NULL" || $master eq "NULL"} {
      error "hold_eco: unusable line in $plan_file: $line"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $file
}
puts "hold_eco: $swapped cells swapped to LVT as in the final stage"
set start_odb $::env(RESULTS_DIR)/hold_eco_source.odb
write_db $start_odb

# PARASITICS AND FIGURES BEFORE
# The repair times sign-off's func mode at every corner of CORNERS.
set eco_mode [expr {[info exists ::env(HOLD_ECO_MODE)] ? $::env(HOLD_ECO_MODE) : "hold"}]
if {$eco_mode ni {hold clock}} {
  error "hold_eco: HOLD_ECO_MODE is $eco_mode, not hold or clock"
}
lassign [hold_eco_measure $start_odb before 1] spef before
if {$eco_mode eq "clock"} {
  source flow/scripts/clock_eco.tcl
  clock_eco_annotate $spef
} else {
  hold_eco_annotate func $spef
}
report_worst_slack -max
report_worst_slack -min
set margin $::env(HOLD_SLACK_MARGIN)
# Setup slack that the hold repair leaves on the paths it delays
# (flow/eco.mk, HOLD_ECO_SETUP_MARGIN).
if {![info exists ::env(HOLD_ECO_SETUP_MARGIN)] || ![string is double -strict $::env(HOLD_ECO_SETUP_MARGIN)]} {
  error "hold_eco: HOLD_ECO_SETUP_MARGIN is not set to a number"
}
set setup_margin $::env(HOLD_ECO_SETUP_MARGIN)
set block [ord::get_db_block]

# ENDPOINT HOLD
# The resizer's hold repair leaves paths that end at an output port alone,
# and it stalls on paths that start at an input port: on cluster run 13
# output hold at FF stayed at -5.0 ps on 55 outputs through the repair, and
# the repair then stopped at -0.7 ps on four input registers (ld_valid_q
# and three more); on lsu run 13 it stopped at -11.6 ps on scan_in[0] to a
# store entry's scan input, with 149 ps of setup at SS on that path. Each
# endpoint under the hold margin at the fast corner gets a delay cell in
# front of it, one per round: in front of the output buffer for an output
# port, in front of the pin for a register or macro input. The endpoint's
# setup at the slow corner must keep the setup margin plus three times the
# hold delay still missing (an HB cell is about three times slower at SS
# than at FF: 110 against 36 ps for HB4xp67 on cluster run 13). The step
# runs for the output ports before the repair, so that the repair does not
# stall on them, and for every endpoint after it. The new nets are timed
# without wires until they are routed, which reads a little less delay than
# they will have.
proc hold_eco_endpoint_hold {margin setup_margin outputs_only} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach corner {fast slow} {
    if {$corner ni $::env(CORNERS)} {
      error "hold_eco: no $corner corner for the endpoint hold step in CORNERS"
    }
  }
  set added 0
  set left {}
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path pin]
      set name [get_full_name $pin]
      set is_port [expr {[string first / $name] < 0}]
      if {$is_port || !$outputs_only} {
        lappend endpoints [list $pin $name $is_port [expr {[$path slack] * 1e12}]]
      }
    }
    set inserted 0
    foreach entry $endpoints {
      lassign $entry pin name is_port hold
      set setup_path [find_timing_paths -to $pin -path_delay max -corner slow]
      if {$setup_path eq ""} {
        error "hold_eco: no setup path to $name"
      }
      set setup [expr {[$setup_path slack] * 1e12}]
      if {$setup < $setup_margin + 3.0 * ($margin - $hold)} {
        lappend left [format "%s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
        continue
      }
      if {$is_port} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          error "hold_eco: no net at the output $name"
        }
        set drivers {}
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
          }
        }
        if {[llength $drivers] != 1} {
          error "hold_eco: the output $name has [llength $drivers] drivers"
        }
        set inst [[lindex $drivers 0] getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        if {[llength $inputs] != 1} {
          error "hold_eco: the driver [$inst getName] of $name has [llength $inputs] inputs"
        }
        set load [get_pins [$inst getName]/[[[lindex $inputs 0] getMTerm] getName]]
      } else {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set load $pin
      }
      if {[$inst isDoNotTouch]} {
        lappend left "$name (at a cell held dont_touch)"
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $load -buffer_name hold_end \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr inserted
    }
    puts "hold_eco: endpoint hold round $round[expr {$outputs_only ? " (outputs)" : ""}]: [llength $endpoints] endpoints under the margin, $inserted delay cells added"
    incr added $inserted
    if {!$inserted} {
      break
    }
  }
  puts "hold_eco: endpoint hold step added $added delay cells; left: [lsort -unique $left]"
}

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

# WIRING BEFORE THE REPAIR
# Kept for nets that the repair leaves without wires but with their pins.
set source_def $::env(RESULTS_DIR)/hold_eco_source.def
write_def $source_def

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

# The clock ECO's threshold swaps change no wire. They are made before the
# incremental global route starts, which would take the wires off every
# net of a swapped cell.
if {$eco_mode eq "clock"} {
  clock_eco_swap_step $setup_margin
}
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Nets that the repair changes get placement parasitics, and every other
# net keeps its SPEF. Without a parasitics source the resizer warns with
# EST-0027 and times a changed net with no wire at all, and its slew repair
# on cluster run 12 left the bank arbiters at 407 ps once routed. With
# global-route parasitics the slew repair of top run 9 was still on its
# first nets after more than ten minutes and was stopped.
est::set_parasitics_src placement

# The incremental global router stops the repair with GRT-0183 (heap
# underflow during 3D maze routing) on some new buffer nets. On the
# load-store unit's run 12 a delay cell at the midpoint of store_head[72],
# in the pin channel west of u_rd/u_buffer_high, did so, and a test buffer
# placed there alone failed the same way, while one beside the load routed.
# The net that such a buffer was put on is therefore written to
# hold_eco_skip_nets.txt, and the stage (flow/eco.mk) starts again with the
# nets of that file held dont_touch during the repair.
set skip_file $::env(RESULTS_DIR)/hold_eco_skip_nets.txt
set skipped {}
if {[file exists $skip_file]} {
  set file [open $skip_file]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "hold_eco: net $name of $skip_file is not in the design"
    }
    $net setDoNotTouch 1
    lappend skipped $net
  }
  close $file
}
puts "hold_eco: [llength $skipped] nets left alone by the repair"

# CLOCK ECO
# With HOLD_ECO_MODE=clock the stage makes only the clock moves of
# clock_eco.tcl in place of the repair, and hold_eco_route.tcl routes
# them (flow/eco.mk, CLOCK_ECO_LEVELS). The hold ECO then runs on its
# result.
if {$eco_mode eq "clock"} {
  clock_eco_step $setup_margin
} else {
  # SLEW AND CAPACITANCE MARGIN
  # A net that the repair changes is timed on placement parasitics until it
  # is routed again. The margin makes the highest ratio of routed to
  # estimated slew measured before the repair (hold_eco_extract.tcl) fit
  # under the limit, and serves for capacitance as well.
  set ratio [dict get $before slew_ratio highest]
  set electrical_margin [expr {max(0, int(ceil(100.0 * (1.0 - 1.0 / $ratio))))}]
  puts "hold_eco: routed slew up to $ratio times the estimate on [dict get $before slew_ratio pins] pins, margin $electrical_margin%"

  # NETS FOR THE SLEW AND CAPACITANCE REPAIR
  # Only nets over a limit on their routed parasitics, at any corner, are
  # repaired. Every other net is held dont_touch for the repair, since its
  # routed figure is exact and the margin would only make it move. Nets at
  # cells held dont_touch (the top's H-tree and tap gates) stay held, as in
  # the repair after global routing, and are listed.
  set violating [dict create]
  foreach check {max_slew max_capacitance} {
    foreach violation [hold_eco_violations $check] {
      # The timer prints names without the database's escapes.
      set name [lindex $violation 0]
      set term "NULL"
      foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set slash [string last / $candidate]
        if {$slash < 0} {
          set term [$block findBTerm $candidate]
        } else {
          set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
          if {$inst ne "NULL"} {
            set term [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
          }
        }
        if {$term ne "NULL"} {
          break
        }
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "hold_eco: no net at $name, which is over its $check limit"
      }
      dict set violating [[$term getNet] getName] [$term getNet]
    }
  }
  set at_held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $violating [$net getName]]} {
          lappend at_held [$net getName]
          dict unset violating [$net getName]
        }
      }
    }
  }
  set held_for_design {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] &&
        ![dict exists $violating [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_for_design $net
    }
  }
  puts "hold_eco: [dict size $violating] nets over a slew or capacitance limit to repair"
  puts "hold_eco: [llength $at_held] such nets at cells held dont_touch left alone: [lsort -unique $at_held]"

  # The func SDC holds scan_en low, and the resizer leaves a net with a
  # constant value alone. Sign-off still checks slew there (lsu run 12: 16
  # scan enable pins of lane 0's store entries at 332.5 ps), so the case is
  # lifted for the slew and capacitance repair and set again for hold.
  set scan_enable [get_ports scan_en]
  if {[catch {
    unset_case_analysis $scan_enable
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
    set_case_analysis 0 $scan_enable
    foreach net $held_for_design {
      $net setDoNotTouch 0
    }
    set held_for_design {}
    set design_added 0
    set design_resized 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name]} {
        incr design_added
      } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr design_resized
      }
    }
    puts "hold_eco: slew and capacitance repair added $design_added cells and resized $design_resized"
    hold_eco_endpoint_hold $margin $setup_margin 1
    repair_timing -hold -setup_margin $setup_margin -hold_margin $margin -verbose
    hold_eco_endpoint_hold $margin $setup_margin 0
  } message]} {
    if {$message ne "GRT-0183"} {
      error $message
    }
    # The resizer numbers its cells in the order it makes them.
    set newest "NULL"
    set newest_number -1
    foreach inst [$block getInsts] {
      if {![dict exists $cells_before [$inst getName]] &&
          [regexp {(\d+)$} [$inst getName] -> number] && $number > $newest_number} {
        set newest $inst
        set newest_number $number
      }
    }
    if {$newest eq "NULL"} {
      error "hold_eco: GRT-0183 in the repair before any cell was added"
    }
    set file [open $skip_file a]
    foreach iterm [$newest getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        puts $file [[$iterm getNet] getName]
        puts "hold_eco: [[$iterm getNet] getName] is left alone in the next try"
      }
    }
    close $file
    error "hold_eco: GRT-0183 in the repair on the net of [$newest getName], try again"
  }
}
foreach net $skipped {
  $net setDoNotTouch 0
}

# PLACE ONLY NEW AND RESIZED CELLS
# A cell swapped to a threshold twin (the clock ECO's swaps) keeps its
# place and its wires, since the twins differ only in their implant layers.
proc same_footprint {before after} {
  set db [ord::get_db]
  set masters [lmap name [list $before $after] {$db findMaster $name}]
  lassign $masters first second
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $before {}] eq [regsub {_ASAP7_75t_(R|L|SL)$} $after {}] &&
    "NULL" ni $masters && [$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]}]
}
set added 0
set resized 0
set twins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    if {[same_footprint [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]} {
      incr twins
      continue
    }
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "hold_eco: $added cells added, $resized resized, $twins swapped to a threshold twin"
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
  if {![dict exists $cells_before $name]} {
    lappend changed_cells $inst
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] ||
      ($master ne [[$inst getMaster] getName] && ![same_footprint $master [[$inst getMaster] getName]])} {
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
# Some nets come back from the resizer without wires although their pins
# and cells are as before, because the repair put a buffer on them and took
# it off again (none on the cluster's run 12, 166 on the load-store unit's,
# mostly the input registers' port nets). They get their wires back from
# the DEF written before the repair. Those with a non-default rule, which
# the splice does not read, are routed again. Many of those would mean that
# wires were lost some other way, and the router would then work on far
# more than this ECO, so the run stops.
set restored [dict create]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name] &&
      [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      dict set restored $name $net
    } else {
      lappend rerouted $name
    }
  }
}
if {[dict size $restored] > 0} {
  hold_eco_splice $block $source_def $restored
}
puts "hold_eco: [dict size $restored] nets without wires and with unchanged pins given their wires back"
puts "hold_eco: [llength $rerouted] such nets with a non-default rule routed again: $rerouted"
if {[llength $rerouted] > $unwired_before + [dict size $touched] / 10} {
  error "hold_eco: [llength $rerouted] unchanged nets lost their wires, against [dict size $touched] changed nets"
}
foreach name $rerouted {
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
# of the touched nets from this session. Congestion is allowed here: on lsu
# run 13 the incremental route of 406 changed nets among the routed ones
# stopped with GRT-0116, where the gcells' capacity counts the detailed
# router's wires. The congestion report is kept, and the detailed routing
# and its checks (hold_eco_route.tcl) decide whether the ECO routes clean.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt

# The incremental global router can also take the wires off nets that the
# repair did not touch (two on top run 9, u_host/_0095_ and
# u_spine_mem/_1026_). They get their wires back from the DEF as above.
set restored [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name] &&
      [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    if {[$net getNonDefaultRule] ne "NULL" || [dict get $nets_before $name] ne [net_pins $net]} {
      error "hold_eco: $name lost its wires in global routing and cannot take them from the DEF"
    }
    dict set restored $name $net
  }
}
if {[dict size $restored] > 0} {
  hold_eco_splice $block $source_def $restored
}
puts "hold_eco: [dict size $restored] untouched nets given their wires back after global routing"
log_cmd write_db $::env(RESULTS_DIR)/6_hold_eco_grt.odb
write_guides $::env(RESULTS_DIR)/hold_eco_all.guide

set file [open $::env(RESULTS_DIR)/hold_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
file copy -force $::env(RESULTS_DIR)/$source_sdc $::env(RESULTS_DIR)/6_hold_eco_grt.sdc
