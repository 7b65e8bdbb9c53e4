set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# SWAP FLOPS
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour, on the same nets, with
# SE on scan_en. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# FLOPS LEFT WITHOUT SCAN
# The kit has no scan flop with an asynchronous reset, and DFFHQx4 has no
# twin, so any of these fails the step.
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] \
      && ![string match SDF* [$master getName]] \
      && ![string match ICG* [$master getName]]} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, [llength $unscanned] without scan"
if {[llength $unscanned]} {
  error "scan_swap: flops without a scan twin: [lrange $unscanned 0 19]"
}
