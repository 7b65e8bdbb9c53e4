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
#
# A gate whose registers span more than 40 um (half-perimeter) is cloned,
# with the registers cut into groups of at most that span and a clone at
# the centre of each group. Every clone shares the gate's clock, enable and
# test enable. In run 12 the output stream buffers' slot gates clocked 35
# registers over 121 um each, and their subtrees held the latest sinks of
# the cluster (373 ps at SS after global routing).
source flow/scripts/clock_leaf_split.tcl
set dbu [$block getDbUnitsPerMicron]
set gate_span [expr {round(40.0 * $dbu)}]
set gates_moved 0
set gate_clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [$inst isFixed]} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [leaf_split_groups [leaf_split_sinks $sinks] $gate_span]
  $inst setLocation {*}[leaf_split_center [lindex $groups 0]]
  incr gates_moved
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_clone[incr index]"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[leaf_split_center $group]
    $clone setPlacementStatus PLACED
    incr gate_clones
  }
}
puts "cts_pre: $gates_moved clock gates moved to the centre of their registers, $gate_clones clones added"
