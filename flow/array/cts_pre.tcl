# CLOCK WIRES
# The H-tree runs on M6 and M7. The layer range is kept in the database for
# the global route.
set_wire_rc -clock -layer M6
set_routing_layers -clock M6-M7

# H-TREE
source [file join [file dirname [info script]] htree.tcl]

# MACRO CLOCK PINS
# The microcode macros would get a tree of their own, clocked well ahead of
# the spine registers. Their clock pins are cut here and joined to the
# nearest leaf of the spine tap's tree afterwards. The partitions are blocks
# too, but they stay on their tap gates.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] in $::htree_partitions} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "cts_pre: [$inst getName] has an open clock pin"
      }
      if {[$net getName] ni $::htree_spine_nets} {
        error "cts_pre: [$inst getName] is clocked from [$net getName], not from a spine tap"
      }
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins cut from the tree"

# TREE BUILDER
# The spine trees are built for M3's resistance, as the partitions' trees
# are, since their leaf nets route on M2 and M3. The H-tree above them was
# placed by script and is estimated on M6 again after the builder.
set_wire_rc -clock -layer M3

# Only the spine taps' nets get a tree, so the H-tree above them and the
# tap gates' stubs are not buffered again. Clock net repair is left out for
# the same reason. Leaf clusters are held to 40 um across: in top run 6 a
# tap register 107 um from its leaf buffer had 96 ps of clock slew at the
# typical corner, against the specification's 60 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter 40 \
  -sink_clustering_size 20 -clk_nets $::htree_spine_nets]
puts "cts_pre: clock_tree_synthesis $::env(CTS_ARGS)"
