# CLOCK ECO ON THE ROUTED DATABASE
# Sourced by hold_eco.tcl with HOLD_ECO_MODE=clock, for the levels in
# CLOCK_ECO_LEVELS (flow/eco.mk), in place of the repair. The nets that it
# changes are routed by hold_eco_route.tcl, and the hold ECO runs on the
# result. It serves the top only.
source flow/array/view_latency.tcl

proc clock_eco_annotate {spef} {
  if {$::env(DESIGN_NICKNAME) ne "array"} {
    error "clock_eco: no clock ECO for $::env(DESIGN_NICKNAME)"
  }
  hold_eco_annotate func $spef
}

proc clock_eco_step {setup_margin} {
  clock_eco_spine_taps
}

# TOP: SPINE TAPS
# The spine taps were matched to the partitions in the tree step on
# placement parasitics with the clock wires on M6. Flat, on top run 12's
# routed database, the spine tap's registers came 29.7 ps before the
# partitions' mean at SS, where that estimate read 3.1 ps (runs/array/
# taps.rst). Here each spine tap is matched again on the routed parasitics,
# with the partitions' mean register latency from beside their views.
# Arrivals are taken without derating, as in the tree step; the derates
# come back with the constraints.
#
# A BUFx4 goes in front of the tap's last delay cell, beside it, while that
# brings the registers nearer the partitions at the worse of the two
# corners, up to four. Both nets that change are stubs between neighbouring
# cells, so the tree's long root net keeps its wires and its non-default
# rule, and the timing of the stubs on placement parasitics is close to
# what routing gives them. The stubs take no non-default rule: the hold
# ECO's splice does not carry one, and double spacing serves nothing on a
# net of a few microns. The flat clock figures are the measure.
proc clock_eco_spine_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(cluster_\d|lsu)$} [$inst getName]]} {
      lappend partitions [$inst getName]
    }
  }
  if {[llength $partitions] != 5} {
    error "clock_eco: found [llength $partitions] partitions, expected 5"
  }
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach tap {host spine} {
    set tap_buffer [$block findInst u_taps/u_tap_$tap/u_buf]
    if {$tap_buffer eq "NULL"} {
      error "clock_eco: no spine tap u_taps/u_tap_$tap/u_buf"
    }
    # The tap's last delay cell, which drives the root net of its tree.
    set last ""
    set net [[$tap_buffer findITerm Y] getNet]
    while {[llength [$net getITerms]] == 2} {
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {$load eq "" || ![string match htree_${tap}_delay_* [$load getName]]} {
        break
      }
      set last $load
      set net [[$load findITerm Y] getNet]
    }
    if {$last eq ""} {
      error "clock_eco: the $tap tap has no delay cell to put a cell in front of"
    }
    set offsets [spine_error $net $partitions]
    puts [format "clock_eco: %s tap registers %+.1f ps (slow) and %+.1f ps (fast) from the partitions' (routed, no derating)" \
      $tap {*}$offsets]
    set count 0
    while {[lindex $offsets 0] < 0 && $count < 4} {
      set input [$last findITerm A]
      set feed [$input getNet]
      set held {}
      foreach object [list $feed $last] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      incr count
      set name htree_${tap}_eco_delay_$count
      set location [lmap value [$last getLocation] {expr {$value / double($dbu)}}]
      set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [get_pins [$last getName]/A] -buffer_name $name -net_name clk_${tap}_eco_delay_$count \
        -location $location]]
      $delay rename $name
      set stub [[$delay findITerm Y] getNet]
      $stub rename clk_${tap}_eco_delay_$count
      foreach object $held {
        $object setDoNotTouch 1
      }
      sta::worst_slack_cmd max
      set trial [spine_error $net $partitions]
      if {[worst_offset $trial] >= [worst_offset $offsets]} {
        set cells [get_cells $name]
        if {[llength $cells] != 1} {
          error "clock_eco: delay cell $name not found"
        }
        # remove_buffers strips every buffer when its list comes out empty.
        remove_buffers $cells
        incr count -1
        sta::worst_slack_cmd max
        break
      }
      foreach stub_net [list $feed $stub] {
        if {[$stub_net getNonDefaultRule] ne "NULL"} {
          $stub_net setNonDefaultRule NULL
        }
      }
      $delay setDoNotTouch 1
      set offsets $trial
      set last $delay
    }
    puts [format "clock_eco: %s tap with %d delay cells added, %+.1f ps (slow) and %+.1f ps (fast)" \
      $tap $count {*}$offsets]
  }
  hold_eco_constrain func
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}
