# PORT REGISTERS
# Every signal port of a partition is registered (design review, Partition
# ports), and the port budgets assume that its register stands next to the
# pin. Global placement puts a register where its logic pulls it: in the
# load-store unit's run 11, store_word[15] sat away from mem_st_data[15].
# After global placement each port register is moved to its pin, one row
# inside the core, and detailed placement legalises it there.
#
# A port register is the one flop that an input reaches through buffers and
# inverters alone, or the flop that drives an output through them. Ports
# that reach several flops (the reset) or logic are left where they are.

proc port_register_walk {net direction depth} {
  if {$depth > 4} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found {*}[port_register_walk $out in [expr {$depth + 1}]]
        }
      } else {
        lappend found ""
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[string match *DF* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set in [[$inst findITerm A] getNet]
        if {$in ne "NULL"} {
          lappend found {*}[port_register_walk $in out [expr {$depth + 1}]]
        }
      } else {
        lappend found ""
      }
    }
  }
  return $found
}

proc port_registers_place {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set moved 0
  set worst_before 0
  set worst_name ""
  set total 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set name [$bterm getName]
    if {$name eq "clk" || $name eq "scan_en" || [string match scan_out* $name]} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set found [port_register_walk $net $direction 0]
    if {[llength $found] != 1 || [lindex $found 0] eq ""} {
      continue
    }
    set inst [lindex $found 0]
    if {[$inst isFixed]} {
      continue
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($py - $row_height / 2, [$core yMin] + $row_height), \
      [$core yMax] - 2 * $row_height)}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {abs($old_x + $width / 2 - $px) + abs($old_y + $row_height / 2 - $py)}]
    if {$distance > $worst_before} {
      set worst_before $distance
      set worst_name "$name [$inst getName]"
    }
    $inst setLocation $x $y
    incr moved
  }
  puts [format "port_registers: %d port registers moved to their pins; farthest before %.1f um (%s)" \
    $moved [expr {double($worst_before) / $dbu}] $worst_name]
}

# The tree hook sources this file for port_register_walk alone.
if {![info exists ::port_registers_walk_only]} {
  port_registers_place [ord::get_db_block]
}
