set corner $::env(PARTITION_CORNER)
set output $::env(PARTITION_LIB_OUT)
set scratch [file rootname $output]

read_db $::env(PARTITION_ODB)
foreach library $::env(PARTITION_LIBS) {
  read_liberty $library
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "timing_view: units are [sta::unit_scale time] s and [sta::unit_scale capacitance] F, not ps and fF"
}

# CONSTRAINTS
# The level's SDC without its driving cell. write_timing_model counts a
# driving cell into the arcs of the pin it drives, and the slews at the pins
# are swept below instead.
set file [open $::env(PARTITION_SDC)]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
  error "timing_view: expected one set_driving_cell in $::env(PARTITION_SDC)"
}
set file [open $scratch.sdc w]
puts -nonewline $file $text
close $file
read_sdc $scratch.sdc
set_clock_latency -source 0 [all_clocks]

# PARASITICS AND CLOCK
set spef [file rootname $::env(PARTITION_ODB)].spef
if {![file readable $spef]} {
  error "timing_view: no extracted parasitics $spef beside the database"
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] != 1} {
  error "timing_view: expected one clock, found [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_ports [get_ports [get_full_name [get_property $clock sources]]]
set clock_name [get_full_name $clock_ports]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# AXES
# Slews in ps of the constrained data pin and of the clock pin, and loads
# in fF at an output. They span the kit's own tables.
set data_slews {5 10 20 40 80 160 320}
set clock_slews {5 20 40 80}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# MODEL
# write_timing_model gives the cell, its pins and their capacitance, and the
# clock tree arcs of the clk pin. Its input constraints and clock-to-output
# arcs are nominal and taken at one slew, so both are replaced below.
set_input_transition [lindex $clock_slews 1] $clock_ports
set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$corner $scratch.model.lib
set file [open $scratch.model.lib]
set model [split [read $file] \n]
close $file
foreach line $model {
  if {[regexp {timing_type : (\S+);} $line -> type]
      && $type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
    error "timing_view: write_timing_model wrote a $type arc, for which there is no sweep"
  }
}

# INPUT CONSTRAINTS
# Each data input is launched at the clock edge with no delay, so that the
# worst setup slack from it is the period less its setup constraint, and
# the worst hold slack its negated hold constraint. The SDC's derates stay
# on: the top does not derate a check arc, so the partition's own OCV must
# be in it.
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_input_delay 0 -clock $clock $inputs

# Most inputs end at registers of their own. Those are timed together, one
# query an edge and side, because the worst path to such an endpoint can
# only start at its one input. An input that shares an endpoint with
# another is timed alone.
set starts {}
foreach port $inputs {
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict lappend starts [get_full_name [get_property $path endpoint]] [get_full_name $port]
  }
}
set shared {}
dict for {endpoint names} $starts {
  if {[llength $names] > 1} {
    lappend shared {*}$names
  }
}
set alone {}
set together {}
foreach port $inputs {
  if {[get_full_name $port] in $shared} {
    lappend alone $port
  } else {
    lappend together $port
  }
}
puts "timing_view: [llength $together] inputs timed together, [llength $alone] alone"

proc worst_from {ports edge side} {
  global clock period
  set worst {}
  foreach path [find_timing_paths -${edge}_from $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path startpoint]]
    if {[get_full_name [get_property $path endpoint_clock]] ne [get_full_name $clock]} {
      error "timing_view: $name reaches [get_full_name [get_property $path endpoint]] on another clock"
    }
    set value [expr {$side eq "max" ? $period - [get_property $path slack] : -[get_property $path slack]}]
    if {![dict exists $worst $name] || $value > [dict get $worst $name]} {
      dict set worst $name $value
    }
  }
  return $worst
}

set constraints {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst [worst_from $together $edge $side]
        foreach port $alone {
          set worst [dict merge $worst [worst_from $port $edge $side]]
        }
        dict for {name value} $worst {
          dict lappend constraints [list $name $side $edge] $value
        }
      }
    }
  }
}
set points [expr {[llength $clock_slews] * [llength $data_slews]}]
dict for {key values} $constraints {
  if {[llength $values] != $points} {
    error "timing_view: [lindex $key 0] has a [lindex $key 1] path at [llength $values] of $points slews"
  }
}

