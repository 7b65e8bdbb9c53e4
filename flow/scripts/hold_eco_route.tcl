source $::env(SCRIPTS_DIR)/load.tcl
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
proc signal_net_key {name} {
  return [string map {\\ ""} $name]
}
set signal_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signal_nets [signal_net_key [$net getName]] $net
  }
}
set round_nets $to_route
# HOLD_ECO_FIRST_ROUND restarts at a later round: the rounds before it are
# taken from their routed DEF, log and markers as they were left.
set first_round [expr {[info exists ::env(HOLD_ECO_FIRST_ROUND)] ? $::env(HOLD_ECO_FIRST_ROUND) : 1}]
set rounds 3
set passes 4
set violations ""
set start [clock seconds]
for {set round 1} {$round <= $rounds} {incr round} {
  set nets_file $::env(RESULTS_DIR)/hold_eco_round$round.txt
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
        HOLD_ECO_GUIDES=$guides_file HOLD_ECO_ROUTED=$routed_def HOLD_ECO_DRC=$drc_report \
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
  puts [format "hold_eco_route: round %d, %d nets, %d violations left, %.1f minutes so far" \
    $round [dict size $round_nets] $violations [expr {([clock seconds] - $start) / 60.0}]]
  if {$violations == 0} {
    break
  }

  # Nets named by the markers.
  set round_nets [dict create]
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange $line 1 end] {
      if {[regexp {^net:(.+)$} $source -> name] &&
          [dict exists $signal_nets [signal_net_key $name]]} {
        set net [dict get $signal_nets [signal_net_key $name]]
        dict set round_nets [$net getName] $net
      }
    }
  }
  close $file
  if {[dict size $round_nets] == 0} {
    error "hold_eco_route: the $violations markers in $drc_report name no signal net"
  }
}
set minutes [expr {([clock seconds] - $start) / 60.0}]
if {$violations > 0} {
  error "hold_eco_route: $violations violations left after $rounds rounds, see $drc_report"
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

# PARASITICS AFTER
set before [hold_eco_read_figures $::env(REPORTS_DIR)/hold_eco_before.txt]
lassign [hold_eco_measure 6_1_fill.odb 6_1_fill.sdc after] spef after
puts [format "hold_eco: routing took %.1f minutes in %d rounds, router left %d violations" \
  $minutes [expr {min($round, $rounds)}] $violations]
puts "hold_eco: worst slack (ps)      before    after"
foreach corner $::env(CORNERS) {
  foreach check {setup hold} {
    puts [format "hold_eco:   %-6s %-6s %9.1f %8.1f" $corner $check \
      [dict get $before $check $corner] [dict get $after $check $corner]]
  }
}
puts [format "hold_eco:   endpoints missing hold %3d %8d" \
  [dict get $before hold_endpoints all] [dict get $after hold_endpoints all]]
