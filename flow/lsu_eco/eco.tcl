source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/hold_eco_load.tcl
source flow/scripts/hold_eco_measure.tcl
source flow/scripts/hold_eco_splice.tcl
source flow/scripts/eco_patch.tcl

# SOURCE
# The unit's final database as make lsu-final leaves it (after its clock
# ECO, hold ECO and threshold swaps) goes into 6_hold_eco_grt.odb of this
# variant with the patch placed and globally routed, and hold_eco_route.tcl
# routes it into 6_1_fill.odb.
# ECO_TRIAL_ODB places the patch on another database of the unit (its tree
# database, say) and stops after legalization, without timing or routing.
set trial [info exists ::env(ECO_TRIAL_ODB)]
set source_odb [expr {$trial ? $::env(ECO_TRIAL_ODB) : "$::env(RESULTS_DIR)/../base/6_final.odb"}]
set source_sdc [expr {$trial ? "constraints/lsu_func.sdc" : "$::env(RESULTS_DIR)/../base/6_final.sdc"}]
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
set patch_netlist $::env(ECO_PATCH_NETLIST)
set base_scan_report $::env(ECO_BASE_SCAN_REPORT)
foreach path [list $source_odb $source_sdc $patch_netlist $base_scan_report] {
  if {![file exists $path]} {
    error "lsu_eco: no $path"
  }
}
hold_eco_read $source_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
if {$trial} {
  hold_eco_constrain func
} else {
  lassign [hold_eco_measure $source_odb before] spef before
  hold_eco_annotate func $spef
}

# STATE BEFORE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set source_def $::env(RESULTS_DIR)/lsu_eco_source.def
write_def $source_def

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)
if {!$trial} {
  source $::env(FASTROUTE_TCL)
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -start_incremental
}
est::set_parasitics_src placement

lassign [read_patch $patch_netlist] patch_cells patch_ports
puts "lsu_eco: patch of [llength $patch_cells] cells and [dict size $patch_ports] port bits"

# RELEASE NETS AT THE PATCH PORTS
# The count's low byte, the AW offer and the write response are taken at
# their registers' QN. The empty term is the AND of the low byte's zero
# test and the AW queue's empty flag, which feeds both the store's done
# condition and the unit's idle output.
set port_nets [dict create]
set count_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_one_inst "u_wr/aw_outstanding\\\[$bit\\\]\$_SDFF_PP0_"]
  lappend count_flops $flop
  dict set port_nets "count_qn\[$bit\]" [pin_net $flop QN]
}
dict set port_nets offered_qn [pin_net [find_one_inst {u_wr/u_aw/offered$_SDFF_PP0_}] QN]
dict set port_nets b_valid_qn [pin_net [find_one_inst {u_wr/b_valid$_SDFF_PP0_}] QN]
dict set port_nets b_ready_qn [pin_net [find_one_inst {u_wr/b_ready$_SDFF_PP0_}] QN]

set empty_gate [find_one_inst {u_wr/_1646_}]
set empty_net [pin_net $empty_gate Y]
if {![string match AND4* [[$empty_gate getMaster] getName]] ||
    [pin_net $empty_gate A] ne [pin_net [lindex $count_flops 7] QN]} {
  error "lsu_eco: [$empty_gate getName] is not the AND of the count's zero test that synthesis made"
}
dict set port_nets empty_in $empty_net

# The reset is taken from the buffer tree of the unit's logic reset, from
# the net whose loads lie nearest to the count.
set anchor [inst_center [lindex $count_flops 0]]
set reset_nets [list [pin_net [find_one_inst {u_drain/_37_}] Y]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reset_nets [$output getNet]
        }
      }
    }
  }
}
set reset_net ""
foreach net $reset_nets {
  set center [net_center $net]
  if {$center ne "" && ($reset_net eq "" || [distance $center $anchor] < [distance [net_center $reset_net] $anchor])} {
    set reset_net $net
  }
}
dict set port_nets reset $reset_net
puts "lsu_eco: reset from [$reset_net getName], one of [llength $reset_nets] nets of the reset tree"

