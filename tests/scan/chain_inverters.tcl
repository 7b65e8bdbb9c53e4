read_db $::env(SCAN_DB_IN)
set block [ord::get_db_block]

# Counts the inverters between each scan port and the first or last chain
# element (a partition pin or a scan flop's SI or QN). A head register, whose
# D and SI share the port's net, is passed through at QN. The links between
# flops are QN to SI without any cell, so the ends hold every inverter.
proc forward {net} {
  set inverters 0
  for {set step 0} {$step < 64} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set next NULL
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        return $inverters
      }
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} {
        set next [[$inst findITerm QN] getNet]
      }
    }
    if {$next eq "NULL"} {
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inverters
        }
      }
      if {[llength $loads] != 1} {
        error "chain_inverters: [$net getName] forks to [llength $loads] loads before the chain"
      }
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match INV* $master]} {
        incr inverters
      } elseif {![regexp {^(BUF|HB)} $master]} {
        error "chain_inverters: [$inst getName] ($master) on a scan input path"
      }
      set next [[$inst findITerm Y] getNet]
    }
    set net $next
  }
  error "chain_inverters: no chain element within 64 cells of [$net getName]"
}

proc backward {net} {
  set inverters 0
  for {set step 0} {$step < 64} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "chain_inverters: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDFH* $master]} {
      return $inverters
    }
    if {[string match INV* $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "chain_inverters: [$inst getName] ($master) on a scan output path"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "chain_inverters: no chain element within 64 cells of [$net getName]"
}

set file [open $::env(SCAN_INVERTERS_OUT) w]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    error "chain_inverters: scan_in\[$index\] has no scan_out"
  }
  set count [expr {[forward [$bterm getNet]] + [backward [$out getNet]]}]
  puts $file "chain $index inverters $count"
}
close $file
