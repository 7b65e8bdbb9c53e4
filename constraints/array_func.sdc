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
# The microcode macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan_en low. The implementation flow sets
  # SCAN_EN_FREE to leave it free, so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports axi_* -filter "direction == output"]
set_load 8 [get_ports {ctl_* scan_out*} -filter "direction == output"]

set outside [at_mean_arrival clk]

# AXI MASTER
# The adjacent NoC router takes 560 ps of each cycle on both sides.
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 560 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 560 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# REGISTER PORT, RESETS AND SCAN
# The control processor and the chip's reset controller are remote and take
# 680 ps. Both resets arrive synchronous to clk and are timed as data.
set north_inputs [get_ports {ctl_* rst_n por_n} -filter "direction == input"]
set north_outputs [get_ports {ctl_*} -filter "direction == output"]
set_input_delay {*}$outside -max 680 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 680 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# SCAN
# scan_en, scan_in and scan_out move only in shift. This mode holds scan_en
# low and gives the scan data the register port's budget, in the flow too.
# Each scan_in ends at a head register next to its pin (scan_head_q in the
# RTL), so the budget covers a short wire only. Where the
# flow leaves scan_en free, the enable gets the whole cycle, so that its tree
# is not sized for a budget that only holds in shift.
set scan_max 680
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max $scan_max [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
