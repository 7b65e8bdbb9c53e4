# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNEL GRID
# Rails on M1 and M2 wherever rows are left, M5 straps over the rows, M6
# straps wherever the partitions' own grid is not, and M7 straps over
# everything. The partitions bring their supply up to M5 pins and the
# microcode macros to M4 bars, and both are joined from M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# BUMP MESH
# M8 and M9 carry power only, so they take a dense mesh laid out from the bump
# lattice (flow/array/bumps.tcl). No partition pin is then more than 5 um of
# M7 away from an M8 strap of its rail.
source flow/array/bumps.tcl
foreach layer {M9 M8} offset [list $strap_offset_x $strap_offset_y] {
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset $offset -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# The default cut arrays break the kit's via spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# M6 over the partitions carries almost no signal, so it runs at twice the
# spine's density, with a via on each M5 pin every 2.7 um. M7 stays at the
# spine's pitch. Partition straps on M7 cut the core's M7 into stubs that
# pdngen joins with M8 slivers, two of them 0.56 um apart below the
# load-store unit, under the 1 um that long M8 edges need (M8.S.8).
define_pdn_grid -name partitions -macro -cells {spa_cluster spa_lsu} -voltage_domains CORE \
  -halo {1 2 1 2}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.513
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# MICROCODE MACROS
# M5 straps cross each macro and drop onto its M4 bars. The offset keeps the
# last pair inside the bars' 16.62 um.
define_pdn_grid -name microcode -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1 2 1 2}
add_pdn_stripe -grid microcode -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.1
add_pdn_connect -grid microcode -layers {M4 M5}
add_pdn_connect -grid microcode -layers {M5 M6}

