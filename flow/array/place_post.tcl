set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TAP GATES
# Each tap gate goes next to the partition clk pin that it drives, where the
# tree step will place it, so that placement's repair buffers its enable and
# test enable over their real length. In top run 8 the gates moved only in
# the tree step, and the load-store gate's enable was left as a 185 um wire
# from a BUFx2 (0.3235 ns of slew at SS). Later repairs leave the gates'
# nets alone, because the gates are held as part of the tree.
foreach name {cluster_0 cluster_1 cluster_2 cluster_3 lsu} {
  set gate [$block findInst u_taps/u_tap_$name/u_icg]
  set partition [$block findInst u_$name]
  if {$gate eq "NULL" || $partition eq "NULL"} {
    error "place_post: tap gate or partition u_$name missing"
  }
  set pin [[$partition findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$partition getBBox]
  set width [[$gate getMaster] getWidth]
  set gap [expr {$dbu / 2}]
  if {abs($pin_y - [$box yMax]) < $dbu} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$box yMax] + $gap}]
  } elseif {abs($pin_x - [$box xMax]) < $dbu} {
    set x [expr {[$box xMax] + $gap}]
    set y [expr {$pin_y - $row_height / 2}]
  } elseif {abs($pin_x - [$box xMin]) < $dbu} {
    set x [expr {[$box xMin] - $gap - $width}]
    set y [expr {$pin_y - $row_height / 2}]
  } else {
    error "place_post: u_$name/clk lies on no north, east or west edge"
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts "place_post: 5 tap gates at their partition clk pins"

# PORT REGISTERS AND CHAINS
source flow/scripts/port_registers.tcl
source flow/scripts/scan_stitch.tcl

# SCAN HEAD REGISTERS
# Each chain starts at a scan flop next to its scan_in pin on the north
# edge, ahead of its partition chain. The long wire down to the partition is
# then a register-to-register path. In top run 8 it hung on the port budget,
# and scan_in[4] missed setup at SS by 20.3 ps (flat timing: scan_in[10] by
# 103.6 ps). The flop takes scan_in at both D and SI, so it loads the scan
# input in every mode.
set head_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# Past the port buffer, if the port has one.
proc head_inner_net {bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# The heads join the host tap with the register port, whose registers also
# stand at the north edge. Before the tree that tap's registers may still
# hang on the clk port.
set host_register ""
foreach inst [$block getInsts] {
  if {[string match u_host/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set host_register $inst
    break
  }
}
if {$host_register eq ""} {
  error "place_post: no register in u_host to take the clock from"
}
set head_clock [[$host_register findITerm CLK] getNet]
set scan_enable [head_inner_net [$block findBTerm scan_en]]

set heads {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [head_inner_net $bterm]
  set head [odb::dbInst_create $block $head_master scan_head_$index]
  set out [odb::dbNet_create $block scan_head_out_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$head findITerm D] connect $net
  [$head findITerm SI] connect $net
  [$head findITerm SE] connect $scan_enable
  [$head findITerm CLK] connect $head_clock
  [$head findITerm QN] connect $out

  set pin [$bterm getBBox]
  set width [$head_master getWidth]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2, [$core yMin] + $row_height), \
    [$core yMax] - 2 * $row_height)}]
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  dict set heads $index [$head getName]
}

# The stitching report gains the head of every chain, and the balance is
# judged again on the new lengths.
set report $::env(REPORTS_DIR)/scan_chains.rpt
set file [open $report]
set lines [split [string trimright [read $file] \n] \n]
close $file
set chain_lines {}
set lengths {}
foreach line [lrange $lines 3 end] {
  if {![regexp {^(chain ([0-9]+) \S+ \S+ length )([0-9]+)(.*)$} $line -> head_text index length tail]} {
    error "place_post: unreadable line in $report: $line"
  }
  if {![dict exists $heads $index]} {
    error "place_post: chain $index has no scan_in port"
  }
  incr length
  dict set lengths $index $length
  lappend chain_lines "$head_text$length$tail head [dict get $heads $index]"
}
if {[dict size $lengths] != [dict size $heads]} {
  error "place_post: [dict size $heads] head registers for [dict size $lengths] chains"
}
if {![regexp {^design (\S+) scan_flops ([0-9]+) chains} [lindex $lines 0] -> design flops]} {
  error "place_post: unreadable first line in $report"
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set balance [expr {$longest <= 1.1 * $shortest ? "ok" : "FAIL"}]
set file [open $report w]
puts $file "design $design scan_flops [expr {$flops + [dict size $heads]}] chains [dict size $lengths] shortest $shortest longest $longest"
puts $file [format "balance %s spread %.1f%% limit 10%%" $balance $spread]
puts $file [lindex $lines 2]
puts $file "head registers [dict size $heads]"
puts $file [join $chain_lines \n]
close $file
puts [format "place_post: %d scan head registers, chains %d to %d flops, balance %s (%.1f%%)" \
  [dict size $heads] $shortest $longest $balance $spread]
