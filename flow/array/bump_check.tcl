source flow/array/bumps.tcl

proc straps {net_name layer} {
  set block [ord::get_db_block]
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# STRAPS UNDER EVERY BUMP
# A bump counts as fed when two M9 straps and two M8 straps of its own rail
# run under its square. The IR sources are three points on each M9 strap
# under the bump.
set missing {}
set sources {}
set half [expr {$bump_size / 2 * $dbu}]
dict for {net_name centres} $bumps {
  set vertical [straps $net_name M9]
  set horizontal [straps $net_name M8]
  set points {}
  foreach centre $centres {
    lassign $centre x y
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    set columns {}
    foreach box $vertical {
      lassign $box left bottom right top
      if {$left >= $x - $half && $right <= $x + $half && $bottom <= $y && $top >= $y} {
        lappend columns [expr {($left + $right) / 2.0 / $dbu}]
      }
    }
    set rows 0
    foreach box $horizontal {
      lassign $box left bottom right top
      if {$bottom >= $y - $half && $top <= $y + $half && $left <= $x && $right >= $x} {
        incr rows
      }
    }
    if {[llength [lsort -unique $columns]] < 2 || $rows < 2} {
      lappend missing [format "%s bump at (%.3f, %.3f): %d M9 and %d M8 straps" \
        $net_name [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $columns] $rows]
      continue
    }
    foreach column [lsort -unique -real $columns] {
      foreach step {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} $column [expr {$y / $dbu + $step}]]
      }
    }
  }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
  puts [format "bump check: %d %s bumps" [llength $centres] $net_name]
}

set file [open $::env(REPORTS_DIR)/bumps.rpt w]
puts $file [join $sources \n]
close $file
if {[llength $missing]} {
  error "bump check: [llength $missing] bumps lack their straps, first [lindex $missing 0]"
}

# SIGN-OFF SOURCES
# signoff/array.toml carries a copy of these lines. A die that moved leaves
# the copy off the straps, and sign-off's ir then stops on a source that
# lies on no wire, so the floorplan stops here first.
set config_file [expr {[info exists ::env(BUMP_CONFIG)] ? $::env(BUMP_CONFIG) : "signoff/array.toml"}]
set file [open $config_file]
set config [split [read $file] \n]
close $file
foreach line $sources {
  set key [lindex [split $line =] 0]
  set copy [lsearch -inline -glob $config "$key=*"]
  if {$copy ne $line} {
    error "bump check: $config_file [string trim $key] differs from this floorplan's bump plan; copy it from reports/bumps.rpt"
  }
}
puts "bump check: $config_file sources match"

