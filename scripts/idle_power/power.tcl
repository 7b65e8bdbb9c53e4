set level $::env(POWER_LEVEL)
set input $::env(POWER_INPUT)
set kit $::env(PLATFORM_DIR)

proc fail {text} {
  global level
  puts "FAIL idle_power $level: $text"
  exit 1
}

# LIBRARIES AT TT
# Standard cells of the three threshold flavours, and the one Liberty view
# of each memory macro.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]
    if {[llength $files] != 1} {
      fail "expected one TT Liberty file for $group $flavour, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
# A routed database comes with its SPEF. A placed database gets the
# placement estimate, and a netlist only pin loads.
if {![file readable $input]} {
  fail "cannot read $input"
}
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef [concat [glob $kit/lef/fakeram_256x*.lef $kit/lef/fakeregfile_128x64.lef] $::env(POWER_LEFS)] {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# VIRTUAL CLOCK
# The clock is replaced by a virtual clock of the same period. The timer
# gives every pin of a clock network the full clock rate whatever the trace
# says, so a closed tap would still count as running.
set period [get_property [get_clocks clk] period]
delete_clock [all_clocks]
create_clock -name virtual -period $period
set parasitics "pin loads only"
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![file readable $::env(POWER_SPEF)]} {
    fail "cannot read $::env(POWER_SPEF)"
  }
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF $::env(POWER_SPEF)"
} elseif {[string match *.odb $input]} {
  source $kit/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# DEFAULTS
# Ports take their activity from the trace. An input that the trace does
# not reach is held still, as the functional mode holds scan.
set_power_activity -input -density 0 -duty 0

# REGISTERS
# A register keeps its RTL name in the netlist (word\[3\]$_DFF_P_ for bit 3
# of word), so its output pins take the toggles and the time high of that
# bit in the trace. QN takes the inverted duty.
proc rtl_name {instance_name} {
  regsub {\$_[A-Za-z0-9_]+_$} $instance_name {} name
  return [string map {\\ {} / .} $name]
}

set registers {}
foreach inst [all_registers -cells] {
  set outputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend outputs [list $pin [get_property $pin lib_pin_name]]
  }
  lappend registers [list [rtl_name [get_full_name $inst]] $outputs]
}
if {![llength $registers]} {
  fail "no registers in $input"
}

# CLOCK NETWORK
# Walked from the clk port through buffers and inverters, so that the tree
# follows its tap. The output of a clock gate takes the gate's own trace, and
# a closed fine-grain gate stops everything behind it. A gate missing from
# the trace passes its input on unchanged, which can only raise idle power.
proc clock_sinks {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc annotate_clock {activity scope_key} {
  global duration
  set density [expr {[lindex $activity 0] / $duration}]
  set duty [lindex $activity 1]
  set port [[ord::get_db_block] findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clk port with a net"
  }
  set root_net [get_nets [[$port getNet] getName]]
  set queue [list [list $root_net $density $duty]]
  set reached {}
  set gates 0
  set untraced {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net density duty
    set queue [lrange $queue 1 end]
    foreach load [clock_sinks $net] {
      sta::set_power_pin_activity $load $density $duty
      lappend reached $load
      set inst [get_cells -of_objects $load]
      set cell [get_lib_cells -quiet -of_objects $inst]
      if {$cell eq ""} {
        continue
      }
      set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
      if {[llength $output] != 1} {
        continue
      }
      if {[get_property $cell is_buffer]} {
        sta::set_power_pin_activity $output $density $duty
        lappend queue [list [get_nets -of_objects $output] $density $duty]
      } elseif {[get_property $cell is_inverter]} {
        sta::set_power_pin_activity $output $density [expr {1.0 - $duty}]
        lappend queue [list [get_nets -of_objects $output] $density [expr {1.0 - $duty}]]
      } elseif {[string match ICG* [get_property $cell name]]} {
        incr gates
        set key "$scope_key.[rtl_name [get_full_name $inst]].GCLK"
        set gated [trace_bit $key]
        if {$gated eq ""} {
          lappend untraced [get_full_name $inst]
          set gated [list [expr {$density * $duration}] $duty]
        }
        set gated_density [expr {[lindex $gated 0] / $duration}]
        sta::set_power_pin_activity $output $gated_density [lindex $gated 1]
        lappend queue [list [get_nets -of_objects $output] $gated_density [lindex $gated 1]]
      }
    }
  }

  # A level placed without its clock tree has clock nets of hundreds of
  # loads, with slews of 1 to 3 ns. Their pins are given 60 ps, the slew that
  # the tree must meet at TT, because the timer would otherwise take the
  # flops' internal power at those slews and cap the toggle rate below the
  # clock.
  if {[llength [clock_sinks $root_net]] > 64} {
    set_assigned_transition 60 $reached
  }
  return [list [llength $reached] $gates $untraced]
}

# TRACE TABLES
proc read_table {file} {
  global table duration
  set table [dict create]
  set channel [open $file]
  gets $channel line
  if {![regexp {^duration_ps ([0-9.]+)$} $line -> duration_ps] || $duration_ps <= 0} {
    fail "no duration in $file"
  }
  set duration [expr {$duration_ps * 1e-12}]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 3} {
      fail "unparsed line in $file: $line"
    }
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
}

