# PLACEMENT GATE
%-gate:
	$(call own,$*,flow/scripts/place_gate.tcl)

%-topcheck:
	$(call own,$*,scripts/check_top_floorplan.tcl)
