# HOLD ECO
# make LEVEL-hold-eco repairs hold on the level's routed and filled database
# (flow variant base) into the variant holdeco, then runs the flow's final
# report and GDS on that variant. HOLD_ECO_HOME points it at another work
# folder that holds a copy of the level's results.
HOLD_ECO_VARIANT = holdeco
# Detailed routing repeats exactly only at a fixed thread count.
HOLD_ECO_CORES = 3

hold_eco_orfs = $(call orfs,$(1)) NUM_CORES=$(HOLD_ECO_CORES) \
  FLOW_VARIANT=$(HOLD_ECO_VARIANT) $(if $(HOLD_ECO_HOME),WORK_HOME=$(HOLD_ECO_HOME))

define hold_eco_rules
$(1)-hold-eco:
	$$(call hold_eco_orfs,$(1)) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco.tcl
	$$(call hold_eco_orfs,$(1)) do-6_report do-gds

.PHONY: $(1)-hold-eco
endef

$(foreach level,$(LEVELS),$(eval $(call hold_eco_rules,$(level))))
