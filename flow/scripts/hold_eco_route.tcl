source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/hold_eco_load.tcl
source flow/scripts/hold_eco_measure.tcl
source flow/scripts/hold_eco_splice.tcl

# REPAIRED DATABASE
load_design 6_hold_eco_grt.odb 6_hold_eco_grt.sdc
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/hold_eco_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set to_route [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "hold_eco_route: net $name is missing or already has wires"
  }
  dict set to_route $name $net
}

# Every other net with two pins or more must still have its wires, since
# the scratch session holds them as they are and routes nothing else.
proc signal_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $to_route [$net getName]] &&
      [signal_pin_count $net] > 1 && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired] > 0} {
  error "hold_eco_route: [llength $unwired] untouched nets have no wires: [lrange $unwired 0 9]"
}

# ROUTING ROUNDS
# Each round routes its nets in a scratch session (hold_eco_scratch.tcl),
# where every other net is held, and splices their wires back. The first
# round routes the touched nets. A marker that the router leaves names the
# nets at fault, held ones too, and the next round routes those again with
# their guides from the repair session, as for the DRT-1231 stops of the
# first trials. The first round stops before the router's stubborn-tile
# pass (its sixth), which took 15 GB on the load-store unit. The router
# counts its passes from 0, so -droute_end_iter 5 still ran that pass.
#
# The scratch router does not apply corner spacing between a regular net and
# special wiring, so the first trial on cluster run 12 left three
# corner-spacing markers on M2 and M3 against held nets that it never saw.
# Each round is therefore checked again by the router's checker in a child
# session on the spliced database, where every net is regular
# (hold_eco_check.tcl). A marker there sends the nets of the round that it
# names into the next round, and its held nets are shown to the router from
# then on as obstructions, which it does check corner spacing against
# (hold_eco_scratch.tcl). Routing the held net again instead, as the first
# version did, moved the fault to that net's next neighbour in each round
# (load-store unit, run 12: 28, 9, 3, 6 and 5 markers in rounds 1 to 5).
proc signal_net_key {name} {
  return [string map {\\ ""} $name]
}
set signal_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signal_nets [signal_net_key [$net getName]] $net
  }
}

