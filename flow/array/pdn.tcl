set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {double([$die xCenter]) / $dbu}]
set middle_y [expr {double([$die yCenter]) / $dbu}]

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
# Each rail's bumps lie on a 50 um lattice centred 12.5 um off the die's
# middle, VDD south-west of it and VSS north-east, so the two lattices are
# 25 um apart in both directions. Every bump gets two M9 straps of its own
# rail 12 um apart under it, and every bump row two M8 straps, so that the
# analysis can feed the grid at the M9 points under each 16 um bump.
set pitch 50.0
set pair 12.0
set width 1.6
set spacing [expr {$pitch / 2 - $width}]
foreach layer {M9 M8} middle [list $middle_x $middle_y] {
  set first [expr {fmod($middle - $pitch / 4 - $pair / 2 - $width / 2, $pitch)}]
  foreach offset [list $first [expr {$first + $pair}]] {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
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

