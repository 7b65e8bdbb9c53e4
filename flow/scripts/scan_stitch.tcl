set db [ord::get_db]
set block [ord::get_db_block]
set ::scan_block $block
set dbu [$block getDbUnitsPerMicron]
set ::scan_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A flop is gated when a clock gate drives its clock, through buffers and
# inverters if any.
proc scan_gated {net} {
  global scan_gated_memo
  set name [$net getName]
  if {[info exists scan_gated_memo($name)]} {
    return $scan_gated_memo($name)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      if {$input ne "NULL"} {
        set gated [scan_gated $input]
      }
    }
  }
  set scan_gated_memo($name) $gated
  return $gated
}

# Serpentine over units {key x y}: bands of the given width across the u
# axis, walked from u_start, each band swept along v in alternate directions.
proc scan_serpentine {units u_index u_start band} {
  set v_index [expr {1 - $u_index}]
  set rows {}
  foreach unit $units {
    set u [lindex $unit [expr {$u_index + 1}]]
    dict lappend rows [expr {int(abs($u - $u_start) / $band)}] $unit
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index [expr {$v_index + 1}] [dict get $rows $row]]
    if {$flip} {
      set sorted [lreverse $sorted]
    }
    foreach unit $sorted {
      lappend order [lindex $unit 0]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

# Orders one chain in a serpentine. A bus group that fits within one band
# is walked whole, nearest-neighbour from where the chain stands. A group
# spread wider than that joins the serpentine flop by flop, because walking
# it whole nearly doubled the chain wire on the cluster.
proc scan_order {groups keys entry u_index u_start} {
  global scan_location scan_whole scan_split
  set x0 1e18
  set x1 -1e18
  set y0 1e18
  set y1 -1e18
  set count 0
  foreach key $keys {
    foreach flop [dict get $groups $key] {
      lassign $scan_location($flop) x y
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
      incr count
    }
  }
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set band [expr {sqrt(3.0 * $area / max(1, $count))}]

  set units {}
  set members {}
  foreach key $keys {
    set group [dict get $groups $key]
    set gx0 1e18
    set gx1 -1e18
    set gy0 1e18
    set gy1 -1e18
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign $scan_location($flop) x y
      set gx0 [expr {min($gx0, $x)}]
      set gx1 [expr {max($gx1, $x)}]
      set gy0 [expr {min($gy0, $y)}]
      set gy1 [expr {max($gy1, $y)}]
      incr sum_x $x
      incr sum_y $y
    }
    if {max($gx1 - $gx0, $gy1 - $gy0) <= $band} {
      set size [llength $group]
      lappend units [list $key [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
      dict set members $key $group
      if {$size > 1} {
        incr scan_whole
      }
    } else {
      incr scan_split
      foreach flop $group {
        lappend units [concat [list $flop] $scan_location($flop)]
        dict set members $flop [list $flop]
      }
    }
  }

  set order {}
  set here $entry
  foreach key [scan_serpentine $units $u_index $u_start $band] {
    set left [dict get $members $key]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach flop $left {
        set distance [scan_distance $here $scan_location($flop)]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      set here $scan_location($flop)
    }
  }
  return $order
}

# The last flop of every chain runs on an ungated clock. It is the ungated
# flop nearest the chain's scan_out pin.
proc scan_tail {order exit} {
  global scan_location scan_is_gated
  set best -1
  set best_distance 1e18
  set index 0
  foreach flop $order {
    if {!$scan_is_gated($flop)} {
      set distance [scan_distance $exit $scan_location($flop)]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "scan_stitch: no flop on an ungated clock for a chain tail"
  }
  set tail [lindex $order $best]
  return [concat [lreplace $order $best $best] [list $tail]]
}

proc scan_wire {points} {
  set total 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr total [scan_distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $total
}

# Connects SI of each flop to QN of the one before, starting from a net.
proc scan_connect {order first_net} {
  set block $::scan_block
  set net $first_net
  foreach name $order {
    set flop [$block findInst $name]
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan_stitch: SI of $name is already connected"
    }
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_qn_[llength [$block getNets]]"]
      $qn connect $net
    }
  }
  return $net
}

# Replaces the RTL's tie on a scan_out port by a buffer from the chain.
proc scan_drive_output {bterm net} {
  set block $::scan_block
  set scan_buffer $::scan_buffer
  set port_net [$bterm getNet]
  if {[llength [$port_net getBTerms]] != 1} {
    error "scan_stitch: [$bterm getName] shares its net with another port"
  }
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "scan_stitch: [$bterm getName] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  set name "scan_out_buffer_[regsub -all {[^0-9]} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block $scan_buffer $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  # The buffer goes at the pin, pulled inside the core for legalization.
  lassign [scan_center [$bterm getBBox]] x y
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SCAN FLOPS
set ::scan_whole 0
set ::scan_split 0
array unset ::scan_location
array unset ::scan_is_gated
array unset ::scan_gated_memo
set flops {}
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lappend flops $name
  set ::scan_location($name) [scan_center [$inst getBBox]]
  set ::scan_is_gated($name) [scan_gated [[$inst findITerm CLK] getNet]]
  set base [regsub {\$_[A-Z0-9_]+$} $name {}]
  if {![regexp {^(.*)\\\[[0-9]+\\\]$} $base -> base]} {
    set base $name
  }
  dict lappend groups $base $name
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops in [$block getName]"
}

# SCAN PORTS
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
if {![llength $ports]} {
  error "scan_stitch: [$block getName] has no scan_in ports"
}

# HARDENED PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    lappend partitions $inst
  }
}

set report_lines {}
set lengths {}

if {![llength $partitions]} {
  # PARTITION CHAINS
  # The flops are cut into one strip per chain across the line from the
  # scan_in pins to the scan_out pins, and each strip is walked in a
  # serpentine from the scan_in end.
  set entry {0 0}
  set exit {0 0}
  foreach index $ports {
    lassign [scan_center [[$block findBTerm "scan_in\[$index\]"] getBBox]] x y
    set entry [list [expr {[lindex $entry 0] + $x}] [expr {[lindex $entry 1] + $y}]]
    lassign [scan_center [[$block findBTerm "scan_out\[$index\]"] getBBox]] x y
    set exit [list [expr {[lindex $exit 0] + $x}] [expr {[lindex $exit 1] + $y}]]
  }
  set u_index [expr {abs([lindex $exit 0] - [lindex $entry 0]) >= abs([lindex $exit 1] - [lindex $entry 1]) ? 0 : 1}]
  set v_index [expr {1 - $u_index}]
  set u_start [expr {[lindex $entry $u_index] / [llength $ports]}]

  # Groups go to strips in order of their centroid across the chain axis,
  # and the cut between strips falls on a group boundary.
  set keyed {}
  foreach key [dict keys $groups] {
    set sum 0
    foreach flop [dict get $groups $key] {
      incr sum [lindex $::scan_location($flop) $v_index]
    }
    lappend keyed [list $key [expr {$sum / [llength [dict get $groups $key]]}]]
  }
  set target [expr {double([llength $flops]) / [llength $ports]}]
  set strips {}
  set strip 0
  set taken 0
  foreach item [lsort -integer -index 1 $keyed] {
    set key [lindex $item 0]
    set size [llength [dict get $groups $key]]
    if {$strip < [llength $ports] - 1 && $taken + $size / 2.0 > $target * ($strip + 1)} {
      incr strip
    }
    dict lappend strips $strip $key
    incr taken $size
  }

  # Strips run from low to high v, and so do the scan_in pins.
  set pins_by_v {}
  foreach index $ports {
    lappend pins_by_v [list $index [lindex [scan_center [[$block findBTerm "scan_in\[$index\]"] getBBox]] $v_index]]
  }
  set strip 0
  foreach item [lsort -integer -index 1 $pins_by_v] {
    set index [lindex $item 0]
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set chain_entry [scan_center [$in_bterm getBBox]]
    set chain_exit [scan_center [$out_bterm getBBox]]
    set order [scan_order $groups [dict get $strips $strip] $chain_entry $u_index $u_start]
    set order [scan_tail $order $chain_exit]
    set last_net [scan_connect $order [$in_bterm getNet]]
    scan_drive_output $out_bterm $last_net

    set points [list $chain_entry]
    foreach flop $order {
      lappend points $::scan_location($flop)
    }
    lappend points $chain_exit
    dict set lengths $index [llength $order]
    lappend report_lines [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d wire_um %.1f tail %s" \
      $index $index $index [llength $order] [expr {double([scan_wire $points]) / $dbu}] [lindex $order end]]
    incr strip
  }
} else {
  # TOP CHAINS
  # Each top chain enters its partition chain straight from scan_in, as in
  # the RTL, and then runs through a share of the top's own flops to
  # scan_out. The partition chain lengths come from the partitions' own
  # stitching reports.
  set chain_lengths {}
  foreach inst $partitions {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $chain_lengths $master_name]} {
      continue
    }
    set level [expr {$master_name eq "spa_lsu" ? "lsu" : "cluster"}]
    set path "build/$level/reports/asap7/$level/base/scan_chains.rpt"
    if {[info exists ::env(SCAN_REPORT_[string toupper $level])]} {
      set path $::env(SCAN_REPORT_[string toupper $level])
    }
    set file [open $path]
    set found {}
    foreach line [split [read $file] \n] {
      if {[regexp {^chain ([0-9]+) \S+ \S+ length ([0-9]+)} $line -> index length]} {
        dict set found $index $length
      }
    }
    close $file
    if {![dict size $found]} {
      error "scan_stitch: no chain lengths in $path"
    }
    dict set chain_lengths $master_name $found
  }

  # Each scan_in port reaches one partition scan_in pin, through the port
  # buffer, its head register and any buffers or inverters on the long wire
  # from the north edge. The head shifts from the net that feeds its D, so
  # that it takes the same value in every mode, and it stays first in its
  # chain.
  set chains {}
  set heads {}
  foreach index $ports {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set pin NULL
    set head NULL
    for {set step 0} {$step < 32} {incr step} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
          set pin $iterm
        }
      }
      if {$pin ne "NULL"} {
        break
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] ne "D" || $head ne "NULL"} {
            error "scan_stitch: scan_in\[$index\] reaches [$inst getName] at [[$iterm getMTerm] getName]"
          }
          set head $inst
          [$inst findITerm SI] connect $net
          set next [[$inst findITerm QN] getNet]
        } else {
          set next [[$inst findITerm Y] getNet]
        }
        break
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    if {$pin eq "NULL"} {
      error "scan_stitch: scan_in\[$index\] reaches no partition"
    }
    if {$head eq "NULL"} {
      error "scan_stitch: scan_in\[$index\] reaches its partition through no head register"
    }
    dict set heads $index [$head getName]
    set inst [$pin getInst]
    regexp {\[([0-9]+)\]} [[$pin getMTerm] getName] -> inner
    set inner_length [expr {[dict get [dict get $chain_lengths [[$inst getMaster] getName]] $inner] + 1}]
    set exit_pin [$inst findITerm "scan_out\[$inner\]"]
    lappend chains [list $index $inst $inner $inner_length $exit_pin]
  }

  # The heads leave the pool of top flops.
  set head_names [dict values $heads]
  set kept {}
  foreach flop $flops {
    if {$flop ni $head_names} {
      lappend kept $flop
    }
  }
  set flops $kept
  dict for {key members} $groups {
    set kept {}
    foreach flop $members {
      if {$flop ni $head_names} {
        lappend kept $flop
      }
    }
    if {[llength $kept]} {
      dict set groups $key $kept
    } else {
      dict unset groups $key
    }
  }

  # Top flops are shared out to fill the chains to one level. A partition
  # chain already above that level gets none.
  set open_chains $chains
  while 1 {
    set sum [llength $flops]
    foreach chain $open_chains {
      incr sum [lindex $chain 3]
    }
    set level [expr {double($sum) / [llength $open_chains]}]
    set kept {}
    foreach chain $open_chains {
      if {[lindex $chain 3] < $level} {
        lappend kept $chain
      }
    }
    if {[llength $kept] == [llength $open_chains]} {
      break
    }
    set open_chains $kept
  }
  set shares {}
  set given 0
  foreach chain $open_chains {
    set share [expr {int($level - [lindex $chain 3])}]
    dict set shares [lindex $chain 0] $share
    incr given $share
  }
  foreach chain $open_chains {
    if {$given < [llength $flops]} {
      dict incr shares [lindex $chain 0]
      incr given
    }
  }

  # Chains take consecutive cuts of one serpentine over the top's flops,
  # walked from the south, in the order of their partition pins from the
  # south.
  set die [$block getDieArea]
  set south [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
  set serpentine [scan_order $groups [dict keys $groups] $south 1 [$die yMin]]
  set by_exit {}
  foreach chain $chains {
    lassign [scan_center [[lindex $chain 4] getBBox]] x y
    lappend by_exit [concat $chain $y]
  }
  set position 0
  foreach chain [lsort -integer -index 5 $by_exit] {
    lassign $chain index inst inner inner_length exit_pin
    set share 0
    if {[dict exists $shares $index]} {
      set share [dict get $shares $index]
    }
    set order [lrange $serpentine $position [expr {$position + $share - 1}]]
    incr position $share
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set chain_entry [scan_center [$exit_pin getBBox]]
    set chain_exit [scan_center [$out_bterm getBBox]]
    if {[llength $order]} {
      set order [scan_tail $order $chain_exit]
    }
    set entry_net [$exit_pin getNet]
    if {$entry_net eq "NULL"} {
      set entry_net [odb::dbNet_create $block "scan_partition_out_$index"]
      $exit_pin connect $entry_net
    }
    set last_net [scan_connect $order $entry_net]
    scan_drive_output $out_bterm $last_net

    set points [list $chain_entry]
    foreach flop $order {
      lappend points $::scan_location($flop)
    }
    lappend points $chain_exit
    set length [expr {$inner_length + [llength $order]}]
    dict set lengths $index $length
    lappend report_lines [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d partition %s scan_out\[%d\] %d top %d wire_um %.1f tail %s head %s" \
      $index $index $index $length [$inst getName] $inner [expr {$inner_length - 1}] [llength $order] \
      [expr {double([scan_wire $points]) / $dbu}] [expr {[llength $order] ? [lindex $order end] : "partition"}] \
      [dict get $heads $index]]
  }
  if {$position != [llength $serpentine]} {
    error "scan_stitch: $position of [llength $serpentine] top flops placed on chains"
  }
}

# REPORT
# Chains must balance within 10% of the shortest. A miss is written to the
# report, where the shift check fails on it, and the flow goes on so that the
# rest of the level can still be built.
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set balance [expr {$longest <= 1.1 * $shortest ? "ok" : "FAIL"}]
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file "design [$block getName] scan_flops [expr {[llength $flops] + ([info exists heads] ? [dict size $heads] : 0)}] chains [dict size $lengths] shortest $shortest longest $longest"
puts $file [format "balance %s spread %.1f%% limit 10%%" $balance $spread]
puts $file "bus groups walked whole $::scan_whole, spread flop by flop $::scan_split"
foreach line [lsort -dictionary $report_lines] {
  puts $file $line
}
close $file
puts [format "scan_stitch: %d chains, %d to %d flops, balance %s (%.1f%%)" \
  [dict size $lengths] $shortest $longest $balance $spread]
