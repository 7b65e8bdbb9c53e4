source $::env(SCRIPTS_DIR)/load.tcl

# One corner per session, so that no arrival mixes the two libraries.
if {[llength $::env(CORNERS)] != 1} {
  error "tap_report: load one corner (CORNERS=slow or CORNERS=fast), not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set stage [expr {[info exists ::env(TAP_STAGE)] ? $::env(TAP_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

proc rise_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    error "tap_report: no clock arrival at $pin_name"
  }
  return $arrival
}

# PARTITION TREE FROM THE VIEWS
# Each partition's Liberty view carries its own tree as the min and max
# clock tree path arcs on clk.
proc view_tree {master corner} {
  lassign [view_library $master $corner tap_report] file text
  set latency {}
  foreach bound {min max} {
    if {![regexp "timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)" \
        $text -> value]} {
      error "tap_report: no ${bound}_clock_tree_path arc in $file"
    }
    lappend latency $value
  }
  return $latency
}

source flow/array/view_latency.tcl

# PARTITION TAPS
set partitions {}
foreach name {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3 u_lsu} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "tap_report: partition $name missing"
  }
  set gate u_taps/u_tap_[string range $name 2 end]/u_icg
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
  if {[get_full_name $driver] ne "$gate/GCLK"} {
    error "tap_report: $name/clk is driven by [get_full_name $driver], not by $gate"
  }
  set arrival [rise_arrival $name/clk]
  lassign [view_tree [[$inst getMaster] getName] $corner] tree_min tree_max
  lassign [view_latency [[$inst getMaster] getName] $corner tap_report] registers latency
  lappend partitions [list $name $gate $arrival [get_property [get_pins $name/clk] slew_max_rise] \
    $tree_min $tree_max $registers $latency]
}

# SPINE TAPS
set spine_taps {}
foreach tap {host spine} {
  set inst [$block findInst u_taps/u_tap_$tap/u_buf]
  if {$inst eq "NULL"} {
    error "tap_report: spine tap u_taps/u_tap_$tap/u_buf missing"
  }
  set sinks [tree_sinks [[$inst findITerm Y] getNet]]
  if {![llength $sinks]} {
    error "tap_report: u_taps/u_tap_$tap/u_buf clocks nothing"
  }
  set arrivals [lmap sink $sinks {rise_arrival $sink}]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  lappend spine_taps [list u_taps/u_tap_$tap/u_buf [llength $sinks] [rise_arrival u_taps/u_tap_$tap/u_buf/Y] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# FIGURES
set tap_arrivals [lmap entry $partitions {lindex $entry 2}]
set spread [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]
set register_mean 0.0
set register_count 0
set earliest 1e9
set latest -1e9
foreach entry $partitions {
  lassign $entry name gate arrival slew tree_min tree_max registers latency
  set register_mean [expr {$register_mean + $registers * ($arrival + $latency)}]
  incr register_count $registers
  set earliest [expr {min($earliest, $arrival + $tree_min)}]
  set latest [expr {max($latest, $arrival + $tree_max)}]
}
set register_mean [expr {$register_mean / $register_count}]
foreach entry $spine_taps {
  lassign $entry name count output first mean last
  set earliest [expr {min($earliest, $first)}]
  set latest [expr {max($latest, $last)}]
}

# TREE ROUTING
# The routed wire of the H-tree nets by layer, from the database's wires.
# Before detailed routing there is none, and the report fails.
source [file join [file dirname [info script]] htree_layers.tcl]
set tree_layers [htree_layers $block [htree_nets $block]]

set limit 25.0
set failures {}
if {$spread > $limit} {
  lappend failures [format "partition taps spread %.1f ps" $spread]
}

# REPORT
set lines {}
lappend lines "Tap arrivals, corner $corner, database $stage.odb"
lappend lines "Propagated clock, placement parasitics with clock wires on M6, no derating, rising edge, ps."
lappend lines ""
lappend lines [format "%-14s %-28s %9s %8s %9s %9s %9s" partition tap "at clk" slew "tree min" "tree max" "reg mean"]
foreach entry $partitions {
  lassign $entry name gate arrival slew tree_min tree_max registers latency
  lappend lines [format "%-14s %-28s %9.1f %8.1f %9.1f %9.1f %9.1f" $name $gate $arrival $slew \
    $tree_min $tree_max [expr {$arrival + $latency}]]
}
lappend lines ""
lappend lines [format "partition taps: spread %.1f ps (limit %.1f)" $spread $limit]
lappend lines [format "partition registers: mean arrival %.1f ps over %d registers (tap plus each partition's mean register latency)" $register_mean $register_count]
lappend lines ""
lappend lines [format "%-28s %6s %9s %9s %9s %9s %9s" "spine tap" sinks output first mean last "mean-part"]
foreach entry $spine_taps {
  lassign $entry name count output first mean last
  set offset [expr {$mean - $register_mean}]
  lappend lines [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f %+9.1f" $name $count $output $first $mean $last $offset]
  if {abs($offset) > $limit} {
    lappend failures [format "%s mean sink arrival %+.1f ps from the partition registers" $name $offset]
  }
}
lappend lines ""
lappend lines [format "estimate from the views: insertion %.1f ps, skew %.1f ps (flat timing is the measure)" \
  $latest [expr {$latest - $earliest}]]
lappend lines {*}[htree_layer_lines $block $tree_layers]
lappend failures {*}[htree_layer_failures $tree_layers]
if {[llength $failures]} {
  lappend lines "FAIL tap arrivals at $corner: [join $failures {, }]"
} else {
  lappend lines "PASS tap arrivals at $corner"
}

set report [file join $::env(REPORTS_DIR) tap_arrivals_$corner.rpt]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