# CELLS AND NETS OF THE PATCH
# The four registers take the names that the patched RTL gives them in the
# synthesized netlist (aw_outstanding[11:8]), and the other cells and nets
# are named eco_count_*. Flops are swapped to their scan twins, as the flow
# swaps them after its floorplan.
set scan_enable [named_net scan_en]
set new_cells {}
set new_flops {}
set new_nets [dict create]
set empty_out ""
foreach cell $patch_cells {
  lassign $cell master_name name pins
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    if {![regexp {^count_high\[(\d)\]} $name -> bit]} {
      error "lsu_eco: unexpected register $name in the patch"
    }
    set master_name SDFHx${drive}_ASAP7_75t_$flavour
    set inst_name "u_wr/aw_outstanding\\\[[expr {$bit + 8}]\\\]\$_SDFF_PP0_"
  } else {
    set inst_name "u_wr/eco_count_[string trim $name _]"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "lsu_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "lsu_eco: cannot make $inst_name"
  }
  lappend new_cells $inst
  if {[string match SDFH* $master_name]} {
    lappend new_flops $inst
    [$inst findITerm SE] connect $scan_enable
  }
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    if {[dict exists $patch_ports $net_name] && [dict get $patch_ports $net_name] eq "input"} {
      set net [dict get $port_nets $net_name]
    } else {
      if {![dict exists $new_nets $net_name]} {
        set eco_name "u_wr/eco_count_[string map {[ _ ] ""} [string trim $net_name _]]"
        dict set new_nets $net_name [odb::dbNet_create $block $eco_name]
      }
      set net [dict get $new_nets $net_name]
      if {$net_name eq "empty_out"} {
        set empty_out $net
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
if {$empty_out eq "" || [llength $new_flops] != 4} {
  error "lsu_eco: the patch has [llength $new_flops] registers and [expr {$empty_out eq "" ? "no" : "an"}] empty_out"
}

# Every load of the release's empty term now reads the patch's.
set moved_loads 0
foreach iterm [$empty_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ni $new_cells} {
    $iterm disconnect
    $iterm connect $empty_out
    incr moved_loads
  }
}
if {$moved_loads == 0} {
  error "lsu_eco: the empty term [$empty_net getName] has no load"
}
puts "lsu_eco: [llength $new_cells] cells, [llength $new_flops] of them scan flops, and [dict size $new_nets] nets added; $moved_loads loads of [$empty_net getName] moved to [$empty_out getName]"

# PLACES
# Each cell goes to the mean of the release cells it connects to, with the
# reset, scan enable and clock left out because they reach everywhere.
# Cells that connect only to patch cells take the mean of those, a few
# times over. A register with no release neighbour goes beside the count.
set global_nets [list $reset_net $scan_enable]
set targets [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $global_nets || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ni $new_cells} {
        lappend points [inst_center $other_inst]
      }
    }
  }
  if {[llength $points]} {
    dict set targets $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}] 1]
  } else {
    dict set targets $inst [concat $anchor [expr {$inst in $new_flops}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[lindex [dict get $targets $inst] 2]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net in $global_nets} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $targets $other_inst]} {
          lappend points [lrange [dict get $targets $other_inst] 0 1]
        }
      }
    }
    if {[llength $points]} {
      dict set targets $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}] 0]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $targets $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCK
# Each new register joins the leaf net of the nearest register of the
# count's low byte, which is clocked without a gate.
set leaves [dict create]
foreach flop $new_flops {
  set here [inst_center $flop]
  set nearest ""
  foreach other $count_flops {
    if {$nearest eq "" || [distance [inst_center $other] $here] < [distance [inst_center $nearest] $here]} {
      set nearest $other
    }
  }
  set clock_net [pin_net $nearest CLK]
  [$flop findITerm CLK] connect $clock_net
  dict incr leaves [$clock_net getName]
}
dict for {name count} $leaves {
  puts "lsu_eco: $count new registers on the clock net $name"
}

