read_db $::env(PARTITION_ODB)
foreach library $::env(PARTITION_LIBS) {
  read_liberty $library
}

# CONSTRAINTS
# The partition's own SDC gives its clock and port budgets, but it drives
# clk through a buffer too, and the model would count that buffer into every
# arc. The views are therefore written from a copy whose driving cell covers
# the data inputs only, because set_drive 0 on clk does not undo a driving
# cell in OpenSTA.
set file [open $::env(PARTITION_SDC)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text \
  {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  error "abstract: expected one set_driving_cell on all_inputs in $::env(PARTITION_SDC), found $count"
}
set sdc [file rootname $::env(PARTITION_LIB_OUT)].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
read_sdc $sdc
set_clock_latency -source 0 [all_clocks]

# PARASITICS AND CLOCK
# A database from the clock tree on gives propagated clock arcs.
set stage [file tail $::env(PARTITION_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 2_* $stage]} {
  puts "abstract: $stage is not placed, arcs carry no wire load"
} elseif {[string match 6_* $stage]} {
  read_spef [file rootname $::env(PARTITION_ODB)].spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}

# VIEWS
# One corner per session, because with both loaded the fast view takes the
# slow corner's clock-to-output delay and hides hold at the top.
set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$::env(PARTITION_CORNER) $::env(PARTITION_LIB_OUT)

# REGISTER LATENCY
# The mean, earliest and latest clock arrival of the registers from the clk
# pin, without derating, for the top's spine and partition taps
# (flow/array/view_latency.tcl).
if {[info exists ::env(PARTITION_LATENCY_OUT)]} {
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    error "abstract: time unit is [sta::unit_scale time] s, not ps"
  }
  unset_timing_derate
  set sum 0.0
  set count 0
  set earliest 1e30
  set latest -1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "abstract: no clock pin at [$inst getName]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e29} {
      error "abstract: no clock arrival at [$inst getName]/CLK"
    }
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  if {!$count} {
    error "abstract: no registers"
  }
  set file [open $::env(PARTITION_LATENCY_OUT) w]
  puts $file [format "registers %d mean_ps %.2f earliest_ps %.2f latest_ps %.2f" $count [expr {$sum / $count}] \
    $earliest $latest]
  close $file
}
if {[info exists ::env(PARTITION_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_LEF_OUT)
}
