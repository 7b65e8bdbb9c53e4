read_db $::env(PARTITION_ODB)
foreach library $::env(PARTITION_LIBS) {
  read_liberty $library
}

# CONSTRAINTS
# The partition's own SDC gives its clock and port budgets, but it drives
# clk through a buffer too, and the model would count that buffer into every
# arc. The views are therefore written from a copy whose driving cell covers
# the data inputs only, because set_drive 0 on clk does not undo a driving
# cell in OpenSTA.
set file [open $::env(PARTITION_SDC)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text \
  {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  error "abstract: expected one set_driving_cell on all_inputs in $::env(PARTITION_SDC), found $count"
}
set sdc [file rootname $::env(PARTITION_LIB_OUT)].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
read_sdc $sdc
set_clock_latency -source 0 [all_clocks]

# PARASITICS AND CLOCK
# A database from the clock tree on gives propagated clock arcs.
set stage [file tail $::env(PARTITION_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 2_* $stage]} {
  puts "abstract: $stage is not placed, arcs carry no wire load"
} elseif {[string match 6_* $stage]} {
  read_spef [file rootname $::env(PARTITION_ODB)].spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}

# VIEWS
# One corner per session, because with both loaded the fast view takes the
# slow corner's clock-to-output delay and hides hold at the top.
set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$::env(PARTITION_CORNER) $::env(PARTITION_LIB_OUT)
if {[info exists ::env(PARTITION_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_LEF_OUT)
}
