set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)

proc fail {text} {
  global level
  puts "FAIL htree_layers $level: $text"
  exit 1
}

# DESIGN
if {![string match *.odb $input] || ![file readable $input]} {
  fail "cannot read $input as a database"
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $input"
}

# MEASURE
source [file join [file dirname [info script]] htree_layers.tcl]
if {[catch {htree_layers $block [htree_nets $block]} result]} {
  fail $result
}
foreach line [htree_layer_lines $block $result] {
  puts "htree_layers $level: $line"
}

# RESULT
set failures [htree_layer_failures $result]
set wire [dict get $result wire]
set figures [format "M6 %.1f um, M7 %.1f um, %.3f um below M6 in %d via stacks" \
  [htree_value $wire M6] [htree_value $wire M7] [dict get $result stack_length] [dict get $result stacks]]
if {[llength $failures]} {
  fail "[join $failures {, }] ($figures, $input)"
}
puts "PASS htree_layers $level: [llength [dict get $result nets]] nets on M6 and M7, $figures ($input)"
