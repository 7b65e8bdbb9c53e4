FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 6

# The platform bars every *xp* cell, the HB delay cells among them. Those are
# freed for hold repair, and DFFHQx4 is barred because it has no scan twin.
# This must be set on the command line, where the platform can't overwrite it.
DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* HAxp5_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's stages run one after another, also under make -j, since the
# flow cannot build a stage's side files beside the stage before it.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

LEVELS = cluster lsu array
STAGES = synth floorplan place cts route final abstract
orfs_target = $(or $(filter-out final abstract,$(1)),$(if $(filter final,$(1)),finish,generate_abstract))

# OWN STEPS
own = $(call orfs,$(1)) -f flow/steps.mk own-step STEP_SCRIPT=$(2)

# A stage target runs every stage before it too, because the flow has no rule
# for some side files of a stage that has not run (2_1_floorplan.sdc).
upto = $(wordlist 1,$(lastword $(subst :, ,$(filter $(1):%,$(join $(STAGES),$(addprefix :,$(shell seq $(words $(STAGES)))))))),$(STAGES))

define level_rules
# The routed-database ECO (flow/eco.mk) runs after the flow's final stage
# and before its abstract, at every level in HOLD_ECO_LEVELS.
$(foreach stage,$(STAGES),$(1)-$(stage)):
	$$(call orfs,$(1)) $$(foreach stage,$$(filter-out abstract,$$(call upto,$$(subst $(1)-,,$$@))),$$(call orfs_target,$$(stage)))
	$$(if $$(filter final abstract,$$(subst $(1)-,,$$@)),$$(call hold_eco_stage,$(1)))
	$$(if $$(filter abstract,$$(subst $(1)-,,$$@)),$$(call orfs,$(1)) generate_abstract)

$(1)-outline:
	$$(call own,$(1),flow/scripts/outline.tcl)

$(1)-report:
	$$(call own,$(1),flow/scripts/placed_report.tcl)
	klayout -zz -r flow/scripts/layout_image.py -rd level=$(1)

# The routed picture under runs/ (flow/scripts/routed_image.py), from the
# ECO's final report where the level has the routed-database ECO.
$(1)-routed-image:
	klayout -zz -r flow/scripts/routed_image.py -rd level=$(1) -rd eco=$$(if $$(filter $(1),$$(HOLD_ECO_LEVELS)),1,0)

$(1)-cts-report:
	$$(call own,$(1),flow/scripts/cts_report.tcl)

$(1)-check:
	$$(call own,$(1),scripts/check_floorplan.tcl)

$(1)-clean:
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects

.PHONY: $(foreach stage,$(STAGES) outline report routed-image cts-report check clean,$(1)-$(stage))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/dft.mk
include flow/gate.mk
include flow/handoff.mk
include flow/checks.mk
include flow/flat.mk
include flow/signoff.mk
include flow/eco.mk
include flow/array_eco.mk
include flow/array_eco_checks.mk
include flow/lsu_eco.mk
include flow/formal.mk
