# H-TREE HOPS ON M6
# Requirements, Floorplan: the top carries the H-tree on M6 and M7 only.
# The release's routed tree joins a few tree buffers to the pin of the cell
# beside them below M6 (scripts/htree_layers.tcl names them under joined).
# This step, on the database that array_eco's first step leaves
# (eco/6_1_fill.odb), routes each such net again so that it crosses on M6:
# - guides give M1 to M5 only in the global-routing cells round each pin,
#   with one column of cells between the two pins' groups, and M6 and M7
#   over the whole span, three rows high, so that a stack can walk out from
#   under a power strap on M5 before it climbs;
# - in the scratch session only, M2 to M5 are blocked over the middle
#   column on the groups' rows, so that the router cannot cross below M6
#   there even off its guides. A trial that also blocked one column beyond
#   each group left a short where a rerouted neighbour reaches its pin
#   there, so a stack's walk is judged by the measure after routing;
# - the scratch session (hold_eco_scratch.tcl) routes the nets with every
#   other net held. M5 is full of signal wires round some tree buffers, so
#   the signal nets on M5 beside the hop pins are routed again with them
#   (NEIGHBOURS ON M5). The tree nets' wires come back with their
#   non-default rule (htree_splice below);
# - the router's checker runs over the changed nets on the whole design
#   (hold_eco_check.tcl), in rounds as for the hold ECO (ROUNDS), and the
#   routed tree is measured again.
# Each of these stops the step with an error: a joined net that is not two
# cell pins at least two columns apart, a router violation or a check
# marker left after the last round, or a tree net that still leaves M6 and
# M7.
# No cell is placed, moved or resized, and fill stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source scripts/htree_layers.tcl
source flow/scripts/hold_eco_splice.tcl

set source_variant eco
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR) $::env(LOG_DIR)
set source_odb $::env(RESULTS_DIR)/../$source_variant/6_1_fill.odb
set source_sdc $::env(RESULTS_DIR)/../$source_variant/6_1_fill.sdc
foreach path [list $source_odb $source_sdc] {
  if {![file exists $path]} {
    error "htree_route: no $path"
  }
}
read_db $source_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# NETS THAT JOIN PINS BELOW M6
set before [htree_layers $block [htree_nets $block]]
foreach line [htree_layer_lines $block $before] {
  puts "htree_route: before: $line"
}
set hops [dict create]
foreach entry [dict get $before joined] {
  lassign $entry name pin_names
  dict set hops $name [$block findNet $name]
}
if {[dict size $hops] == 0} {
  error "htree_route: no H-tree net joins pins below M6 in $source_odb, so this step has nothing to do"
}
puts "htree_route: [dict size $hops] nets to route on M6: [join [dict keys $hops] {, }]"