# SCAN
# The new registers go into the chain link (a release register's QN to the
# next one's SI) nearest to them, in nearest-neighbour order from that
# link's start.
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend release_flops $inst
  }
}
set patch_center [list 0 0]
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set patch_center [list [expr {[lindex $patch_center 0] + $x / [llength $new_flops]}] [expr {[lindex $patch_center 1] + $y / [llength $new_flops]}]]
}
set link ""
foreach flop $release_flops {
  set successors [flop_successor $flop]
  if {[llength $successors] != 1} {
    continue
  }
  set cost [expr {[distance [inst_center $flop] $patch_center] + [distance [inst_center [lindex $successors 0]] $patch_center]}]
  if {$link eq "" || $cost < [lindex $link 2]} {
    set link [list $flop [lindex $successors 0] $cost]
  }
}
if {$link eq ""} {
  error "lsu_eco: no chain link to take the new registers"
}
lassign $link link_start link_end
set order {}
set left $new_flops
set here [inst_center $link_start]
while {[llength $left]} {
  set best ""
  foreach flop $left {
    if {$best eq "" || [distance [inst_center $flop] $here] < [distance [inst_center $best] $here]} {
      set best $flop
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here [inst_center $best]
}
set previous_net [pin_net $link_start QN]
foreach flop $order {
  [$flop findITerm SI] connect $previous_net
  set previous_net [pin_net $flop QN]
}
set end_si [$link_end findITerm SI]
$end_si disconnect
$end_si connect $previous_net

set flop $link_end
set chain ""
for {set step 0} {$step < 100000} {incr step} {
  lassign [chain_next $flop] kind value
  if {$kind eq "port"} {
    set chain $value
    break
  }
  set flop $value
}
if {$chain eq ""} {
  error "lsu_eco: the chain after [$link_end getName] does not end"
}
puts "lsu_eco: [llength $order] registers stitched between [$link_start getName] and [$link_end getName] on chain $chain"

# SCAN REPORT
# The release's report with the chain lengths of this database. The shift
# test reads it.
set file [open $base_scan_report]
set lines [split [string trim [read $file]] \n]
close $file
set lengths [dict create]
set chain_lines {}
set found 0
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) length (\d+) (.*)$} $line -> index in out length rest]} {
    if {$index == $chain} {
      set length [expr {$length + [llength $order]}]
      set line "chain $index $in $out length $length $rest eco_added [llength $order]"
      incr found
    }
    dict set lengths $index $length
  }
  lappend chain_lines $line
}
if {$found != 1} {
  error "lsu_eco: chain $chain is not in $base_scan_report"
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set balance [expr {$longest <= 1.1 * $shortest ? "ok" : "FAIL"}]
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $chain_lines {
  if {[regexp {^design (\S+) scan_flops (\d+) (.*)$} $line -> design flops -]} {
    set line "design $design scan_flops [expr {$flops + [llength $order]}] chains [dict size $lengths] shortest $shortest longest $longest"
  } elseif {[regexp {^balance } $line]} {
    set line [format "balance %s spread %.1f%% limit 10%%" $balance $spread]
  }
  puts $file $line
}
close $file
puts [format "lsu_eco: chains of %d to %d flops, balance %s (%.1f%%)" $shortest $longest $balance $spread]

# SLEW AND CAPACITANCE OF THE NEW NETS
# Only the patch's own nets may be buffered, and every release net is held.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] && [dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set scan_case [get_ports scan_en]
unset_case_analysis $scan_case
repair_design -verbose
set_case_analysis 0 $scan_case
foreach net $held {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Release cells stay locked, so only the new cells find sites.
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

set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation] ||
      [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "lsu_eco: [llength $moved] release cells moved or changed: [lrange $moved 0 9]"
}
set file [open $::env(REPORTS_DIR)/lsu_eco_cells.rpt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
  lassign [$inst getLocation] x y
  set target [expr {[dict exists $targets $inst] ? [lrange [dict get $targets $inst] 0 1] : ""}]
  puts $file [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$target eq "" ? "-" : [format "%.1f" [expr {double([distance [list $x $y] $target]) / $dbu}]]}]]
}
close $file
puts "lsu_eco: [llength $added] cells added, no release cell moved"
if {$trial} {
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(RESULTS_DIR)/lsu_eco_trial.odb
  exit
}

# NETS TO ROUTE
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}

# RELEASE WIRES OVER THE NEW CELLS
# A new cell stands where a filler was, and release nets may run over it on
# M1 and M2, which leaves its pins no access. Every release net with a wire
# or via on M1 or M2 within 0.1 um of a new cell is routed again with the
# patch, as in the top's ECO of release 1.4.
set margin [expr {int(0.1 * $dbu)}]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set union [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
set over_cells {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} ||
      [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set hit 0
  while {!$hit && [$iterator getNextPath $path]} {
    while {!$hit && [$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {![overlaps $union $x1 $y1 $x2 $y2]} {
        continue
      }
      foreach box $boxes {
        if {[overlaps $box $x1 $y1 $x2 $y2]} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    lappend over_cells [$net getName]
  }
}
puts "lsu_eco: [llength $over_cells] release nets with wires over the new cells routed again"

dict for {name net} $touched {
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "lsu_eco: the patch touches $name, which has a non-default rule"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "lsu_eco: [dict size $touched] nets to route"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_lsu_eco.rpt

set restored [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name] &&
      [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    if {[$net getNonDefaultRule] ne "NULL" || [dict get $nets_before $name] ne [net_pins $net]} {
      error "lsu_eco: $name lost its wires in global routing and cannot take them from the DEF"
    }
    dict set restored $name $net
  }
}
if {[dict size $restored] > 0} {
  hold_eco_splice $block $source_def $restored
}
puts "lsu_eco: [dict size $restored] untouched nets given their wires back after global routing"
log_cmd write_db $::env(RESULTS_DIR)/6_hold_eco_grt.odb
write_guides $::env(RESULTS_DIR)/hold_eco_all.guide
set file [open $::env(RESULTS_DIR)/hold_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
file copy -force $source_sdc $::env(RESULTS_DIR)/6_hold_eco_grt.sdc
