# CLOCK WIRES
# The global router holds only the tree's inner nets to M4 and up. Leaf
# nets, which carry most of the clock wire, go on the signal layers and
# mostly on M2 and M3 (run 10), so the tree is built for M3's resistance
# (36 ohm/um). With M5's 19 ohm/um, leaf nets of up to 175 um were taken
# for fast: clock-pin slew reached 162 ps in the cluster and 257 ps in the
# load-store unit at the typical corner.
set_wire_rc -clock -layer M3

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own, which clocks them
# well ahead of the registers. Their clock pins are cut here and joined to
# the nearest leaf of the register tree once it is built (cts_post.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "cts_pre: [$inst getName] has an open clock pin"
      }
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins cut from the tree"

# CLOCK GATES
# Each clock gate moves to the centre of the registers it clocks, so that the
# tree below it stays short. Run 11's cluster clocked a gated stream-buffer
# slot 213 ps late, through leaf nets that ran 39 um from the tree to the
# slot's gate. The tree step's legalisation puts the gates back on rows.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks && ![$inst isFixed]} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr gates_moved
  }
}
puts "cts_pre: $gates_moved clock gates moved to the centre of their registers"
