set out [lindex $argv 0]
set bench [lindex $argv 1]
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "6_final"}]
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 15.0}]
set period_ns 1.25

proc fail {text} {
  puts "FAIL idle_power: $text"
  exit 1
}

proc contents {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc run_bench {name arguments} {
  global bench out
  set log $out/$name.log
  if {[catch {exec $bench {*}$arguments > $log 2>@1} message]} {
    fail "bench run $name stopped: $message (see $log)"
  }
  set text [contents $log]
  if {![regexp -line {^BENCH PASS$} $text]} {
    fail "bench run $name did not pass (see $log)"
  }
  return $text
}

proc figure {text name} {
  if {![regexp -line "^(?:FIGURE|TRACE) $name (\[0-9.\]+)\$" $text -> value]} {
    fail "no $name in the bench output"
  }
  return $value
}

# PARKED CASES
# Each case gets a wait before its END, in which the array is parked: every
# kernel, load and store is done. The workload gives the main figure. The
# kernel_tail case ends a kernel with input left unread in every cluster
# (design review R2-5), which must be discarded so that the taps close.
# POWER_TAIL_CASE names another case folder for that second figure.
set park_wait 400
proc parked_case {name source} {
  global out park_wait
  file mkdir $out/cases/$name
  foreach file {ctl.hex mem_init.hex mem_check.hex mem_expect.hex} {
    if {![file readable $source/$file]} {
      fail "no $source/$file"
    }
  }
  foreach file {mem_init.hex mem_check.hex mem_expect.hex} {
    file copy -force $source/$file $out/cases/$name/$file
  }
  set channel [open $source/ctl.hex]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  if {![string match 00000000000000000000000* [lindex $lines end]]} {
    fail "$source/ctl.hex does not end with END"
  }
  set channel [open $out/cases/$name/ctl.hex w]
  puts $channel "// written by scripts/idle_power/idle_power.tcl from $source, with a wait before END"
  puts $channel [join [lrange $lines 0 end-1] \n]
  puts $channel [format "04000000%08x00000000 // WAIT %d" $park_wait $park_wait]
  puts $channel [lindex $lines end]
  close $channel
  return "../../$out/cases/$name"
}
set tail_source [expr {[info exists ::env(POWER_TAIL_CASE)] ? $::env(POWER_TAIL_CASE) : "tests/cases/kernel_tail"}]
set workload_test [parked_case workload_parked tests/cases/workload]
set tail_test [parked_case tail_parked $tail_source]

# WINDOWS
# A first run of each case finds its windows, and a second writes the trace
# of each window of that same run. Full load is the workload's steady-state
# window, and its idle window lies in the wait after the workload, 50 cycles
# after the last store ends, so that the taps have closed. The workload runs
# unstalled as in the bench, and kernel_tail with its own stall level.
proc park_window {text} {
  global park_wait period_ns
  set end [figure $text end_ns]
  return [list [expr {$end - ($park_wait - 50) * $period_ns}] [expr {$end - 50 * $period_ns}]]
}
set workload_arguments [list +test=$workload_test +stall=0]
set tail_arguments [list +test=$tail_test +stall=2]

set text [run_bench workload_find $workload_arguments]
set full_from [figure $text window_start_ns]
set full_to [figure $text window_end_ns]
lassign [park_window $text] idle_from idle_to
set text [run_bench tail_find $tail_arguments]
lassign [park_window $text] tail_from tail_to

set text [run_bench workload_trace [concat $workload_arguments \
  +trace=$full_from:$full_to:$out/full.vcd +trace=$idle_from:$idle_to:$out/idle.vcd]]
if {[figure $text window_start_ns] != $full_from || [figure $text window_end_ns] != $full_to} {
  fail "the workload's trace run has another window than its first run"
}
run_bench tail_trace [concat $tail_arguments +trace=$tail_from:$tail_to:$out/tail.vcd]
foreach window {full idle tail} {
  if {[catch {exec python3 scripts/idle_power/vcd_activity.py $out/$window.vcd $out/$window.act 2>@1} message]} {
    fail "trace of the $window window not read: $message"
  }
}

# TAPS
# Every partition tap runs through the full-load window and is closed
# through both parked windows, or the windows are not what they claim.
proc tap_toggles {window} {
  global out
  set toggles {}
  set channel [open $out/$window.act]
  while {[gets $channel line] >= 0} {
    if {[regexp {^spa_tb\.dut\.u_taps\.(cluster_clk\[[0-3]\]|lsu_clk|spine_clk|host_clk) ([0-9]+) } $line -> tap count]} {
      dict set toggles $tap $count
    }
  }
  close $channel
  if {[dict size $toggles] != 7} {
    fail "the $window trace holds [dict size $toggles] of the 7 tap clocks"
  }
  return $toggles
}
set cycles [expr {round(($full_to - $full_from) / $period_ns)}]
dict for {tap count} [tap_toggles full] {
  if {$count < 2 * $cycles - 2} {
    fail "tap $tap toggles $count times in the $cycles-cycle full-load window"
  }
}
set idle_cycles [expr {round(($idle_to - $idle_from) / $period_ns)}]
foreach {window about} [list idle "after tests/cases/workload" tail "after $tail_source"] {
  set open {}
  dict for {tap count} [tap_toggles $window] {
    if {$tap ni {spine_clk host_clk} && $count != 0} {
      lappend open "$tap ($count toggles)"
    }
  }
  if {[llength $open]} {
    fail "partition taps open while parked $about: [join $open {, }]"
  }
  puts "idle_power taps: all five partition taps closed through the $idle_cycles-cycle window parked $about"
}

# POWER BY LEVEL
# Each level is analysed on its own netlist. Every cluster instance gets its
# own trace on the one cluster netlist, and the top's figures hold its own
# cells only, since the partitions are black boxes there. POWER_RESULTS_<level>
# names another results folder, and POWER_SESSIONS limits the sessions that
# run at once.
set scopes {
  array {spa_tb/dut}
  cluster {spa_tb/dut/u_cluster_0 spa_tb/dut/u_cluster_1 spa_tb/dut/u_cluster_2 spa_tb/dut/u_cluster_3}
  lsu {spa_tb/dut/u_lsu}
}
set window_names {full idle tail}
set windows [lmap window $window_names {string cat $window = $out/$window.vcd = $out/$window.act}]
set sessions [expr {[info exists ::env(POWER_SESSIONS)] ? $::env(POWER_SESSIONS) : 3}]

proc finish_session {level channel} {
  global out
  if {[catch {close $channel} message]} {
    if {[regexp -line {^FAIL .*$} [contents $out/$level.power.log] line]} {
      puts $line
    }
    fail "power analysis of $level stopped (see $out/$level.power.log)"
  }
}

set runs {}
set inputs {}
foreach level {cluster lsu array} {
  set results [expr {[info exists ::env(POWER_RESULTS_$level)] ? $::env(POWER_RESULTS_$level) : "build/$level/results/asap7/$level/base"}]
  set input [expr {[info exists ::env(POWER_INPUT_$level)] ? $::env(POWER_INPUT_$level) : "$results/$stage.odb"}]
  set spef ""
  if {$stage eq "6_final" && ![info exists ::env(POWER_INPUT_$level)]} {
    set spef $results/6_final.spef
  }
  set environment [list POWER_LEVEL=$level POWER_INPUT=$input POWER_SPEF=$spef \
    POWER_SDC=constraints/${level}_func.sdc POWER_SCOPES=[dict get $scopes $level] POWER_WINDOWS=$windows \
    POWER_REPORT=$out/$level.power POWER_TOP=spa_$level POWER_LEFS= PLATFORM_DIR=$::env(PLATFORM_DIR)]
  file delete $out/$level.power
  dict set inputs $level $input
  if {[dict size $runs] >= $sessions} {
    set first [lindex [dict keys $runs] 0]
    finish_session $first [dict get $runs $first]
    dict unset runs $first
  }
  dict set runs $level [open |[list env {*}$environment openroad -no_splash -threads 1 -exit \
    scripts/idle_power/power.tcl >& $out/$level.power.log] w]
}
dict for {level channel} $runs {
  finish_session $level $channel
}

# RATIO
# Full load and each parked window add the top, the four clusters and the
# load-store unit. Standard-cell power leaves out the memory macros, which
# are listed apart.
set sums {}
foreach level {array cluster lsu} {
  if {![file readable $out/$level.power]} {
    fail "no power report for $level"
  }
  set channel [open $out/$level.power]
  set passes 0
  while {[gets $channel line] >= 0} {
    if {[string match "PARASITICS *" $line]} {
      puts "idle_power $level: [lrange $line 2 end], [dict get $inputs $level]"
      continue
    }
    if {![regexp {^POWER (\S+) (\S+) (\S+) cells_mw ([0-9.e+-]+) macro_mw ([0-9.e+-]+) registers ([0-9]+) matched ([0-9]+) clock_pins ([0-9]+) clock_gates ([0-9]+) untraced_gates ([0-9]+) annotated_pins ([0-9]+) pins ([0-9]+)$} \
        $line -> line_level window scope cells macro registers matched clock_pins gates untraced annotated pins]} {
      fail "unparsed line in $out/$level.power: $line"
    }
    if {$window ni $window_names} {
      fail "unknown window $window in $out/$level.power"
    }
    incr passes
    if {$matched < 0.9 * $registers} {
      fail "$scope: only $matched of $registers registers found in the trace"
    }
    foreach {key value} [list $level.$window.cells $cells $level.$window.macro $macro \
        total.$window.cells $cells total.$window.macro $macro \
        total.$window.annotated $annotated total.$window.pins $pins] {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
    }
    puts [format "idle_power %s %s %s: cells %.3f mW, macros %.3f mW, %d of %d registers and %d clock pins from the trace, %d of %d clock gates untraced, %d of %d pins annotated" \
      $level $window $scope $cells $macro $matched $registers $clock_pins $untraced $gates $annotated $pins]
  }
  close $channel
  set expected [expr {[llength $window_names] * [llength [dict get $scopes $level]]}]
  if {$passes != $expected} {
    fail "$out/$level.power holds $passes of $expected passes"
  }
}
foreach level {array cluster lsu total} {
  set full [dict get $sums $level.full.cells]
  if {$full <= 0.0} {
    fail "no full-load power at $level"
  }
  foreach window {idle tail} {
    set parked [dict get $sums $level.$window.cells]
    puts [format "idle_power %s %s: cells %.3f mW of full load %.3f mW (%.2f%%), macros %.3f mW of %.3f mW" \
      $level $window $parked $full [expr {100.0 * $parked / $full}] [dict get $sums $level.$window.macro] \
      [dict get $sums $level.full.macro]]
  }
}
foreach window $window_names {
  puts [format "idle_power annotation %s: %.0f of %.0f pins (%.1f%%) annotated from the trace, the rest propagated" \
    $window [dict get $sums total.$window.annotated] [dict get $sums total.$window.pins] \
    [expr {100.0 * [dict get $sums total.$window.annotated] / [dict get $sums total.$window.pins]}]]
}

set full [dict get $sums total.full.cells]
set idle [dict get $sums total.idle.cells]
set tail [dict get $sums total.tail.cells]
set ratio [expr {100.0 * $idle / $full}]
set tail_ratio [expr {100.0 * $tail / $full}]
set verdict [expr {$ratio <= $limit && $tail_ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s idle_power: standard-cell power idle %.3f mW is %.2f%% of full load %.3f mW at TT, and %.3f mW (%.2f%%) parked after a kernel that leaves input unread (limit at most %.1f%% for each), %d-cycle full-load and %d-cycle parked windows" \
  $verdict $idle $ratio $full $tail $tail_ratio $limit $cycles $idle_cycles]
if {$verdict ne "PASS"} {
  exit 1
}
