# NET PINS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# PATCH NETLIST
# Cells of the synthesized patch as {master name {pin net ...}}, and its
# ports. Names lose the Verilog escape.
proc read_patch {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {[regexp {\massign\M} $text]} {
    error "eco: $path has assign statements, which the stage does not read"
  }
  set cells {}
  set ports [dict create]
  foreach {- direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
    set bits {}
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
    foreach bit $bits {
      dict set ports $bit $direction
    }
  }
  foreach {- master name body} [regexp -all -inline {\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s+\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      lappend pins $pin [string trim [string map {\\ ""} $net]]
    }
    lappend cells [list $master [string map {\\ ""} $name] $pins]
  }
  if {[llength $cells] == 0 || [dict size $ports] == 0} {
    error "eco: no cells or ports read from $path"
  }
  return [list $cells $ports]
}

# RELEASE CELLS AND NETS
proc find_one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net at the port $name"
  }
  return [$bterm getNet]
}
proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# DISTANCES
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_center {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN LINKS
proc flop_successor {flop} {
  set successors {}
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors [$iterm getInst]
    }
  }
  return $successors
}

# The next register of a chain, or its scan_out port. Hold repair put
# delay cells on some scan links, so a link may pass through buffers.
proc chain_next {flop} {
  set frontier [list [pin_net $flop QN]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [string map {\\ ""} [$bterm getName]] -> chain]} {
          return [list port $chain]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  error "eco: the chain after [$flop getName] reaches neither a scan input nor a scan_out port"
}

# WIRE OVERLAP
proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}
