read_db $::env(PARTITION_ODB)
set block [ord::get_db_block]

# Scan loads of a net, through buffers and hold cells: SI pins of scan flops
# and scan_out ports.
proc chain_loads {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend ports $index
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  list $pins $ports
}

# CHAINS
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}
if {![llength $indices]} {
  error "partition_chains: [$block getName] has no scan_in ports"
}

set lines {}
set visited {}
foreach index [lsort -integer $indices] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while 1 {
    lassign [chain_loads $net] pins ports
    if {[llength $pins] + [llength $ports] != 1} {
      error "partition_chains: chain $index forks or stops after $length flops ([llength $pins] SI pins, ports $ports)"
    }
    if {[llength $ports]} {
      break
    }
    set flop [[lindex $pins 0] getInst]
    if {[dict exists $visited [$flop getName]]} {
      error "partition_chains: [$flop getName] is on chain $index and chain [dict get $visited [$flop getName]]"
    }
    dict set visited [$flop getName] $index
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "partition_chains: chain $index stops at [$flop getName], whose QN is open"
    }
  }
  if {[lindex $ports 0] != $index} {
    error "partition_chains: scan_in\[$index\] ends at scan_out\[[lindex $ports 0]\]"
  }
  lappend lines "chain $index scan_in\[$index\] scan_out\[$index\] length $length"
}

# Every scan flop of the partition must lie on one of the chains.
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops != [dict size $visited]} {
  error "partition_chains: [dict size $visited] of $flops scan flops lie on the chains"
}

set file [open $::env(PARTITION_CHAINS_OUT) w]
puts $file "design [$block getName] scan_flops $flops chains [llength $lines]"
puts $file [join $lines \n]
close $file
puts "partition_chains: [$block getName], $flops flops on [llength $lines] chains"
puts [join $lines \n]
