# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is estimated on
# M5 at 19 and routed on M4 and M5, which the global router reads from the
# database. Routed on M2 and M3 as well, the leaves came out slower than the
# estimate, and hold repair after global routing stalled at -78 ps.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M5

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
