#!/usr/bin/env tclsh
# Usage: reset_xcheck.tcl WORK [FILE...]
# Each FILE stands in for the RTL file of the same name, to try a changed copy.

package require json

lassign $argv work
set replacements [lrange $argv 1 end]
if {$work eq ""} {
  puts "Usage: reset_xcheck.tcl WORK \[FILE...\]"
  exit 2
}
file mkdir $work

# SOURCES
set file [open design.json]
set design [json::json2dict [read $file]]
close $file
set sources {}
set used {}
foreach path [dict get $design files] {
  foreach replacement $replacements {
    if {[file tail $replacement] eq [file tail $path]} {
      set path $replacement
      lappend used $replacement
    }
  }
  lappend sources $path
}
foreach replacement $replacements {
  if {$replacement ni $used} {
    puts "reset_xcheck: FAIL $replacement replaces no RTL file"
    exit 1
  }
  puts "reset_xcheck: using $replacement"
}
lappend sources {*}[glob sim/models/*.v] tests/scan/icg_cells.v tests/reset/cells.v

# SIMULATION
exec iverilog -g2012 -o $work/reset_xcheck.vvp -s reset_xcheck_tb \
  tests/reset/reset_xcheck_tb.v {*}$sources >@ stdout 2>@ stderr
set status [catch {exec vvp -n $work/reset_xcheck.vvp 2>@1} output]
set file [open $work/reset_xcheck.log w]
puts $file $output
close $file

# VERDICT
set failures 0
set passed 0
set shown 0
foreach line [split $output \n] {
  if {[string match "RESET XCHECK FAIL*" $line]} {
    incr failures
    if {$shown < 10} {
      puts $line
      incr shown
    }
  } elseif {$line eq "RESET XCHECK PASS"} {
    set passed 1
  } elseif {[string match "RESET XCHECK cycles *" $line]} {
    puts $line
  }
}
if {$shown < $failures} {
  puts "... [expr {$failures - $shown}] more failure lines in $work/reset_xcheck.log"
}
if {$status || !$passed || $failures} {
  puts "reset_xcheck: FAIL"
  exit 1
}
puts "reset_xcheck: PASS"
