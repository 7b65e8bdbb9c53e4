# The flow stops here on a committed constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or a supply pin off its net.
set database [expr {[info exists ::env(GATE_ODB)] ? $::env(GATE_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "constraints/$::env(DESIGN_NICKNAME)_func.sdc"}]
read_db $database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every warning that the SDC raises counts, since a name that matches nothing
# only warns.
sta::redirect_string_begin
read_sdc $sdc
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING STA-} $line]} {
    lappend failures "sdc: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_text -> count]} {
  lappend failures "constraints: $count unconstrained endpoints, the first: [lindex [split $setup_text "\n"] 1]"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$open == 0} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
      }
      incr open
    }
  }
}
if {$open > 1} {
  lappend failures "supply: $open supply pins in all"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "place_gate $::env(DESIGN_NICKNAME): [expr {[llength $failures] ? "FAIL ([llength $failures])" : "PASS"}] on $database with $sdc"
if {[llength $failures]} {
  exit 1
}