proc trace_bit {key} {
  global table
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return ""
}

# ANALYSIS
# One pass for each window and each instance of the level. design_power
# gives the groups total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total.
set report [open $::env(POWER_REPORT) w]
foreach window $::env(POWER_WINDOWS) {
  lassign [split $window =] window_name vcd activity_file
  read_table $activity_file
  foreach scope $::env(POWER_SCOPES) {
    set scope_key [string map {/ .} $scope]
    read_vcd -scope $scope $vcd

    set matched 0
    foreach register $registers {
      lassign $register name outputs
      set bit [trace_bit "$scope_key.$name"]
      if {$bit eq ""} {
        continue
      }
      incr matched
      lassign $bit toggles high
      foreach output $outputs {
        lassign $output pin pin_name
        set duty [expr {$pin_name eq "QN" ? 1.0 - $high : $high}]
        sta::set_power_pin_activity $pin [expr {$toggles / $duration}] $duty
      }
    }

    set root [trace_bit "$scope_key.clk"]
    if {$root eq ""} {
      fail "no clk in the trace at $scope"
    }
    lassign [annotate_clock $root $scope_key] reached gates untraced

    # ANNOTATED PINS
    # The share of pins whose activity comes from the trace (registers,
    # the clock network and what read_vcd matched). The rest is propagated.
    sta::redirect_string_begin
    report_activity_annotation
    set summary [sta::redirect_string_end]
    set pins 0
    set unannotated ""
    foreach line [split [string trim $summary] \n] {
      if {![regexp {^\s*(\S+)\s+([0-9]+)$} $line -> source count]} {
        fail "report_activity_annotation line not understood: $line"
      }
      incr pins $count
      if {$source eq "unannotated"} {
        set unannotated $count
      }
    }
    if {$unannotated eq "" || $pins == 0} {
      fail "report_activity_annotation gave no unannotated count"
    }

    set power [sta::design_power [sta::cmd_scene]]
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    set cells [expr {$total - $macro - $pad}]
    set line [format "POWER %s %s %s cells_mw %.4f macro_mw %.4f registers %d matched %d clock_pins %d clock_gates %d untraced_gates %d annotated_pins %d pins %d" \
      $level $window_name $scope [expr {1e3 * $cells}] [expr {1e3 * $macro}] \
      [llength $registers] $matched $reached $gates [llength $untraced] [expr {$pins - $unannotated}] $pins]
    puts $line
    puts $report $line
  }
}
puts $report "PARASITICS $level $parasitics"
close $report
