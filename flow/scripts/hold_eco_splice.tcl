# WIRES FROM A DEF
# Reads the regular wiring of the given nets (a dict of name to dbNet, all
# without wires) from the NETS section of def_file and encodes it into
# their dbWires. read_def -incremental leaves net wiring out, so the DEF is
# parsed here. Only the syntax that OpenROAD writes for a net without a
# non-default rule is accepted, and anything else stops the run.
proc hold_eco_splice {block def_file nets} {
  set tech [$block getTech]
  set by_key [dict create]
  dict for {name net} $nets {
    dict set by_key [string map {\\ ""} $name] $net
  }

  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp -indices {\nNETS [^\n]*\n} $text section_start] ||
      ![regexp -indices {\nEND NETS} $text section_end]} {
    error "hold_eco_splice: no NETS section in $def_file"
  }
  set section [string range $text [lindex $section_start 1] [lindex $section_end 0]]

  set spliced 0
  foreach statement [split $section ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[lindex $tokens 0] ne "-"} {
      continue
    }
    set key [string map {\\ ""} [lindex $tokens 1]]
    if {![dict exists $by_key $key]} {
      continue
    }
    set net [dict get $by_key $key]
    if {[lsearch -exact $tokens NONDEFAULTRULE] >= 0} {
      error "hold_eco_splice: net $key has a non-default rule"
    }
    set first [lsearch -exact $tokens ROUTED]
    if {$first < 1 || [lindex $tokens [expr {$first - 1}]] ne "+"} {
      error "hold_eco_splice: net $key is not routed in $def_file"
    }
    set last [lsearch -exact -start $first $tokens +]
    set routing [lrange $tokens [expr {$first + 1}] [expr {$last < 0 ? "end" : $last - 1}]]

    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set new_path 1
    set x ""
    set y ""
    for {set i 0} {$i < [llength $routing]} {incr i} {
      set token [lindex $routing $i]
      if {$new_path} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "hold_eco_splice: net $key: unknown layer $token"
        }
        $encoder newPath $layer ROUTED
        if {[lindex $routing [expr {$i + 1}]] eq "TAPER"} {
          incr i
        }
        set new_path 0
        continue
      }
      switch -exact -- $token {
        NEW {
          set new_path 1
        }
        ( {
          set close [lsearch -exact -start $i $routing )]
          set values [lrange $routing [expr {$i + 1}] [expr {$close - 1}]]
          if {[llength $values] ni {2 3}} {
            error "hold_eco_splice: net $key: unparsed point ($values)"
          }
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          if {![string is integer -strict $x] || ![string is integer -strict $y]} {
            error "hold_eco_splice: net $key: point without coordinates ($values)"
          }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
          set i $close
        }
        RECT {
          set values [lrange $routing [expr {$i + 2}] [expr {$i + 5}]]
          if {[lindex $routing [expr {$i + 1}]] ne "(" || [lindex $routing [expr {$i + 6}]] ne ")"} {
            error "hold_eco_splice: net $key: unparsed patch"
          }
          $encoder addRect {*}$values
          incr i 6
        }
        default {
          if {$token in {TAPERRULE STYLE MASK VIRTUAL N S E W FN FS FE FW}} {
            error "hold_eco_splice: net $key: $token is not handled"
          }
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "hold_eco_splice: net $key: via $token is not in the database"
            }
            $encoder addVia $via
          }
        }
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    incr spliced
    dict unset by_key $key
  }
  if {[dict size $by_key] > 0} {
    error "hold_eco_splice: [dict size $by_key] nets not found in $def_file: [lrange [dict keys $by_key] 0 9]"
  }
  puts "hold_eco_splice: wires of $spliced nets read from $def_file"
}
