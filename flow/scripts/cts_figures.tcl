source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session, so that arrivals and slews are that corner's own.
if {[llength $::env(CORNERS)] != 1} {
  error "cts_figures: name exactly one corner in CORNERS"
}
set corner $::env(CORNERS)
set odb [expr {[env_var_exists_and_non_empty CTS_FIGURES_ODB] ? $::env(CTS_FIGURES_ODB) \
  : "$::env(RESULTS_DIR)/5_1_grt.odb"}]
if {![file readable $odb]} {
  error "cts_figures: cannot read $odb"
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A database with global routing guides is read with their parasitics, as
# the flow's global-route step times it, and any other with the placement
# estimate that the tree step uses.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
proc parasitics {routed} {
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M3
    estimate_parasitics -placement
  }
}

# FUNCTIONAL CONSTRAINTS
# Scan enable is held low, and the port budgets follow the mean register
# arrival of this layout.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
parasitics $routed
source constraints/$::env(DESIGN_NICKNAME)_func.sdc
set_propagated_clock [all_clocks]
parasitics $routed
puts "cts_figures: $odb, corner $corner, [expr {$routed ? "global-route" : "placement"}] parasitics"

proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {\S+ \^ \(clock prop\)} [$path tag]]} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# SINKS
# Register clock pins without the clock gates, and the macros' clock pins.
sta::worst_slack_cmd max
set registers {}
set late {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set early [clock_arrival $pin min]
  set latest [clock_arrival $pin max]
  if {$early eq "" || $latest eq ""} {
    incr unclocked
    continue
  }
  dict set registers [get_full_name $pin] [expr {($early + $latest) / 2}]
  dict set late [get_full_name $pin] $latest
}
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] \
  -filter "name =~ *clk"]
foreach pin $macro_pins {
  set latest [clock_arrival $pin max]
  if {$latest eq ""} {
    error "cts_figures: no clock at macro pin [get_full_name $pin]"
  }
  dict set late [get_full_name $pin] $latest
}
if {![dict size $registers] || $unclocked} {
  error "cts_figures: [dict size $registers] clocked registers, $unclocked without a clock"
}
set order [lsort -real -stride 2 -index 1 $late]
puts [format "cts_figures: %s late arrival %.1f to %.1f ps over %d register and %d macro clock pins (%s latest)" \
  $corner [lindex $order 1] [lindex $order end] [dict size $registers] [llength $macro_pins] \
  [lindex $order end-1]]
set file [open $::env(REPORTS_DIR)/cts_figures_arrival_$corner.txt w]
foreach {pin arrival} $order {
  puts $file [format "%8.1f %s" $arrival $pin]
}
close $file

# PORT REGISTERS
# Registers that a port reaches or that reach a port, with the clock and the
# scan ports left out, against the mean of every register (midway between
# early and late, as the port budgets count it).
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
set ports [get_ports -quiet * -filter "direction == input"]
set data_inputs {}
foreach port $ports {
  if {[get_name $port] ni {clk} && ![string match scan_* [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "NULL"} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock"] {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $found]
}
set input_ends [lmap path_end [find_timing_paths -path_delay max -from $data_inputs \
  -group_path_count 1000000 -endpoint_path_count 1] {get_property $path_end endpoint}]
set output_starts [lmap path_end [find_timing_paths -path_delay max -to $data_outputs \
  -group_path_count 1000000 -endpoint_path_count 50 -unique_paths_to_endpoint] \
  {get_property $path_end startpoint}]
set input_registers [register_clock_pins $input_ends]
set output_registers [register_clock_pins $output_starts]
foreach kind {input output} {
  set names [set ${kind}_registers]
  set offsets {}
  foreach name $names {
    if {[dict exists $registers $name]} {
      lappend offsets [list [expr {[dict get $registers $name] - $mean}] $name]
    }
  }
  if {![llength $offsets]} {
    error "cts_figures: no $kind port registers found"
  }
  set offsets [lsort -real -index 0 $offsets]
  set values [lmap item $offsets {lindex $item 0}]
  set late_count [llength [lsearch -all -exact [lmap value $values {expr {$value > 0}}] 1]]
  puts [format "cts_figures: %s %s registers %d, offset from the mean %.1f (%s) to %.1f ps (%s), %d later than the mean" \
    $corner $kind [llength $offsets] {*}[lindex $offsets 0] {*}[lindex $offsets end] $late_count]
}
set all_offsets {}
foreach name [concat $input_registers $output_registers] {
  if {[dict exists $registers $name]} {
    lappend all_offsets [expr {abs([dict get $registers $name] - $mean)}]
  }
}
puts [format "cts_figures: %s mean register arrival %.1f ps, port register skew %.1f ps" \
  $corner $mean [tcl::mathfunc::max {*}$all_offsets]]

# CLOCK-PIN SLEW
set limit 60.0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
  }
}
puts [format "cts_figures: %s clock-pin slew worst %.1f ps (%s), %d pins over %.0f ps" \
  $corner $worst $worst_pin $over $limit]

# SLACK
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $paths {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  set worst_path [lindex [find_timing_paths -path_delay $side] 0]
  puts [format "cts_figures: %s %s worst slack %.1f ps (%s), total negative slack %.1f ps, %d failing endpoints" \
    $corner [expr {$side eq "max" ? "setup" : "hold"}] [get_property $worst_path slack] \
    [get_full_name [get_property $worst_path endpoint]] $total [llength $paths]]
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/cts_figures_hold_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/cts_figures_setup_$corner.rpt
