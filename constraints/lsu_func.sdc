source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have one typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan_en low. The implementation flow sets
  # SCAN_EN_FREE to leave it free, so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
# Every port is registered next to its pin. Of the 1,210 ps left after setup
# uncertainty, a spine port gives 450 ps to the partition and 760 ps to the
# spine's register and wires. The minimum delays keep the hold margin for
# paths between levels inside the partition: about 45 ps of OCV on the
# uncommon clock path, 8 ps of hold uncertainty, up to 25 ps between taps and
# about 10 ps of library hold at the spine register that captures an output.
# Outputs hold 90 ps past the mean clock and inputs accept data that moves
# 50 ps before it, so the top needs no hold buffers on these paths. The hold
# delay this takes at the fast corner costs about twice as much at the slow
# one, which a 250 ps partition side could not hold.
set outside [at_mean_arrival clk]

# AXI MASTER (south edge)
# The NoC router takes 560 ps of the top's cycle, and the top's port buffers
# and the short wires to this edge are given up to 140 ps, so the unit keeps
# 550 ps here instead of the 250 ps of a spine port.
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 700 $axi_inputs
set_input_delay {*}$outside -min -50 $axi_inputs
set_output_delay {*}$outside -max 700 $axi_outputs
set_output_delay {*}$outside -min -90 $axi_outputs

# SPINE EDGE (mem, cmd, stat and resets, north)
set north_inputs [get_ports {rst_n por_n mem_* cmd_*} -filter "direction == input"]
set north_outputs [get_ports {mem_* stat_*} -filter "direction == output"]
set_input_delay {*}$outside -max 800 $north_inputs
set_input_delay {*}$outside -min -50 $north_inputs
set_output_delay {*}$outside -max 800 $north_outputs
set_output_delay {*}$outside -min -90 $north_outputs

# SCAN
# scan_en, scan_in and scan_out move only in shift. Where the flow leaves
# scan_en free, they get the whole cycle, so that neither the enable's fanout
# tree nor hold repair at the chain ends is held to the functional budget.
set scan_max [expr {[info exists ::env(SCAN_EN_FREE)] ? 0 : 800}]
set_input_delay {*}$outside -max $scan_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min -50 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_max [get_ports scan_out*]
set_output_delay {*}$outside -min -90 [get_ports scan_out*]
