#!/usr/bin/env tclsh
# Usage: scan_shift.tcl TOP REPORT WORK NETLIST...

lassign $argv top report work
set netlists [lrange $argv 3 end]
if {[llength $netlists] == 0} {
  puts "Usage: scan_shift.tcl TOP REPORT WORK NETLIST..."
  exit 2
}
set failures {}
file mkdir $work

# CHAIN REPORT
set lengths {}
set balance ""
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^chain ([0-9]+) \S+ \S+ length ([0-9]+)} $line -> index length]} {
    dict set lengths $index $length
  } elseif {[regexp {^balance (\S+) spread (\S+)} $line -> verdict spread]} {
    set balance "$verdict $spread"
  }
}
close $file
set chains [dict size $lengths]
if {$chains == 0} {
  puts "scan_shift: no chains in $report"
  exit 1
}
for {set index 0} {$index < $chains} {incr index} {
  if {![dict exists $lengths $index]} {
    lappend failures "chain $index missing from the report"
  }
}
if {$balance eq ""} {
  lappend failures "no balance line in the report"
} elseif {![string match "ok *" $balance]} {
  lappend failures "chain lengths unbalanced ($balance, limit 10%)"
}

# INVERTERS AT THE CHAIN ENDS
# Counted on the database that the top netlist was written from, in a file
# beside it (tests/scan/chain_inverters.tcl).
set inverters_path [file rootname [lindex $netlists 0]].inverters
if {![file exists $inverters_path]} {
  puts "scan_shift: no inverter counts in $inverters_path"
  exit 1
}
set inverters {}
set file [open $inverters_path]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^chain ([0-9]+) inverters ([0-9]+)$} $line -> index count]} {
    puts "scan_shift: unreadable line in $inverters_path: $line"
    exit 1
  }
  dict set inverters $index $count
}
close $file
for {set index 0} {$index < $chains} {incr index} {
  if {![dict exists $inverters $index]} {
    lappend failures "chain $index missing from $inverters_path"
    dict set inverters $index 0
  }
}

# FLOPS IN THE NETLISTS
# Every scan flop under the top must sit on a chain, so the chain lengths add
# up to the flops found by walking the netlist hierarchy.
set own {}
set children {}
foreach path $netlists {
  set file [open $path]
  set module ""
  foreach line [split [read $file] \n] {
    if {[regexp {^module\s+(\S+)} $line -> module]} {
      dict set own $module 0
      dict set children $module {}
    } elseif {[regexp {^\s+(SDFH\S+)\s} $line]} {
      dict incr own $module
    } elseif {[regexp {^\s+(\S+)\s+\S+\s+\($} $line -> cell] || [regexp {^\s+(\S+)\s+\S+\s+\(\.} $line -> cell]} {
      dict lappend children $module $cell
    }
  }
  close $file
}
proc flops_under {module} {
  global own children
  set total [dict get $own $module]
  foreach cell [dict get $children $module] {
    if {[dict exists $own $cell]} {
      incr total [flops_under $cell]
    }
  }
  return $total
}
if {![dict exists $own $top]} {
  puts "scan_shift: $top is not defined in $netlists"
  exit 1
}
set netlist_flops [flops_under $top]
set chained [tcl::mathop::+ {*}[dict values $lengths]]
if {$chained != $netlist_flops} {
  lappend failures "chains hold $chained flops, the netlist has $netlist_flops"
}

# CELL MODELS
# Cell functions come from the kit's slow-corner Liberty. The clock gates
# are modelled in tests/scan/icg_cells.v because the reader leaves them out.
set libs {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      puts "scan_shift: expected one $family $flavour SS library, found [llength $found]"
      exit 1
    }
    lappend libs [lindex $found 0]
  }
}
set cells $work/asap7_cells.v
if {![file exists $cells]} {
  exec yosys -q -p "read_liberty -ignore_miss_func [join $libs] ; write_verilog -noattr $cells.tmp" >@ stdout 2>@ stderr
  file rename -force $cells.tmp $cells
}

# SIMULATION
set file [open $work/lengths.txt w]
for {set index 0} {$index < $chains} {incr index} {
  puts $file "[dict get $lengths $index] [dict get $inverters $index]"
}
close $file
set sources [concat tests/scan/scan_shift_tb.v tests/scan/icg_cells.v $cells [glob sim/models/*.v] $netlists]
exec iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb -DDUT=$top \
  -Pscan_shift_tb.CHAINS=$chains {*}$sources >@ stdout 2>@ stderr
set status [catch {exec vvp -n $work/scan_shift.vvp +lengths=$work/lengths.txt 2>@1} output]
set file [open $work/scan_shift.log w]
puts $file $output
close $file

# VERDICT
set seen 0
set passed 0
foreach line [split $output \n] {
  if {[string match "SCAN chain *" $line]} {
    puts $line
    incr seen
  } elseif {[string match "SCAN PASS *" $line]} {
    set passed 1
  } elseif {[string match "SCAN FAIL*" $line]} {
    lappend failures [string trim [string range $line 9 end]]
  }
}
if {$status} {
  lappend failures "vvp exited with an error"
}
if {$seen != $chains} {
  lappend failures "$seen chain results for $chains chains"
}
if {!$passed} {
  lappend failures "no SCAN PASS from the testbench"
}
puts "scan_shift: $top, $chains chains, $chained flops, balance $balance"
if {[llength $failures]} {
  foreach failure $failures {
    puts "scan_shift: FAIL $failure"
  }
  exit 1
}
puts "scan_shift: PASS"
