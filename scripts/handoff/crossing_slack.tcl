# Worst setup and hold slack of the paths between each partition and the
# rest of the top, keyed by the end that lies outside the partition: the
# endpoint of a path that leaves a partition, the startpoint of one that
# enters it. That end is the same pin whether the partition is a Liberty
# view or its own netlist, so the two timings can be set side by side.
proc crossing_slacks {partitions file} {
  set boundary {input {} output {}}
  foreach instance $partitions {
    foreach pin [get_pins [get_full_name $instance]/*] {
      set direction [get_property $pin direction]
      if {[get_full_name $pin] ne "[get_full_name $instance]/clk" && $direction in {input output}} {
        dict lappend boundary $direction $pin
      }
    }
  }
  set channel [open $file w]
  set count 0
  foreach {direction key} {output endpoint input startpoint} {
    foreach side {max min} {
      set worst {}
      foreach path [find_timing_paths -through [dict get $boundary $direction] -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set far [get_full_name [get_property $path $key]]
        set slack [get_property $path slack]
        if {![dict exists $worst $far] || $slack < [dict get $worst $far]} {
          dict set worst $far $slack
        }
      }
      dict for {far slack} $worst {
        puts $channel [format "%s %s %s %.2f" $direction $side $far $slack]
        incr count
      }
    }
  }
  close $channel
  return $count
}

# Worst setup and hold slack at each data port of the top, keyed by the
# port: the startpoint of a path from an input, the endpoint of one to an
# output. The ports are the same in the flat netlist and around the top's
# own model.
proc port_slacks {file} {
  set channel [open $file w]
  set count 0
  foreach {direction ports key} [list input [all_inputs -no_clocks] startpoint output [all_outputs] endpoint] {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst {}
      foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set port [get_full_name [get_property $path $key]]
        set slack [get_property $path slack]
        if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
          dict set worst $port $slack
        }
      }
      dict for {port slack} $worst {
        puts $channel [format "%s %s %s %.2f" $direction $side $port $slack]
        incr count
      }
    }
  }
  close $channel
  return $count
}

# The worst setup and hold path between each named end and the partitions'
# pins, stage by stage. An end is a spine register pin or a port, the start
# of a path into a partition or the end of one out of it.
proc trace_ends {partitions ends file} {
  set pins {}
  foreach instance $partitions {
    foreach pin [get_pins [get_full_name $instance]/*] {
      if {[get_full_name $pin] ne "[get_full_name $instance]/clk" && [get_property $pin direction] in {input output}} {
        lappend pins $pin
      }
    }
  }
  close [open $file w]
  foreach end $ends {
    set objects [sta::find_pin $end]
    if {$objects eq "NULL"} {
      set objects [get_ports -quiet $end]
    }
    if {[llength $objects] != 1 || $objects eq ""} {
      error "trace_ends: $end is not one pin or port"
    }
    set found 0
    foreach side {max min} {
      foreach query [list [list -from $objects -through $pins] [list -through $pins -to $objects]] {
        if {[llength [find_timing_paths {*}$query -path_delay $side]]} {
          report_checks {*}$query -path_delay $side -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 2 >> $file
          incr found
        }
      }
    }
    if {!$found} {
      error "trace_ends: no path between $end and a partition"
    }
  }
}
