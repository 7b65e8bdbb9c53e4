set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set development [expr {!$parasitics || ([info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT))}]
set reports $::env(FLAT_REPORTS)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/array_$mode.sdc"}]
set tool [expr {[info exists flat_setup_only] ? "clock_figures" : "flat_timing"}]
set problems {}
file mkdir $reports

proc fail {message} {
  global tool mode corner
  puts "$tool $mode $corner: FAIL $message"
  exit 1
}

# Runs a command with its messages kept, and fails on an error or on any
# warning among them.
proc quiet {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    fail "$what: $result"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $messages]
  if {$warnings} {
    fail "$what: $warnings warnings"
  }
  return $result
}

# INPUTS
set netlists [list $::env(FLAT_ARRAY_NETLIST) $::env(FLAT_CLUSTER_NETLIST) $::env(FLAT_LSU_NETLIST)]
set spefs [list $::env(FLAT_ARRAY_SPEF) $::env(FLAT_CLUSTER_SPEF) $::env(FLAT_LSU_SPEF)]
set libraries [concat $::env(FLAT_LIBS) $::env(FLAT_MACRO_LIBS)]
set inputs [concat $libraries $netlists $sdc]
if {$parasitics} {
  lappend inputs {*}$spefs
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {![llength $::env(FLAT_LIBS)]} {
  fail "no standard-cell Liberty named"
}

# LIBRARIES
foreach library $libraries {
  read_liberty $library
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  fail "time unit is [sta::unit_scale time] s, the constraints are in ps"
}

# NETLISTS
foreach netlist $netlists {
  quiet "read_verilog $netlist" [list read_verilog $netlist]
}
if {![quiet "link spa_array" {link_design -no_black_boxes spa_array}]} {
  fail "link of spa_array failed"
}

# PARTITION INSTANCES
set clusters [get_cells -quiet -filter "ref_name == spa_cluster" *]
set lsus [get_cells -quiet -filter "ref_name == spa_lsu" *]
if {[llength $clusters] != 4 || [llength $lsus] != 1} {
  fail "found [llength $clusters] spa_cluster and [llength $lsus] spa_lsu instances, expected 4 and 1"
}
set partitions [concat $clusters $lsus]
set partition_names [lmap instance $partitions {get_full_name $instance}]
puts "partitions: $partition_names"

# PARASITICS
# One SPEF for the top, and the cluster's SPEF once for each of its copies.
if {$parasitics} {
  lassign $spefs array_spef cluster_spef lsu_spef
  quiet "read_spef $array_spef" [list read_spef $array_spef]
  foreach instance $clusters {
    set path [get_full_name $instance]
    quiet "read_spef $path" [list read_spef -path $path $cluster_spef]
  }
  set path [get_full_name [lindex $lsus 0]]
  quiet "read_spef $path" [list read_spef -path $path $lsu_spef]

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $reports/annotation.rpt w]
  puts -nonewline $file $annotation
  close $file

  # A driver whose net has no load (a tree's dummy load cell, an unused
  # output) has no wire in the SPEF and counts apart.
  set section ""
  set counts {}
  set unloaded 0
  foreach line [split [string trimright $annotation] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        fail "report_parasitic_annotation names $name, which is not one pin"
      }
      set loaded 0
      set pins [[lindex $pin 0] connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {([$other is_leaf] && [$other is_load]) || ([$other is_top_level_port] && [get_property $other direction] eq "output")} {
          set loaded 1
        }
      }
      $pins finish
      incr unloaded [expr {!$loaded}]
    } elseif {$section ne "partially unannotated" || ![regexp {^  ?\S+$} $line]} {
      fail "report_parasitic_annotation line not understood: $line"
    }
  }
  if {[dict size $counts] != 2} {
    fail "report_parasitic_annotation not understood"
  }
  set unannotated [expr {[dict get $counts unannotated] - $unloaded}]
  set partial [dict get $counts "partially unannotated"]
  puts "annotation: $unannotated unannotated drivers with loads ($unloaded without), $partial partially unannotated"
  if {$unannotated + $partial > 0} {
    lappend problems "$unannotated unannotated and $partial partially unannotated drivers (annotation.rpt)"
  }
} else {
  puts "parasitics: none read, wires have no delay"
}
if {$development} {
  puts "development run: the figures are not sign-off figures"
}

# CONSTRAINTS
# The netlists carry the built trees, so the port budgets count from the
# mean arrival at every register of the flat design. The functional SDC
# holds scan_en low unless SCAN_EN_FREE is set, which only the flow does.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
quiet "read_sdc $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} {
  fail "expected one clock, found [llength [all_clocks]]"
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# Each macro has one typical view, so it takes 10% each way, as in the
# partitions' own constraints, which a flat read does not see.
foreach macro [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}] {
  set_timing_derate -early 0.90 -cell_delay $macro
  set_timing_derate -late 1.10 -cell_delay $macro
}

