# DESIGN UNDER SIGN-OFF'S CONSTRAINTS
# Liberty for every corner in CORNERS, the database, the platform's wire RC
# and, where given, one SPEF read for every corner. With extract set, that
# SPEF is first extracted from the database. The mode's SDC is then
# read from constraints/ as sign-off reads it, with scan enable held by case
# analysis and the scan ports at their functional budget. The flow's own
# SDC leaves scan enable free (SCAN_EN_FREE), which gives the scan ports the
# whole cycle and hides their setup from the repair.
proc hold_eco_load {odb mode spef {extract 0}} {
  hold_eco_read $odb
  if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  hold_eco_annotate $mode $spef
}

proc hold_eco_read {odb} {
  uplevel #0 {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  read_db $odb
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    uplevel #0 {source $::env(LAYER_PARASITICS_FILE)}
  } else {
    uplevel #0 {source $::env(PLATFORM_DIR)/setRC.tcl}
  }
}

proc hold_eco_annotate {mode spef} {
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
  hold_eco_constrain $mode
}

# The port budgets count from the mean clock arrival that the SDC measures
# as it is read, so the SPEF must be read first.
proc hold_eco_constrain {mode} {
  set sdc constraints/$::env(DESIGN_NICKNAME)_$mode.sdc
  if {![file exists $sdc]} {
    error "hold_eco: no $sdc"
  }
  unset -nocomplain ::env(SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# SLEW AND CAPACITANCE VIOLATIONS
# Pins over their limit at the given corner (or the worst corner) as a list
# of {pin slack}, read from report_check_types.
proc hold_eco_violations {check {corner ""}} {
  set arguments [list -$check -violators]
  if {$corner ne ""} {
    lappend arguments -corner $corner
  }
  sta::redirect_string_begin
  report_check_types {*}$arguments
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max |Pin\s|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      error "hold_eco: unparsed line in report_check_types -$check: $line"
    }
    lappend pins [list $pin $slack $value]
  }
  return $pins
}
