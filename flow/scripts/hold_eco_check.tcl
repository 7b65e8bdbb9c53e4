# HOLD ECO, ROUTER CHECK SESSION
# Started by hold_eco_route.tcl after each routing round on the spliced
# database, in which every signal net is a regular net again. The router's
# own checker runs over HOLD_ECO_BOX (x1 y1 x2 y2 in database units), and
# the markers that name a net of HOLD_ECO_NETS go to HOLD_ECO_DRC. This
# session writes no database.
read_db $::env(HOLD_ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILES
# The checker works in tiles of 7 global-routing cells. At the flow's cells
# of 0.57 um it grew past 23 GB over the cluster's die, so the cells are
# set to 1.71 um here, for tiles of 12 um.
set die [$block getDieArea]
set grid [$block getGCellGrid]
set step [expr {round(12.0 * $dbu / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step

set file [open $::env(HOLD_ECO_NETS)]
set round_nets [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set round_nets [string map {\\ ""} $name] 1
}
close $file

# Markers of a report as a list of {type sources layer x1 y1 x2 y2 text}.
proc read_markers {report} {
  set markers {}
  set file [open $report]
  set text ""
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set text $line\n
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      append text $line\n
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      append text $line\n
      lappend markers [list $type $sources $layer $x1 $y1 $x2 $y2 $text]
    } elseif {[string trim $line] ne ""} {
      error "hold_eco_check: unparsed line in $report: $line"
    }
  }
  close $file
  return $markers
}

# CHECK OVER THE ROUND
set raw_report [file rootname $::env(HOLD_ECO_DRC)]_raw.rpt
file delete $raw_report
drt::check_drc -box $::env(HOLD_ECO_BOX) -output_file $raw_report -marker_name hold_eco
if {![file exists $raw_report]} {
  error "hold_eco_check: the checker wrote no $raw_report"
}
set candidates {}
foreach marker [read_markers $raw_report] {
  foreach source [lindex $marker 1] {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $round_nets [string map {\\ ""} $name]]} {
      lappend candidates $marker
      break
    }
  }
}
puts "hold_eco_check: [llength [read_markers $raw_report]] markers in the box, [llength $candidates] on nets of the round"

# CONFIRMATION AWAY FROM TILE EDGES
# The checker reports false markers where a wire crosses a tile edge (302
# over the cluster's first ECO trial at the flow's cells, none of them
# real). A candidate that lies at least 0.5 um inside its tile counts as it
# is. Any other is checked again in a box of 0.5 um round it, on a grid
# whose cells are scaled so that it lies that far inside a tile, and counts
# only when a marker of the same type on the same layer overlaps it there.
set inside [expr {$dbu / 2}]

# Scale of the grid cells at which a box lies inside a tile, or 0.
proc inner_scale {x1 y1 x2 y2} {
  global step inside die
  foreach scale {1.0 1.15 1.3 1.45 1.6 1.75 1.9} {
    set tile [expr {round($step * $scale) * 7}]
    set ok 1
    foreach {low high origin end} [list $x1 $x2 [$die xMin] [$die xMax] $y1 $y2 [$die yMin] [$die yMax]] {
      # A tile side on the die's edge is no tile edge that a wire crosses,
      # so a marker at the die's edge needs no room on that side.
      set offset [expr {($low - $origin) % $tile}]
      set tile_low [expr {$low - $offset}]
      set at_low [expr {$tile_low <= $origin}]
      set at_high [expr {$tile_low + $tile >= $end}]
      if {(!$at_low && $offset < $inside) ||
          (!$at_high && $offset + ($high - $low) > $tile - $inside)} {
        set ok 0
      }
    }
    if {$ok} {
      return $scale
    }
  }
  return 0
}

set output [open $::env(HOLD_ECO_DRC) w]
set confirmed 0
set index 0
foreach marker $candidates {
  lassign $marker type sources layer x1 y1 x2 y2 text
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
  set scale [inner_scale $bx1 $by1 $bx2 $by2]
  if {$scale == 0} {
    error "hold_eco_check: no grid puts the marker inside a tile: [string trim $text]"
  }
  if {$scale == 1.0} {
    set found 1
  } else {
    set cell [expr {round($step * $scale)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $cell + 1}] $cell
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $cell + 1}] $cell
    set report [file rootname $::env(HOLD_ECO_DRC)]_marker$index.rpt
    incr index
    drt::check_drc -box [list [expr {$bx1 - $inside}] [expr {$by1 - $inside}] \
      [expr {$bx2 + $inside}] [expr {$by2 + $inside}]] -output_file $report -marker_name hold_eco_$index
    if {![file exists $report]} {
      error "hold_eco_check: the checker wrote no $report"
    }
    set found 0
    foreach again [read_markers $report] {
      lassign $again type2 sources2 layer2 ax1 ay1 ax2 ay2
      if {$type2 eq $type && $layer2 eq $layer &&
          $ax1 <= $x2 && $ax2 >= $x1 && $ay1 <= $y2 && $ay2 >= $y1} {
        set found 1
      }
    }
  }
  if {$found} {
    puts -nonewline $output $text
    incr confirmed
  } else {
    puts "hold_eco_check: false marker at a tile edge: [string map {\n " "} [string trim $text]]"
  }
}
close $output
puts "hold_eco_check: $confirmed markers on nets of the round"
