# EXTRACTION AND TIMING IN CHILD SESSIONS
# The first session extracts the database, and with ratio set it also
# compares routed with global-route slew (hold_eco_extract.tcl). Each of
# sign-off's modes is then timed at each corner in a session of its own, as
# sign-off does. The SDC measures its port budgets from the register nearest
# the mean clock arrival at every corner that is loaded, so a session with
# all corners picks another reference register than sign-off. On cluster run
# 12 that put setup at SS 2.1 ps and hold at FF 1.8 ps away from sign-off's,
# and after a few cells were added the choice moved and setup read 3.2 ps
# worse on a path that the ECO had not touched. The timing sessions run
# NUM_CORES at a time, one thread each.
proc hold_eco_measure {odb name {ratio 0}} {
  set spef $::env(RESULTS_DIR)/hold_eco_$name.spef
  set ratio_file $::env(REPORTS_DIR)/hold_eco_${name}_ratio.txt
  file delete $spef $ratio_file
  set log $::env(LOG_DIR)/hold_eco_extract_$name.log
  if {[catch {exec env HOLD_ECO_ODB=$odb HOLD_ECO_SPEF=$spef HOLD_ECO_EXTRACT=1 HOLD_ECO_MODE=func \
      HOLD_ECO_RATIO=$ratio HOLD_ECO_SLACK=$ratio_file \
      {*}$::env(OPENROAD_CMD) -no_splash -log $log \
      flow/scripts/hold_eco_extract.tcl >@ stdout 2>@ stderr} message]} {
    error "hold_eco: the extraction session failed ($message), see $log"
  }
  if {![file exists $spef]} {
    error "hold_eco: the extraction session wrote no $spef"
  }
  set figures [dict create]
  if {$ratio} {
    set figures [hold_eco_read_lines $ratio_file]
    foreach key {highest pins} {
      if {![dict exists $figures slew_ratio $key]} {
        error "hold_eco: $ratio_file has no slew_ratio $key"
      }
    }
  }

  set sessions {}
  foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
      set figure_file $::env(REPORTS_DIR)/hold_eco_${name}_${mode}_$corner.txt
      set log $::env(LOG_DIR)/hold_eco_timing_${name}_${mode}_$corner.log
      file delete $figure_file
      lappend sessions [list $mode $corner $figure_file \
        [list env CORNERS=$corner HOLD_ECO_ODB=$odb HOLD_ECO_SPEF=$spef HOLD_ECO_EXTRACT=0 HOLD_ECO_MODE=$mode \
          HOLD_ECO_RATIO=0 HOLD_ECO_SLACK=$figure_file $::env(OPENROAD_EXE) -exit -no_init -threads 1 \
          -no_splash -log $log flow/scripts/hold_eco_extract.tcl]]
    }
  }
  set parallel [expr {max(1, $::env(NUM_CORES))}]
  for {set first 0} {$first < [llength $sessions]} {incr first $parallel} {
    set batch [lrange $sessions $first [expr {$first + $parallel - 1}]]
    set commands [lmap session $batch {string cat "[join [lindex $session 3]] >/dev/null 2>&1 &"}]
    exec sh -c "[join $commands \n]\nwait"
  }
  foreach session $sessions {
    lassign $session mode corner figure_file
    if {![file exists $figure_file]} {
      error "hold_eco: the $mode timing session at the $corner corner wrote no $figure_file, see its log"
    }
    dict for {key values} [hold_eco_read_figures $figure_file $mode $corner] {
      dict for {at value} $values {
        dict set figures $key $at $value
      }
    }
  }
  set file [open $::env(REPORTS_DIR)/hold_eco_$name.txt w]
  dict for {key values} $figures {
    dict for {at value} $values {
      puts $file [list $key $at $value]
    }
  }
  close $file
  return [list $spef $figures]
}

# SLACK FIGURES
# Lines of key, corner and value, for example "func_hold fast -13.6".
proc hold_eco_read_lines {figure_file} {
  if {![file exists $figure_file]} {
    error "hold_eco: no $figure_file"
  }
  set file [open $figure_file]
  set figures [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      error "hold_eco: unreadable line in $figure_file: $line"
    }
    dict set figures [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
  close $file
  return $figures
}

proc hold_eco_read_figures {figure_file mode corner} {
  set figures [hold_eco_read_lines $figure_file]
  foreach check {setup hold slew_pins worst_slew cap_pins hold_endpoints setup_endpoints} {
    if {![dict exists $figures ${mode}_$check $corner]} {
      error "hold_eco: $figure_file has no ${mode}_$check at the $corner corner"
    }
  }
  return $figures
}

# SETUP GUARD
# The ECO must not cost setup at the slow corner in either mode. A loss of
# more than 1 ps that ends below zero stops the stage, because routing alone
# moves such slack by a few tenths of a picosecond, and so does any endpoint
# that fails setup there and did not before. The worst slack alone missed
# the lsu's run 12 result, where hold cells on input ports took 52 more
# endpoints below zero behind an unchanged worst path.
proc hold_eco_setup_guard {before after slow_corner} {
  set faults {}
  foreach mode {func shift} {
    set was [dict get $before ${mode}_setup $slow_corner]
    set now [dict get $after ${mode}_setup $slow_corner]
    if {$now < 0 && $now < $was - 1.0} {
      lappend faults "$mode setup at $slow_corner from $was to $now ps"
    }
    set was [dict get $before ${mode}_setup_endpoints $slow_corner]
    set now [dict get $after ${mode}_setup_endpoints $slow_corner]
    if {$now > $was} {
      lappend faults "$mode setup at $slow_corner missed on $now endpoints, $was before"
    }
  }
  if {[llength $faults] > 0} {
    error "hold_eco: the ECO broke setup: [join $faults {, }]"
  }
}

# FIGURES BEFORE AND AFTER
proc hold_eco_report {before after} {
  puts "hold_eco: figure (ps, pins)              before    after"
  foreach mode {func shift} {
    foreach check {setup setup_endpoints hold hold_endpoints slew_pins worst_slew cap_pins} {
      foreach corner $::env(CORNERS) {
        puts [format "hold_eco:   %-5s %-14s %-5s %9s %8s" $mode $check $corner \
          [dict get $before ${mode}_$check $corner] [dict get $after ${mode}_$check $corner]]
      }
    }
  }
}