# CLOCK TO OUTPUT
# Each output is loaded with every load of the axis, and its early and late
# arrival from the clock edge read at the pin, so that the partition's own
# wire to the pin is in the arc. The top derates a delay arc by its own 5%,
# so each arrival is divided by that derate, and the top then reads the
# partition's own arrival, its macros' 10% included. OpenSTA drops the
# parasitics of a port's net when its load changes, so the SPEF is read
# again after each load.
set top_derate {min 0.95 max 1.05}
set arcs {}
foreach load $loads {
  set_load $load $outputs
  read_spef $spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    sta::find_requireds
    foreach port $outputs {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        foreach side {max min} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          if {$path eq "NULL"} {
            continue
          }
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> launch] || $launch ne [get_full_name $clock]} {
            error "timing_view: $name is reached from [$path tag], not from the rising edge of [get_full_name $clock]"
          }
          dict set arcs [list $name $side $edge delay] $clock_slew $load \
            [expr {[$path arrival] * 1e12 / [dict get $top_derate $side]}]
          dict set arcs [list $name $side $edge slew] $clock_slew $load [expr {[$vertex slew $edge $side] * 1e12}]
        }
      }
    }
  }
}

# The tables run by clock slew and then by load.
dict for {key points} $arcs {
  set values {}
  foreach clock_slew $clock_slews {
    foreach load $loads {
      if {![dict exists $points $clock_slew $load]} {
        error "timing_view: [lindex $key 0] has no [lindex $key 1] arrival at $clock_slew ps and $load fF"
      }
      lappend values [dict get $points $clock_slew $load]
    }
  }
  dict set arcs $key $values
}

# The earliest and latest path to an output differ by more than the
# derates, because the kit's pins have a smaller capacitance for early
# delays and some outputs are reached from several registers. Each
# output therefore gets two clock-to-output arcs, the latest path's and
# the earliest path's. A condition on clk that the timer cannot hold
# constant keeps both, and the timer takes the later one for setup and the
# earlier one for hold.
set spread 0.0
set widest ""
dict for {key values} $arcs {
  lassign $key name side edge kind
  if {$side eq "max" && $kind eq "delay"} {
    foreach late $values early [dict get $arcs [list $name min $edge delay]] {
      if {$late - $early > $spread} {
        set spread [expr {$late - $early}]
        set widest $name
      }
    }
  }
}
puts [format "timing_view: earliest and latest clock-to-output arcs differ by up to %.2f ps (%s)" $spread $widest]

# PIN CAPACITANCE
# The kit's pins have a smaller capacitance for early delays, and the model
# would give only the larger one. Each input therefore gets the range of
# its net's capacitance, the wire inside the partition included.
set scene [sta::cmd_scene]
set ranges {}
foreach port [concat $clock_ports $inputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "timing_view: no net named after the input $name"
  }
  dict set ranges $name [list [expr {[$net capacitance $scene min] * 1e15}] [expr {[$net capacitance $scene max] * 1e15}]]
}