# GUIDES AND BLOCKS
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc cell_index {lines value} {
  set index [expr {[llength $lines] - 1}]
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {$value < [lindex $lines [expr {$i + 1}]]} {
      set index $i
      break
    }
  }
  return $index
}
proc cell_edge {lines index limit} {
  if {$index < 0} {
    return [lindex $lines 0]
  }
  if {$index >= [llength $lines]} {
    return $limit
  }
  return [lindex $lines $index]
}
# Box over columns c1..c2 and rows r1..r2, in database units.
proc cells_box {c1 c2 r1 r2} {
  global grid_x grid_y die
  return [list [cell_edge $grid_x $c1 [$die xMax]] [cell_edge $grid_y $r1 [$die yMax]] \
    [cell_edge $grid_x [expr {$c2 + 1}] [$die xMax]] [cell_edge $grid_y [expr {$r2 + 1}] [$die yMax]]]
}
set low_layers {M1 M2 M3 M4 M5}
set blocked_layers {M2 M3 M4 M5}
set guides [dict create]
set blocks {}
dict for {name net} $hops {
  if {[llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 2} {
    error "htree_route: $name has [llength [$net getITerms]] cell pins and [llength [$net getBTerms]] ports, not two cell pins"
  }
  set ends {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ends [list [cell_index $grid_x $x] [cell_index $grid_y $y] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set ends [lsort -integer -index 0 $ends]
  lassign [lindex $ends 0] a row_a pin_a
  lassign [lindex $ends 1] b row_b pin_b
  if {$b - $a < 2 || abs($row_a - $row_b) > 1} {
    error "htree_route: pins $pin_a and $pin_b of $name lie in routing cells ($a, $row_a) and ($b, $row_b), not two columns apart in one row"
  }
  set left_end [expr {min($a + 1, $b - 2)}]
  set right_start [expr {max($b - 1, $left_end + 2)}]
  set r1 [expr {min($row_a, $row_b) - 1}]
  set r2 [expr {max($row_a, $row_b) + 1}]
  set boxes {}
  foreach layer $low_layers {
    lappend boxes [list {*}[cells_box [expr {$a - 1}] $left_end $r1 $r2] $layer]
    lappend boxes [list {*}[cells_box $right_start [expr {$b + 1}] $r1 $r2] $layer]
  }
  foreach layer {M6 M7} {
    lappend boxes [list {*}[cells_box [expr {$a - 1}] [expr {$b + 1}] $r1 $r2] $layer]
  }
  dict set guides $name $boxes
  foreach layer $blocked_layers {
    lappend blocks [list {*}[cells_box [expr {$left_end + 1}] [expr {$right_start - 1}] $r1 $r2] $layer]
  }
  puts [format "htree_route: %s from %s (column %d) to %s (column %d), rows %d to %d, M2 to M5 blocked on columns %d to %d" \
    $name $pin_a $a $pin_b $b $r1 $r2 [expr {$left_end + 1}] [expr {$right_start - 1}]]
}

# GUIDES OF A HELD NET
# A held net that a round's markers name is routed again in the next round
# with the hop nets. Its guides are the routing cells of its wire, one cell
# round them, on the wire's layer, the one below and the two above (up to
# M7), and on both layers of each via.
proc wire_guides {block net} {
  global grid_x grid_y
  set tech [$block getTech]
  set boxes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        set levels [list [expr {$level - 1}] $level [expr {$level + 1}] [expr {$level + 2}]]
      }
      set c1 [expr {[cell_index $grid_x [$shape xMin]] - 1}]
      set c2 [expr {[cell_index $grid_x [$shape xMax]] + 1}]
      set r1 [expr {[cell_index $grid_y [$shape yMin]] - 1}]
      set r2 [expr {[cell_index $grid_y [$shape yMax]] + 1}]
      foreach level $levels {
        if {$level < 1 || $level > 7} {
          continue
        }
        lappend boxes [list {*}[cells_box $c1 $c2 $r1 $r2] M$level]
      }
    }
  }
  rename $iterator ""
  rename $path ""
  rename $path_shape ""
  return [lsort -unique $boxes]
}

# WIRES BACK WITH THEIR RULE
# As hold_eco_splice, for nets with a non-default rule: a path marked
# TAPER keeps the default rule, every other path takes the net's rule.
proc htree_splice {block def_file nets} {
  set tech [$block getTech]
  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp -indices {\nNETS [^\n]*\n} $text section_start] ||
      ![regexp -indices {\nEND NETS} $text section_end]} {
    error "htree_splice: no NETS section in $def_file"
  }
  set section [string range $text [lindex $section_start 1] [lindex $section_end 0]]
  set left $nets
  foreach statement [split $section ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-" || ![dict exists $left [lindex $tokens 1]]} {
      continue
    }
    set name [lindex $tokens 1]
    set net [dict get $left $name]
    set rule [$net getNonDefaultRule]
    set at [lsearch -exact $tokens NONDEFAULTRULE]
    if {$rule eq "NULL" || $at < 0 || [lindex $tokens [expr {$at + 1}]] ne [$rule getName]} {
      error "htree_splice: $name does not carry its non-default rule in $def_file"
    }
    set first [lsearch -exact $tokens ROUTED]
    if {$first < 1 || [lindex $tokens [expr {$first - 1}]] ne "+"} {
      error "htree_splice: $name is not routed in $def_file"
    }
    set last [lsearch -exact -start $first $tokens +]
    set routing [lrange $tokens [expr {$first + 1}] [expr {$last < 0 ? "end" : $last - 1}]]
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set new_path 1
    set x ""
    set y ""
    for {set i 0} {$i < [llength $routing]} {incr i} {
      set token [lindex $routing $i]
      if {$new_path} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "htree_splice: $name: unknown layer $token"
        }
        if {[lindex $routing [expr {$i + 1}]] eq "TAPER"} {
          $encoder newPath $layer ROUTED
          incr i
        } else {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule eq "NULL"} {
            error "htree_splice: $name: rule [$rule getName] has no entry for $token"
          }
          $encoder newPath $layer ROUTED $layer_rule
        }
        set new_path 0
        continue
      }
      switch -exact -- $token {
        NEW {
          set new_path 1
        }
        ( {
          set close [lsearch -exact -start $i $routing )]
          set values [lrange $routing [expr {$i + 1}] [expr {$close - 1}]]
          if {[llength $values] ni {2 3}} {
            error "htree_splice: $name: unparsed point ($values)"
          }
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          if {![string is integer -strict $x] || ![string is integer -strict $y]} {
            error "htree_splice: $name: point without coordinates ($values)"
          }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
          set i $close
        }
        RECT {
          set values [lrange $routing [expr {$i + 2}] [expr {$i + 5}]]
          if {[lindex $routing [expr {$i + 1}]] ne "(" || [lindex $routing [expr {$i + 6}]] ne ")"} {
            error "htree_splice: $name: unparsed patch"
          }
          $encoder addRect {*}$values
          incr i 6
        }
        default {
          if {$token in {TAPERRULE STYLE MASK VIRTUAL N S E W FN FS FE FW}} {
            error "htree_splice: $name: $token is not handled"
          }
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "htree_splice: $name: via $token is not in the database"
            }
            $encoder addVia $via
          }
        }
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    dict unset left $name
  }
  if {[dict size $left] > 0} {
    error "htree_splice: [dict size $left] nets not found in $def_file: [dict keys $left]"
  }
}
# NEIGHBOURS ON M5
# Round the host tree buffer every M5 track beside the strap pair is taken
# by a long signal wire, and the first trials either walked 1.3 um on M4 to
# a free track or shorted a neighbour. Signal nets without a non-default
# rule whose M5 wire passes within two M5 pitches of a hop pin's sides and
# 0.3 um of its ends are therefore routed again with the hop nets from the
# first round.
set round_nets $hops
set m5 [$tech findLayer M5]
set reach_x [expr {2 * [$m5 getPitch]}]
set reach_y [expr {round(0.3 * $dbu)}]
set pin_boxes {}
dict for {name net} $hops {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set neighbours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL" ||
      [dict exists $hops [$net getName]]} {
    continue
  }
  $iterator begin [$net getWire]
  set near 0
  while {!$near && [$iterator getNextPath $path]} {
    while {!$near && [$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m5} {
        continue
      }
      foreach box $pin_boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    dict set round_nets [$net getName] $net
    lappend neighbours [$net getName]
  }
}
rename $iterator ""
rename $path ""
rename $path_shape ""
puts "htree_route: [llength $neighbours] signal nets with M5 wire beside the hop pins routed again: [join $neighbours {, }]"