# Signal nets named by the markers of a report, as a dict of name to net.
proc marker_nets {report} {
  global signal_nets
  set nets [dict create]
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    incr markers
    foreach source [lrange $line 1 end] {
      if {[regexp {^net:(.+)$} $source -> name] &&
          [dict exists $signal_nets [signal_net_key $name]]} {
        set net [dict get $signal_nets [signal_net_key $name]]
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [list $markers $nets]
}

set round_nets $to_route
set visible [dict create]
# HOLD_ECO_FIRST_ROUND restarts at a later round: the rounds before it are
# taken from their routed DEF, log, markers and check as they were left.
set first_round [expr {[info exists ::env(HOLD_ECO_FIRST_ROUND)] ? $::env(HOLD_ECO_FIRST_ROUND) : 1}]
# A clock ECO of threshold swaps alone changes no net, and has no round.
set rounds [expr {[dict size $to_route] ? 6 : 0}]
set passes 4
set violations [expr {$rounds ? "" : 0}]
set check_markers 0
set start [clock seconds]
for {set round 1} {$round <= $rounds} {incr round} {
  set nets_file $::env(RESULTS_DIR)/hold_eco_round$round.txt
  set visible_file $::env(RESULTS_DIR)/hold_eco_round${round}_visible.txt
  set guides_file $::env(RESULTS_DIR)/hold_eco_round$round.guide
  set scratch_def $::env(RESULTS_DIR)/hold_eco_round$round.def
  set routed_def $::env(RESULTS_DIR)/hold_eco_round${round}_routed.def
  set drc_report $::env(REPORTS_DIR)/hold_eco_round${round}_drc.rpt
  set log $::env(LOG_DIR)/hold_eco_scratch_round$round.log
  if {$round >= $first_round} {
    file delete $routed_def $drc_report

    dict for {name net} $round_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set file [open $nets_file w]
    puts $file [join [lsort [dict keys $round_nets]] \n]
    close $file
    set file [open $visible_file w]
    puts $file [join [lsort [dict keys $visible]] \n]
    close $file

    # Guides of this round's nets, from the repair session's global routing.
    set guides_in [open $::env(RESULTS_DIR)/hold_eco_all.guide]
    set guides_out [open $guides_file w]
    set kept 0
    set keep 0
    while {[gets $guides_in line] >= 0} {
      if {[llength $line] == 1 && $line ni {( )}} {
        set keep [dict exists $round_nets $line]
        incr kept $keep
      }
      if {$keep} {
        puts $guides_out $line
      }
    }
    close $guides_in
    close $guides_out
    if {$kept != [dict size $round_nets]} {
      error "hold_eco_route: guides for $kept of [dict size $round_nets] nets in round $round"
    }

    write_def $scratch_def
    if {[catch {exec env HOLD_ECO_DEF=$scratch_def HOLD_ECO_NETS=$nets_file \
        HOLD_ECO_VISIBLE=$visible_file HOLD_ECO_GUIDES=$guides_file HOLD_ECO_ROUTED=$routed_def HOLD_ECO_DRC=$drc_report \
        HOLD_ECO_PASSES=[expr {$round == 1 ? $passes : $::env(DETAILED_ROUTE_END_ITERATION)}] \
        {*}$::env(OPENROAD_CMD) -no_splash -log $log \
        flow/scripts/hold_eco_scratch.tcl >@ stdout 2>@ stderr} message]} {
      error "hold_eco_route: the scratch routing session failed ($message), see $log"
    }
  }
  set violations ""
  set file [open $log]
  foreach line [split [read $file] \n] {
    regexp {^hold_eco_scratch: router left (\d+) violations} $line -> violations
  }
  close $file
  if {$violations eq ""} {
    error "hold_eco_route: no violation count in $log"
  }
  dict for {name net} $round_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  hold_eco_splice $block $routed_def $round_nets

  # Check of the round on the whole design, over its guides and 3 um round
  # them, which holds the scratch session's window.
  set round_odb $::env(RESULTS_DIR)/hold_eco_round$round.odb
  set check_report $::env(REPORTS_DIR)/hold_eco_round${round}_check.rpt
  set check_log $::env(LOG_DIR)/hold_eco_check_round$round.log
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
  set file [open $guides_file]
  while {[gets $file line] >= 0} {
    if {[llength $line] == 5} {
      lassign $line x1 y1 x2 y2
      lassign $box bx1 by1 bx2 by2
      set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
  }
  close $file
  lassign $box bx1 by1 bx2 by2
  set margin [expr {3 * $dbu}]
  set box [list [expr {max([$die xMin], $bx1 - $margin)}] [expr {max([$die yMin], $by1 - $margin)}] \
    [expr {min([$die xMax], $bx2 + $margin)}] [expr {min([$die yMax], $by2 + $margin)}]]
  if {$round >= $first_round || ![file exists $check_report]} {
    file delete $check_report
    write_db $round_odb
    if {[catch {exec env HOLD_ECO_ODB=$round_odb HOLD_ECO_BOX=$box HOLD_ECO_NETS=$nets_file \
        HOLD_ECO_DRC=$check_report \
        {*}$::env(OPENROAD_CMD) -no_splash -log $check_log \
        flow/scripts/hold_eco_check.tcl >@ stdout 2>@ stderr} message]} {
      error "hold_eco_route: the check session failed ($message), see $check_log"
    }
    if {![file exists $check_report]} {
      error "hold_eco_route: the check session wrote no $check_report"
    }
    file delete $round_odb
  }
  lassign [marker_nets $check_report] check_markers check_nets

  puts [format "hold_eco_route: round %d, %d nets, %d router violations, %d check markers on them, %.1f minutes so far" \
    $round [dict size $round_nets] $violations $check_markers [expr {([clock seconds] - $start) / 60.0}]]
  # The check, with every net regular, judges the round. The scratch
  # router's own markers can stand against the obstruction copies alone,
  # which bar more than the rules (one end-of-line keep-out on the
  # load-store unit that the check did not find), and every real one is
  # also found by the check.
  if {$check_markers == 0} {
    break
  }

  # Nets named by the markers of either.
  set next_nets [dict create]
  dict for {name net} $check_nets {
    if {[dict exists $round_nets $name]} {
      dict set next_nets $name $net
    } else {
      dict set visible $name $net
    }
  }
  if {$violations > 0} {
    lassign [marker_nets $drc_report] router_markers router_nets
    if {[dict size $router_nets] == 0} {
      error "hold_eco_route: the $violations markers in $drc_report name no signal net"
    }
    set next_nets [dict merge $next_nets $router_nets]
  }
  if {[dict size $next_nets] == 0} {
    error "hold_eco_route: the $check_markers markers in $check_report name no signal net"
  }
  set round_nets $next_nets
}
set minutes [expr {([clock seconds] - $start) / 60.0}]
if {$check_markers > 0} {
  error "hold_eco_route: $check_markers check markers left after $rounds rounds, see $check_report"
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [signal_pin_count $net] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "hold_eco_route: [llength $unrouted] nets without wires after the last round: [lrange $unrouted 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/hold_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/6_hold_eco_grt.sdc $::env(RESULTS_DIR)/$name
}

# PARASITICS AND FIGURES AFTER
set before [hold_eco_read_lines $::env(REPORTS_DIR)/hold_eco_before.txt]
lassign [hold_eco_measure $::env(RESULTS_DIR)/6_1_fill.odb after] spef after
puts [format "hold_eco: routing took %.1f minutes in %d rounds, check left %d markers, the scratch router %d" \
  $minutes [expr {min($round, $rounds)}] $check_markers $violations]
hold_eco_report $before $after
hold_eco_setup_guard $before $after [lindex $::env(CORNERS) 0]
