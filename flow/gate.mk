# PLACEMENT GATE
%-gate:
	$(call own,$*,flow/scripts/place_gate.tcl)

%-topcheck:
	$(call own,$*,scripts/check_top_floorplan.tcl)

# TOP NETLIST
# Synthesis of the top alone. The flow's synth target also reads the
# partitions' views, which CI places beside it.
array-netlist:
	$(call orfs,array) build/array/results/asap7/array/base/1_2_yosys.v
.PHONY: array-netlist

# TAP ARRIVALS
# One session a corner, on the top's database of TAP_STAGE. array-taps
# builds the levels first, so that a clean checkout gets the H-tree, its tap
# gates and their routing. array-tap-report reads the database as it stands.
TAP_STAGE ?= 6_final
array-taps:
	$(MAKE) --no-print-directory cluster-final lsu-final array-final
	$(MAKE) --no-print-directory array-tap-report

# Both corners report even when the first fails.
array-tap-report:
	@status=0; \
	$(call orfs,array) CORNERS=slow TAP_STAGE=$(TAP_STAGE) -f flow/steps.mk own-step STEP_SCRIPT=scripts/tap_report.tcl || status=1; \
	$(call orfs,array) CORNERS=fast TAP_STAGE=$(TAP_STAGE) -f flow/steps.mk own-step STEP_SCRIPT=scripts/tap_report.tcl || status=1; \
	exit $$status
.PHONY: array-taps array-tap-report