# LIBERTY
# The model's header, types, cell and pins are kept, and the timing groups
# of its data pins are replaced by tables over the axes. An output's own
# capacitance is set to zero, because its tables hold the wire inside the
# partition already, and an input's is given as a range.
proc axis {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

proc table {indent group template values rows} {
  set columns [expr {[llength $values] / $rows}]
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    set slice [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
    lappend lines "\"[join [lmap value $slice {format %.5f $value}] {, }]\""
  }
  return [list "$indent$group\($template\) \{" "$indent  values\([join $lines ", \\\n$indent    "]\);" "$indent\}"]
}

proc data_timing {name} {
  global constraints arcs clock_name clock_slews
  set indent "      "
  set lines {}
  foreach {side type} {min hold_rising max setup_rising} {
    if {![dict exists $constraints [list $name $side rise]]} {
      continue
    }
    lappend lines "${indent}timing() \{" "$indent  related_pin : \"$clock_name\";" "$indent  timing_type : $type;"
    foreach edge {rise fall} {
      lappend lines {*}[table "$indent  " ${edge}_constraint view_constraint \
        [dict get $constraints [list $name $side $edge]] [llength $clock_slews]]
    }
    lappend lines "$indent\}"
  }
  if {[dict exists $arcs [list $name max rise delay]]} {
    foreach {side level} {max 1 min 0} {
      lappend lines "${indent}timing() \{" "$indent  related_pin : \"$clock_name\";" "$indent  timing_type : rising_edge;" \
        "$indent  when : \"[expr {$level ? "" : "!"}]$clock_name\";" "$indent  sdf_cond : \"$clock_name == 1'b$level\";"
      foreach edge {rise fall} {
        lappend lines {*}[table "$indent  " cell_$edge view_delay [dict get $arcs [list $name $side $edge delay]] [llength $clock_slews]]
        lappend lines {*}[table "$indent  " ${edge}_transition view_delay [dict get $arcs [list $name $side $edge slew]] [llength $clock_slews]]
      }
      lappend lines "$indent\}"
    }
  }
  return $lines
}

set templates [list \
  "  lu_table_template(view_constraint) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1([axis $clock_slews]);" \
  "    index_2([axis $data_slews]);" \
  "  \}" \
  "  lu_table_template(view_delay) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1([axis $clock_slews]);" \
  "    index_2([axis $loads]);" \
  "  \}"]

set text {}
set depth 0
set skip_to -1
set pin ""
set pin_depth -1
set written {}
foreach line $model {
  set opens [regexp -all {\{} $line]
  set closes [regexp -all {\}} $line]
  set before $depth
  set depth [expr {$depth + $opens - $closes}]
  if {$skip_to >= 0} {
    if {$depth <= $skip_to} {
      set skip_to -1
    }
    continue
  }
  if {$before == 1 && [regexp {^\s*lu_table_template\(} $line]} {
    set skip_to 1
    continue
  }
  if {$before == 1 && [regexp {^\s*(type|cell) \(} $line] && ![llength $written]} {
    lappend text {*}$templates
    lappend written templates
  }
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
    set pin_depth $before
  } elseif {$pin ne "" && $pin ne $clock_name && [regexp {^\s*timing\(\) \{$} $line]} {
    set skip_to $before
    continue
  } elseif {$pin ne "" && [regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $arcs [list $pin max rise delay]]} {
    set line "${indent}capacitance : 0.0000;"
  } elseif {$pin ne "" && [regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $ranges $pin]} {
    lassign [dict get $ranges $pin] low high
    foreach attribute {capacitance rise_capacitance fall_capacitance} {
      lappend text [format "%s%s : %.4f;" $indent $attribute $high]
    }
    foreach attribute {rise_capacitance_range fall_capacitance_range} {
      lappend text [format "%s%s (%.4f, %.4f);" $indent $attribute $low $high]
    }
    continue
  } elseif {$pin ne "" && $depth == $pin_depth} {
    if {$pin ne $clock_name} {
      lappend text {*}[data_timing $pin]
      lappend written $pin
    }
    set pin ""
  }
  lappend text $line
}
if {$depth != 0 || $skip_to >= 0} {
  error "timing_view: unbalanced groups in $scratch.model.lib"
}

# Every input with a constraint and every output with an arc must have
# found its pin in the model.
foreach key [concat [dict keys $constraints] [dict keys $arcs]] {
  if {[lindex $key 0] ni $written} {
    error "timing_view: no pin [lindex $key 0] in the model written by write_timing_model"
  }
}
set file [open $output w]
puts -nonewline $file [join $text \n]
close $file
set constrained [lsort -unique [lmap key [dict keys $constraints] {lindex $key 0}]]
set driven [lsort -unique [lmap key [dict keys $arcs] {lindex $key 0}]]
puts "timing_view: [llength $constrained] inputs with constraints and [llength $driven] outputs with arcs written to $output"

if {[info exists ::env(PARTITION_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_LEF_OUT)
}
