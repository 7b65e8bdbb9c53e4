# EXTRACTION IN A CHILD SESSION
proc hold_eco_measure {odb sdc name} {
  set spef $::env(RESULTS_DIR)/hold_eco_$name.spef
  set figure_file $::env(REPORTS_DIR)/hold_eco_$name.txt
  set log $::env(LOG_DIR)/hold_eco_extract_$name.log
  file delete $spef $figure_file
  if {[catch {exec env HOLD_ECO_ODB=$odb HOLD_ECO_SDC=$sdc HOLD_ECO_SPEF=$spef \
      HOLD_ECO_SLACK=$figure_file {*}$::env(OPENROAD_CMD) -no_splash -log $log \
      flow/scripts/hold_eco_extract.tcl >@ stdout 2>@ stderr} message]} {
    error "hold_eco: the extraction session failed ($message), see $log"
  }
  if {![file exists $spef]} {
    error "hold_eco: the extraction session wrote no $spef"
  }
  return [list $spef [hold_eco_read_figures $figure_file]]
}

# SLACK FIGURES
proc hold_eco_read_figures {figure_file} {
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
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      if {![dict exists $figures $check $corner]} {
        error "hold_eco: $figure_file has no $check slack at the $corner corner"
      }
    }
  }
  if {![dict exists $figures hold_endpoints all]} {
    error "hold_eco: $figure_file has no count of hold endpoints"
  }
  return $figures
}
