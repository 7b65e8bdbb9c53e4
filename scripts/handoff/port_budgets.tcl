# The SDC is read, then written back by the timer, so that the budgets come
# out per port with every pattern, variable and sourced procedure of the SDC resolved.
proc port_budgets {sdc scratch} {
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    error "port_budgets: time unit is [sta::unit_scale time] s, the constraints are in ps"
  }
  read_sdc $sdc
  write_sdc -no_timestamp $scratch
  set channel [open $scratch]
  set lines [split [read $channel] \n]
  close $channel
  file delete $scratch

  set budgets {}
  foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]$} $line -> names bare]} {
      foreach name [concat $names $bare] {
        dict set budgets $name clock {}
      }
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]$} $line -> value names bare]} {
      foreach name [concat $names $bare] {
        dict set budgets $name constant $value
      }
    } elseif {[string match set_input_delay* $line] || [string match set_output_delay* $line]} {
      if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{?clk\}?\]((?: -rise| -fall| -min| -max| -add_delay| -reference_pin \[get_pins \{[^\}]+\}\])*) \[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]$} \
          $line -> direction value options names bare]} {
        error "port_budgets: line not understood: $line"
      }
      set sides {}
      foreach side {min max} {
        if {[string match "* -$side*" $options]} {
          lappend sides $side
        }
      }
      if {![llength $sides]} {
        set sides {min max}
      }
      foreach name [concat $names $bare] {
        foreach side $sides {
          set key "${direction}_$side"
          if {[dict exists $budgets $name $key] && [dict get $budgets $name $key] != $value} {
            error "port_budgets: $name has $key [dict get $budgets $name $key] and $value (rise and fall differ)"
          }
          dict set budgets $name $key $value
        }
      }
    }
  }
  return $budgets
}

# One of clock, constant_0 or constant_1, input or output, or none, with
# the maximum and minimum delays in ps where the port has them.
proc port_budget {budgets name direction} {
  if {![dict exists $budgets $name]} {
    return [list none {} {}]
  }
  set entry [dict get $budgets $name]
  if {[dict exists $entry clock]} {
    return [list clock {} {}]
  }
  set side [expr {$direction eq "OUTPUT" ? "output" : "input"}]
  set values {}
  foreach bound {max min} {
    if {[dict exists $entry ${side}_$bound]} {
      lappend values [format %.0f [dict get $entry ${side}_$bound]]
    } else {
      lappend values {}
    }
  }
  if {[dict exists $entry constant]} {
    return [list constant_[dict get $entry constant] {*}$values]
  }
  if {[lindex $values 0] eq "" && [lindex $values 1] eq ""} {
    return [list none {} {}]
  }
  return [list $side {*}$values]
}
