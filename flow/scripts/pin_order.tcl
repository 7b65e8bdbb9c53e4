read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY EDGE
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        [expr {$y - [$die yMin]}] S \
        [expr {[$die yMax] - $y}] N \
        [expr {$x - [$die xMin]}] W \
        [expr {[$die xMax] - $x}] E]
      set edge [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
      set along [expr {$edge in {N S} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] \
        [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
if {![llength $rows]} {
  error "pin_order: [$block getName] has no pins"
}

set file [open $::env(PIN_ORDER_OUT) w]
puts $file "edge,index,pin,direction,layer,x_um,y_um"
foreach edge {N E S W} {
  set index 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $index $name $direction $layer $x $y]
    incr index
  }
}
close $file
puts "pin_order: [llength $rows] pins written to $::env(PIN_ORDER_OUT)"