# ROUNDS
# As in hold_eco_route.tcl: each round routes its nets in a scratch session
# (hold_eco_scratch.tcl) with every other net held, splices their wires
# back (the tree nets' with their non-default rule, htree_splice above),
# and runs the router's checker over them on the whole design
# (hold_eco_check.tcl), over their guides and 3 um round them. The blocks
# exist only in the scratch DEF. The next round routes again the round's
# nets that a check marker or a router violation names, and held nets that
# a check marker names are shown to the router as obstructions from then on
# (the scratch router does not apply corner spacing against held nets).
# A held net that a router violation names is routed again too, unless it
# is a supply or a net with a non-default rule, which ends the step, as
# does a round that names no net or check markers left after the last
# round.
set all_nets $round_nets
set visible [dict create]
set rounds 6
set violations ""
set markers ""
for {set round 1} {$round <= $rounds} {incr round} {
  set nets_file $::env(RESULTS_DIR)/htree_round${round}_nets.txt
  set visible_file $::env(RESULTS_DIR)/htree_round${round}_visible.txt
  set guides_file $::env(RESULTS_DIR)/htree_round$round.guide
  set scratch_def $::env(RESULTS_DIR)/htree_round$round.def
  set routed_def $::env(RESULTS_DIR)/htree_round${round}_routed.def
  set drc_report $::env(REPORTS_DIR)/htree_round${round}_drc.rpt
  set check_report $::env(REPORTS_DIR)/htree_round${round}_check.rpt
  set log $::env(LOG_DIR)/htree_scratch_round$round.log
  set check_log $::env(LOG_DIR)/htree_check_round$round.log
  file delete $routed_def $drc_report $check_report
  dict for {name net} $round_nets {
    if {![dict exists $guides $name]} {
      dict set guides $name [wire_guides $block $net]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set file [open $nets_file w]
  puts $file [join [lsort [dict keys $round_nets]] \n]
  close $file
  set file [open $visible_file w]
  puts $file [join [lsort [dict keys $visible]] \n]
  close $file
  set file [open $guides_file w]
  dict for {name net} $round_nets {
    puts $file $name
    puts $file "("
    foreach box [dict get $guides $name] {
      puts $file [join $box]
    }
    puts $file ")"
  }
  close $file
  set obstructions {}
  foreach entry $blocks {
    lassign $entry x1 y1 x2 y2 layer_name
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2]
  }
  write_def $scratch_def
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[catch {exec env HOLD_ECO_DEF=$scratch_def HOLD_ECO_NETS=$nets_file HOLD_ECO_VISIBLE=$visible_file \
      HOLD_ECO_GUIDES=$guides_file HOLD_ECO_ROUTED=$routed_def HOLD_ECO_DRC=$drc_report \
      HOLD_ECO_PASSES=$::env(DETAILED_ROUTE_END_ITERATION) \
      {*}$::env(OPENROAD_CMD) -no_splash -log $log flow/scripts/hold_eco_scratch.tcl >@ stdout 2>@ stderr} message]} {
    error "htree_route: the scratch routing session failed ($message), see $log"
  }
  set violations ""
  set file [open $log]
  foreach line [split [read $file] \n] {
    regexp {^hold_eco_scratch: router left (\d+) violations} $line -> violations
  }
  close $file
  if {$violations eq ""} {
    error "htree_route: no violation count in $log"
  }

  # Wires back
  set tree [dict create]
  set plain [dict create]
  dict for {name net} $round_nets {
    if {[dict exists $hops $name]} {
      dict set tree $name $net
    } else {
      dict set plain $name $net
    }
  }
  if {[dict size $tree]} {
    htree_splice $block $routed_def $tree
  }
  if {[dict size $plain]} {
    hold_eco_splice $block $routed_def $plain
  }

  # Check over the round's guides and 3 um round them
  set box [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
  dict for {name net} $round_nets {
    foreach guide [dict get $guides $name] {
      lassign $guide x1 y1 x2 y2
      lassign $box bx1 by1 bx2 by2
      set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
  }
  lassign $box bx1 by1 bx2 by2
  set margin [expr {3 * $dbu}]
  set box [list [expr {max([$die xMin], $bx1 - $margin)}] [expr {max([$die yMin], $by1 - $margin)}] \
    [expr {min([$die xMax], $bx2 + $margin)}] [expr {min([$die yMax], $by2 + $margin)}]]
  set check_odb $::env(RESULTS_DIR)/htree_check.odb
  write_db $check_odb
  if {[catch {exec env HOLD_ECO_ODB=$check_odb HOLD_ECO_BOX=$box HOLD_ECO_NETS=$nets_file HOLD_ECO_DRC=$check_report \
      {*}$::env(OPENROAD_CMD) -no_splash -log $check_log flow/scripts/hold_eco_check.tcl >@ stdout 2>@ stderr} message]} {
    error "htree_route: the check session failed ($message), see $check_log"
  }
  if {![file exists $check_report]} {
    error "htree_route: the check session wrote no $check_report"
  }
  file delete $check_odb
  set markers 0
  set next [dict create]
  foreach report [list $check_report $drc_report] kind {check router} {
    if {$kind eq "router" && $violations == 0} {
      continue
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      if {$kind eq "check"} {
        incr markers
      }
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {[dict exists $round_nets $name]} {
          dict set next $name $net
        } elseif {$kind eq "check" && $net ne "NULL" && ![$net isSpecial]} {
          dict set visible $name $net
        } elseif {$kind eq "router" && $net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL" &&
                  [$net getWire] ne "NULL"} {
          dict set next $name $net
          dict set all_nets $name $net
        } else {
          error "htree_route: a $kind marker of round $round names $name, which this step cannot route again, see $report"
        }
      }
    }
    close $file
  }
  puts [format "htree_route: round %d, %d nets, %d router violations, %d check markers" \
    $round [dict size $round_nets] $violations $markers]
  # The check, with every net regular, judges the round, as in
  # hold_eco_route.tcl: the scratch router's own markers can stand against
  # the obstruction copies of visible nets alone, and every real one is
  # also found by the check.
  if {$markers == 0} {
    break
  }
  if {[dict size $next] == 0} {
    error "htree_route: the markers of round $round name no net to route again, see $check_report and $drc_report"
  }
  set round_nets $next
}
if {$markers > 0} {
  error "htree_route: $markers check markers left after $rounds rounds, see $check_report"
}
set plain [dict create]
dict for {name net} $all_nets {
  if {![dict exists $hops $name]} {
    dict set plain $name $net
  }
}
set file [open $::env(RESULTS_DIR)/htree_nets.txt w]
puts $file [join [lsort [dict keys $all_nets]] \n]
close $file

# TREE AFTER
set after [htree_layers $block [htree_nets $block]]
foreach line [htree_layer_lines $block $after] {
  puts "htree_route: after: $line"
}
set failures [htree_layer_failures $after]
if {[llength $failures]} {
  error "htree_route: the routed tree still fails: [join $failures {, }]"
}
check_antennas -report_file $::env(REPORTS_DIR)/htree_antennas.log
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "htree_route: %d tree nets routed across M6 and %d other nets again in %d rounds, 0 check markers (the scratch router %d); M6 %.1f um, M7 %.1f um, %.3f um below M6 in %d via stacks" \
  [dict size $hops] [dict size $plain] [expr {min($round, $rounds)}] $violations [htree_value [dict get $after wire] M6] [htree_value [dict get $after wire] M7] \
  [dict get $after stack_length] [dict get $after stacks]]
