# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNEL GRID
# Rails on M1 and M2 wherever rows are left, M5 straps over the rows, and M6
# and M7 straps over everything. The partitions bring their supply up to M5
# pins and the microcode macros to M4 bars, and both are joined from M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# BUMP MESH
# M8 and M9 straps are laid out from the bump lattice (flow/array/bumps.tcl),
# two of each rail under every bump row and column.
source flow/array/bumps.tcl
set spacing [expr {$bump_pitch / 2 - $strap_width}]
foreach layer {M9 M8} first [list $strap_offset_x $strap_offset_y] {
  foreach offset [list $first [expr {$first + $strap_pair}]] {
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing \
      -pitch $bump_pitch -offset $offset -starts_with POWER
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# The default cut arrays break the kit's via spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -macro -cells {spa_cluster spa_lsu} -voltage_domains CORE \
  -halo {1 2 1 2}
add_pdn_connect -grid partitions -layers {M5 M6}

# MICROCODE MACROS
# M5 straps cross each macro and drop onto its M4 bars. The offset keeps the
# last pair inside the bars' 16.62 um.
define_pdn_grid -name microcode -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1 2 1 2}
add_pdn_stripe -grid microcode -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.1
add_pdn_connect -grid microcode -layers {M4 M5}
add_pdn_connect -grid microcode -layers {M5 M6}

