# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed
# on M4 and M5 (19 ohm/um on M5).
set_wire_rc -clock -layer M5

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
