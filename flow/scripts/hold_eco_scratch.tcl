# HOLD ECO, SCRATCH ROUTING SESSION
# Started by hold_eco_route.tcl on a DEF of the repaired design, in a
# session of its own, so that nets can be changed here freely and nothing
# of it is saved but the routed DEF (HOLD_ECO_ROUTED). Only the nets in
# HOLD_ECO_NETS stay regular nets. Every other signal net becomes a special
# net with its wires as fixed shapes, so the router neither rips it up nor
# looks for access to its pins.
source $::env(SCRIPTS_DIR)/load.tcl

# LIBRARY AND DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(HOLD_ECO_DEF)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

# NETS TO ROUTE
set file [open $::env(HOLD_ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set to_route [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold_eco_scratch: net $name is not in $::env(HOLD_ECO_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    error "hold_eco_scratch: net $name already has wires"
  }
  dict set to_route $name $net
}

# WINDOW
# Only the surroundings of the guides are kept: a bin of 1 um is marked when
# it lies within 2 um of a guide. Cells and special shapes in no marked bin
# are removed, which lowered the router's peak from 8.0 to 7.0 GB on the
# load-store unit. Spacing rules reach well under 1 um, so nothing that a
# new wire can meet is lost.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$dbu * 1}]
set reach [expr {$dbu * 2}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin + 1}]
set rows [expr {[$die yMax] / $bin + 1}]
set marked [dict create]
set file [open $::env(HOLD_ECO_GUIDES)]
set guide_boxes 0
while {[gets $file line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x1 y1 x2 y2
  for {set i [expr {max(0, ($x1 - $reach) / $bin)}]} {$i <= min($columns - 1, ($x2 + $reach) / $bin)} {incr i} {
    for {set j [expr {max(0, ($y1 - $reach) / $bin)}]} {$j <= min($rows - 1, ($y2 + $reach) / $bin)} {incr j} {
      dict set marked $i,$j 1
    }
  }
  incr guide_boxes
}
close $file
if {$guide_boxes == 0} {
  error "hold_eco_scratch: no guides in $::env(HOLD_ECO_GUIDES)"
}

proc in_window {x1 y1 x2 y2} {
  global bin marked columns rows
  for {set i [expr {max(0, $x1 / $bin)}]} {$i <= min($columns - 1, $x2 / $bin)} {incr i} {
    for {set j [expr {max(0, $y1 / $bin)}]} {$j <= min($rows - 1, $y2 / $bin)} {incr j} {
      if {[dict exists $marked $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

set removed_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  set needed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $to_route [$net getName]]} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_boxes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbSBox_destroy $box
        incr removed_boxes
      }
    }
  }
}

# The router can leave its guides where they are crowded, and outside the
# window it would find nothing in its way. Every routing layer is therefore
# blocked outside the window, one obstruction for each run of bins in a row.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked_runs 0
for {set j 0} {$j < $rows} {incr j} {
  set first -1
  for {set i 0} {$i <= $columns} {incr i} {
    set free [expr {$i < $columns && ![dict exists $marked $i,$j]}]
    if {$free && $first < 0} {
      set first $i
    } elseif {!$free && $first >= 0} {
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
          odb::dbObstruction_create $block $layer [expr {$first * $bin}] [expr {$j * $bin}] \
            [expr {min($i * $bin, [$die xMax])}] [expr {min(($j + 1) * $bin, [$die yMax])}]
        }
      }
      set first -1
      incr blocked_runs
    }
  }
}
puts [format "hold_eco_scratch: window of %d of %d bins, %d cells and %d special shapes removed, %d runs blocked" \
  [dict size $marked] [expr {$columns * $rows}] $removed_cells $removed_boxes $blocked_runs]

# PATCHES OF HELD NETS
# The wire path iterator leaves out the router's patch rectangles, so they
# are read from the DEF text. DEF names carry escapes that the database
# names lack, so both sides are compared without backslashes.
set patches [dict create]
set file [open $::env(HOLD_ECO_DEF)]
set in_nets 0
set def_name ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  regexp {^\s*- (\S+)} $line -> def_name
  if {[string first RECT $line] < 0} {
    continue
  }
  if {![regexp {^\s*(?:NEW|\+ ROUTED) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$} \
      $line -> layer x y x1 y1 x2 y2]} {
    error "hold_eco_scratch: unparsed patch in net $def_name: $line"
  }
  dict lappend patches [string map {\\ ""} $def_name] \
    [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}
close $file
if {!$in_nets} {
  error "hold_eco_scratch: no NETS section in $::env(HOLD_ECO_DEF)"
}

# HELD NETS
# The router applies corner spacing only between regular nets, and against
# obstructions, but not against special wiring. Held nets that an earlier
# round's check named beside a rerouted net (HOLD_ECO_VISIBLE) therefore
# also get a copy of their shapes on M2 and up as obstructions. The
# obstructions are checked one rectangle at a time, so a junction of wire
# and via enclosure can bar a little more than the rule asks, and only these
# few nets get them.
set visible [dict create]
if {[info exists ::env(HOLD_ECO_VISIBLE)] && $::env(HOLD_ECO_VISIBLE) ne ""} {
  set file [open $::env(HOLD_ECO_VISIBLE)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set visible [string map {\\ ""} $name] 1
    }
  }
  close $file
}
proc obstruct {layer x1 y1 x2 y2} {
  global block obstructions
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr obstructions
  }
}
set obstructions 0

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set held_shapes 0
set held_patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
    continue
  }
  set key [string map {\\ ""} [$net getName]]
  set shown [dict exists $visible $key]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $path_iterator $wire
    while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
          if {$shown} {
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
              obstruct [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          if {$shown} {
            obstruct [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
        incr held_shapes
      }
    }
    if {[dict exists $patches $key]} {
      foreach patch [dict get $patches $key] {
        lassign $patch layer x1 y1 x2 y2
        if {![in_window $x1 $y1 $x2 $y2]} {
          continue
        }
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        if {$shown} {
          obstruct [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        incr held_patches
      }
      dict unset patches $key
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[dict size $patches] > 0} {
  error "hold_eco_scratch: patches of [dict size $patches] nets matched no held net: [lrange [dict keys $patches] 0 9]"
}
puts "hold_eco_scratch: $held nets held with $held_shapes shapes and $held_patches patches, [dict size $to_route] nets to route"
puts "hold_eco_scratch: [dict size $visible] held nets shown to the router by $obstructions obstructions"

# GUIDES
read_guides $::env(HOLD_ECO_GUIDES)

# DETAILED ROUTING
# The flow's arguments, without the repair of grid vias, because the grid is
# not taken back from this session. HOLD_ECO_PASSES bounds the passes: the
# calling session routes again what the markers name.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
lappend arguments -droute_end_iter $::env(HOLD_ECO_PASSES)
log_cmd detailed_route -output_drc $::env(HOLD_ECO_DRC) -verbose 1 {*}$arguments

set violations [detailed_route_num_drvs]
if {![string is integer -strict $violations]} {
  error "hold_eco_scratch: no violation count from the router ($violations)"
}
set unrouted {}
dict for {name net} $to_route {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "hold_eco_scratch: [llength $unrouted] nets without wires after routing: [lrange $unrouted 0 9]"
}
set outside 0
dict for {name net} $to_route {
  odb::dbWirePathItr_begin $path_iterator [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr outside
      }
    }
  }
}
if {$outside > 0} {
  error "hold_eco_scratch: $outside routed shapes lie outside the window"
}
write_def $::env(HOLD_ECO_ROUTED)
puts "hold_eco_scratch: router left $violations violations"
