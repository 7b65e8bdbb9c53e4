# PLACEMENT GATE
%-gate:
	$(call own,$*,flow/scripts/place_gate.tcl)
