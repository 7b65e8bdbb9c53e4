# SLVT RECOVERY, PLANNING SESSION
# Started by vt_swap.tcl from the final stage's hook: loads the filled,
# routed database, extracts it and chooses the swaps, which vt_swap.tcl
# writes to VT_SWAP_PLAN_OUT. This session writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
source flow/scripts/vt_swap.tcl
