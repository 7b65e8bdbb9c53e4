set path [lindex $argv 0]
set file [open $path]
set text [read $file]
close $file

# PARTITION PARAMETERS
# yosys-slang writes a black box's parameters (LRF_DEPTH, and the genvar j as
# well) onto each instance, and OpenSTA's Verilog reader stops at a parameter
# list. The partitions are hardened at their defaults, so the lists go.
set count [regsub -all {(\n\s*spa_(?:cluster|lsu)) #\([^;]*?\n\s*\)(\s+u_)} $text {\1\2} text]
set instances [regexp -all {\n\s*spa_(?:cluster|lsu)\s} $text]
if {[regexp {\n\s*spa_(?:cluster|lsu) #\(} $text]} {
  error "netlist: a partition instance in $path keeps its parameter list"
}
if {$instances != 5} {
  error "netlist: expected 5 partition instances in $path, found $instances"
}

set file [open $path w]
puts -nonewline $file $text
close $file
puts "netlist: removed $count partition parameter lists from $path"
