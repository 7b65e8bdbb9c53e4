# PARTITION VIEWS
# The Liberty view of a partition master at a corner, from the flow's
# SLOW_LIB_FILES or FAST_LIB_FILES.
proc view_library {master corner caller} {
  set key [string toupper $corner]_LIB_FILES
  foreach file $::env($key) {
    if {[file extension $file] ne ".lib"} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp "cell \\(\"?$master\"?\\)" $text]} {
      return [list $file $text]
    }
  }
  error "$caller: no $corner view of $master in $key"
}

# Beside each view, flow/array/abstract.tcl writes NAME_CORNER.latency with
# the number of registers and their mean, earliest and latest clock arrival
# from the partition's clk pin, in ps, without derating. The spine taps are matched to that
# mean, weighted by each partition's register count, as the flat clock
# figures take it. The view's min and max clock tree path arcs give only the
# mid-range, about 5 ps before the mean on partition runs 13.
proc view_latency {master corner caller} {
  lassign [view_latency_line $master $corner $caller] count mean
  return [list $count $mean]
}

# Earliest and latest register of the view, in ps.
proc view_latency_range {master corner caller} {
  lassign [view_latency_line $master $corner $caller] count mean earliest latest
  return [list $earliest $latest]
}

proc view_latency_line {master corner caller} {
  lassign [view_library $master $corner $caller] file
  set latency_file [file rootname $file].latency
  if {![file readable $latency_file]} {
    error "$caller: no $latency_file beside the $corner view of $master"
  }
  set handle [open $latency_file]
  set line [string trim [read $handle]]
  close $handle
  set number {[-0-9.eE+]+}
  if {![regexp "^registers (\\d+) mean_ps ($number) earliest_ps ($number) latest_ps ($number)\$" $line \
      -> count mean earliest latest] || $count == 0} {
    error "$caller: unparsed $latency_file: $line"
  }
  return [list $count $mean $earliest $latest]
}

# Clock pins below a spine tap net, found by walking its tree down through
# buffers, as instance/pin names.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# Mean arrival of those pins at the slow corner (latest) and the fast corner
# (earliest).
proc spine_arrivals {net} {
  set sums {0.0 0.0}
  set sinks [tree_sinks $net]
  foreach name $sinks {
    set pin [get_pins $name]
    lset sums 0 [expr {[lindex $sums 0] + [get_property $pin arrival_max_rise]}]
    lset sums 1 [expr {[lindex $sums 1] + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {[lindex $sums 0] / [llength $sinks]}] [expr {[lindex $sums 1] / [llength $sinks]}]]
}

# A spine tap's registers against the partitions' registers, slow and fast,
# in ps: each partition counts with its clk pin's arrival plus its mean
# register latency, weighted by its register count.
proc spine_error {net partitions} {
  set block [ord::get_db_block]
  set target {0.0 0.0}
  set registers {0 0}
  foreach name $partitions {
    set pin [get_pins $name/clk]
    set master [[[$block findInst $name] getMaster] getName]
    foreach corner {slow fast} index {0 1} property {arrival_max_rise arrival_min_rise} {
      lassign [view_latency $master $corner spine_error] count mean
      lset target $index [expr {[lindex $target $index] + $count * ([get_property $pin $property] + $mean)}]
      lset registers $index [expr {[lindex $registers $index] + $count}]
    }
  }
  lassign [spine_arrivals $net] slow fast
  return [list [expr {$slow - [lindex $target 0] / [lindex $registers 0]}] \
    [expr {$fast - [lindex $target 1] / [lindex $registers 1]}]]
}
