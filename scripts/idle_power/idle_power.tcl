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

# IDLE CASE
# The kernel_tail case, with a wait before its end. The array is idle in that
# wait: every kernel, load and store is done, and the kernel's unread input
# has been discarded.
set idle_wait 400
file mkdir $out/cases/idle_tail
foreach file {mem_init.hex mem_check.hex mem_expect.hex} {
  file copy -force tests/cases/kernel_tail/$file $out/cases/idle_tail/$file
}
set channel [open tests/cases/kernel_tail/ctl.hex]
set lines [split [string trimright [read $channel]] \n]
close $channel
if {![string match 00000000000000000000000* [lindex $lines end]]} {
  fail "tests/cases/kernel_tail/ctl.hex does not end with END"
}
set channel [open $out/cases/idle_tail/ctl.hex w]
puts $channel "// written by scripts/idle_power/idle_power.tcl from tests/cases/kernel_tail, with a wait before END"
puts $channel [join [lrange $lines 0 end-1] \n]
puts $channel [format "04000000%08x00000000 // WAIT %d" $idle_wait $idle_wait]
puts $channel [lindex $lines end]
close $channel
set idle_test "../../$out/cases/idle_tail"

# WINDOWS
# A first run of each case finds its window, and a second writes the trace
# of that window alone. Full load is the workload's steady-state window. The
# idle window leaves 50 cycles after the last store for the taps to close.
set text [run_bench workload_find {+test=workload}]
set full_from [figure $text window_start_ns]
set full_to [figure $text window_end_ns]
set text [run_bench idle_find [list +test=$idle_test +stall=2]]
set idle_end [figure $text end_ns]
set idle_from [expr {$idle_end - ($idle_wait - 50) * $period_ns}]
set idle_to [expr {$idle_end - 50 * $period_ns}]

run_bench workload_trace [list +test=workload +trace_from_ns=$full_from +trace_to_ns=$full_to \
  +trace_file=$out/full.vcd]
run_bench idle_trace [list +test=$idle_test +stall=2 +trace_from_ns=$idle_from +trace_to_ns=$idle_to \
  +trace_file=$out/idle.vcd]
foreach window {full idle} {
  if {[catch {exec python3 scripts/idle_power/vcd_activity.py $out/$window.vcd $out/$window.act 2>@1} message]} {
    fail "trace of the $window window not read: $message"
  }
}

# TAPS
# Every partition tap runs through the full-load window and is closed
# through the idle one, or the windows are not what they claim.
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
dict for {tap count} [tap_toggles idle] {
  if {$tap in {spine_clk host_clk}} {
    continue
  }
  if {$count != 0} {
    fail "tap $tap toggles $count times in the idle window"
  }
}

# POWER BY LEVEL
# Each level is analysed on its own netlist. Every cluster instance gets its
# own trace on the one cluster netlist, and the top's figures hold its own
# cells only, since the partitions are black boxes there.
set scopes {
  array {spa_tb/dut}
  cluster {spa_tb/dut/u_cluster_0 spa_tb/dut/u_cluster_1 spa_tb/dut/u_cluster_2 spa_tb/dut/u_cluster_3}
  lsu {spa_tb/dut/u_lsu}
}
set windows [list full=$out/full.vcd=$out/full.act idle=$out/idle.vcd=$out/idle.act]
set runs {}
set inputs {}
foreach level {array cluster lsu} {
  set results build/$level/results/asap7/$level/base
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
  dict set runs $level [open |[list env {*}$environment openroad -no_splash -threads 1 -exit \
    scripts/idle_power/power.tcl >& $out/$level.power.log] w]
}
dict for {level channel} $runs {
  if {[catch {close $channel} message]} {
    if {[regexp -line {^FAIL .*$} [contents $out/$level.power.log] line]} {
      puts $line
    }
    fail "power analysis of $level stopped (see $out/$level.power.log)"
  }
}

# RATIO
# Full load and idle add the top, the four clusters and the load-store unit.
# Standard-cell power leaves out the memory macros, which are listed apart.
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
    if {![regexp {^POWER (\S+) (\S+) (\S+) cells_mw ([0-9.e+-]+) macro_mw ([0-9.e+-]+) registers ([0-9]+) matched ([0-9]+) clock_pins ([0-9]+) clock_gates ([0-9]+) untraced_gates ([0-9]+)$} \
        $line -> line_level window scope cells macro registers matched clock_pins gates untraced]} {
      fail "unparsed line in $out/$level.power: $line"
    }
    incr passes
    if {$matched < 0.9 * $registers} {
      fail "$scope: only $matched of $registers registers found in the trace"
    }
    foreach {key value} [list $level.$window.cells $cells $level.$window.macro $macro \
        total.$window.cells $cells total.$window.macro $macro] {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
    }
    puts [format "idle_power %s %s %s: cells %.3f mW, macros %.3f mW, %d of %d registers and %d clock pins from the trace, %d of %d clock gates untraced" \
      $level $window $scope $cells $macro $matched $registers $clock_pins $untraced $gates]
  }
  close $channel
  if {$passes != 2 * [llength [dict get $scopes $level]]} {
    fail "$out/$level.power holds $passes of [expr {2 * [llength [dict get $scopes $level]]}] passes"
  }
}
foreach level {array cluster lsu total} {
  set full [dict get $sums $level.full.cells]
  set idle [dict get $sums $level.idle.cells]
  if {$full <= 0.0} {
    fail "no full-load power at $level"
  }
  puts [format "idle_power %s: cells idle %.3f mW of full load %.3f mW (%.2f%%), macros idle %.3f mW of %.3f mW" \
    $level $idle $full [expr {100.0 * $idle / $full}] [dict get $sums $level.idle.macro] [dict get $sums $level.full.macro]]
}
set ratio [expr {100.0 * [dict get $sums total.idle.cells] / [dict get $sums total.full.cells]}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s idle_power: standard-cell power idle %.3f mW is %.2f%% of full load %.3f mW at TT (limit at most %.1f%%), %d-cycle full-load and %d-cycle idle windows" \
  $verdict [dict get $sums total.idle.cells] $ratio [dict get $sums total.full.cells] $limit $cycles $idle_cycles]
if {$verdict ne "PASS"} {
  exit 1
}
