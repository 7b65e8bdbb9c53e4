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
