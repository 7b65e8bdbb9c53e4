# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M3 and M5, supply pins on the M5 straps for
# the top to join from M6. M3 and M5 both run north to south and never cross,
# so each joins the M2 rails on its own.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.054 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The macros carry their supply on M4 bars and obstruct M1 to M4 only, so the
# core's M5 straps run on over them, and this grid only drops vias from those
# straps onto each bar. A grid of its own with M5 straps over the macros
# (run 10) joined the bars but nothing of the core grid, since the
# core's M3 and M5 straps both run north to south and were cut around the
# macros: every macro's supply was open at sign-off (grid, lvs, macros, ir).
# At the 5.4 um pitch at least one VDD and one VSS strap crosses even the
# narrower register file (8.36 um).
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