# SCAN SHIFT
# The shift SDC holds scan_en at 1, and OpenSTA passes no rising edge through
# an ICG whose SE is constant, so every gated register would go untimed. The
# constant is moved from the port to the scan flops' SE pins. The ICGs' SE
# pins then see no constant, and their gating checks are false paths because
# scan_en does not change in this mode.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {$mode eq "shift"} {
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *]
  if {![llength $scan_flops]} {
    fail "no scan flops found for the shift mode"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {[llength $gates]} {
    set_false_path -through [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  puts "shift: scan_en held at the SE pins of [llength $scan_flops] scan flops, [llength $gates] clock gates left free"
}

# LEVELS
# Each pin belongs to the port list, the spine (the top's own cells) or the
# partition instance that holds it.
proc level_of {pin} {
  global partition_names
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set instance [$pin instance]
  while {[set parent [$instance parent]] ne "NULL" && [get_full_name $parent] ne ""} {
    set instance $parent
  }
  set top [get_full_name $instance]
  return [expr {$top in $partition_names ? $top : "spine"}]
}

proc kind_of {level} {
  return [expr {$level in {port spine} ? $level : "partition"}]
}

# CLOCK ARRIVALS
# Arrival in ps of the clock's rising edge as a rise at a pin, early (min) or
# late (max), or an empty string where it does not arrive so.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {\S+ \^ \(clock prop\)} [$path tag]]} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

sta::worst_slack_cmd max
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {[clock_arrival $pin max] eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend sinks $pin
  }
}
puts "clock pins: [llength $sinks] reached by clk, [llength $unclocked] not reached"
if {[llength $unclocked]} {
  set file [open $reports/unclocked.rpt w]
  puts $file [join $unclocked \n]
  close $file
  lappend problems "[llength $unclocked] register clock pins not reached by clk (unclocked.rpt)"
}
if {[info exists flat_setup_only]} {
  return
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set count 0
if {[string trim $unconstrained] ne ""} {
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $unconstrained -> count]} {
    fail "check_setup not understood: [string range $unconstrained 0 200]"
  }
  set file [open $reports/unconstrained.rpt w]
  puts -nonewline $file $unconstrained
  close $file
  lappend problems "$count unconstrained endpoints (unconstrained.rpt)"
}
puts "unconstrained endpoints: $count"

# SLACK
set summary {}
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  dict set summary $check [list $wns $tns]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${check}_paths.rpt
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
  if {$wns < 0} {
    lappend problems [format "%s WNS %.1f ps" $check $wns]
  }
}

# PATHS BETWEEN LEVELS
# Paths that leave a partition pass its outputs, and paths that enter one
# pass its inputs (the clock aside). Each query keeps the worst path to each
# endpoint, so the two are run apart: a path that leaves a partition is then
# never hidden by a worse one from the spine into the same register. Path
# objects last only until the next search, so pins and slacks are kept.
set boundary {input {} output {}}
foreach instance $partitions {
  foreach pin [get_pins [get_full_name $instance]/*] {
    set direction [get_property $pin direction]
    if {[get_full_name $pin] ne "[get_full_name $instance]/clk" && $direction in {input output}} {
      dict lappend boundary $direction $pin
    }
  }
}
proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

set crossings $reports/crossings.rpt
close [open $crossings w]
note $crossings "Worst path to each endpoint that leaves or enters a partition, by the levels of its start and end."
foreach {side check} {max setup min hold} {
  set entries {}
  dict for {direction pins} $boundary {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set from [level_of $start]
      set to [level_of $end]
      set slack [get_property $path slack]
      set key [list $from $to [get_full_name $end]]
      if {![dict exists $entries $key] || $slack < [dict get $entries $key]} {
        dict set entries $key $slack
      }
      set kind "[kind_of $from] to [kind_of $to]"
      if {$kind eq "partition to partition" && $from eq $to} {
        set kind "partition to itself"
      }
      if {![info exists worst($check,$kind)] || $slack < [lindex $worst($check,$kind) 0]} {
        set worst($check,$kind) [list $slack $start $end]
      }
    }
  }
  set slacks {}
  dict for {key slack} $entries {
    dict lappend slacks [lrange $key 0 1] $slack
  }
  note $crossings "\n$check: [dict size $entries] endpoints"
  note $crossings [format "%-14s %-14s %9s %12s %12s" from to endpoints "worst ps" "TNS ps"]
  foreach key [lsort [dict keys $slacks]] {
    set values [dict get $slacks $key]
    set tns [tcl::mathop::+ 0.0 {*}[lmap slack $values {expr {min($slack, 0.0)}}]]
    note $crossings [format "%-14s %-14s %9d %12.1f %12.1f" {*}$key [llength $values] \
      [tcl::mathfunc::min {*}$values] $tns]
  }
}

foreach kind {"partition to spine" "spine to partition" "partition to partition" "port to partition" "partition to port" "partition to itself"} {
  foreach {check side} {setup max hold min} {
    if {![info exists worst($check,$kind)]} {
      puts "$check $kind: no paths"
      continue
    }
    lassign $worst($check,$kind) slack start end
    puts [format "%s %s: worst %.1f ps, %s to %s" $check $kind $slack [get_full_name $start] [get_full_name $end]]
    note $crossings "\nWorst $check path, $kind"
    report_checks -from $start -to $end -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $crossings
  }
}

# VERDICT
set figures [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
  {*}[dict get $summary setup] {*}[dict get $summary hold]]
if {[llength $problems]} {
  fail "$figures; [join $problems {; }]"
}
if {$development} {
  puts "$tool $mode $corner: NO VERDICT $figures, development run: not a sign-off figure"
  exit 0
}
puts "$tool $mode $corner: PASS $figures"
