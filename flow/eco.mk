# ROUTED-DATABASE ECO
# make LEVEL-hold-eco repairs slew, capacitance and then hold on the
# level's routed and filled database (flow variant base) into the variant
# holdeco, routes the changed nets in a scratch session, checks them on the
# whole design and runs the flow's final report and GDS on that variant.
# The repair times sign-off's own modes and constraints, not the flow's.
# HOLD_ECO_HOME points it at another work folder laid out as the flow's
# (results/asap7/LEVEL/base with 6_1_fill.odb and 6_1_fill.sdc, and the
# final stage's 6_vt_swap.txt for a partition). For the levels in
# HOLD_ECO_LEVELS it is the last stage of LEVEL-final.
HOLD_ECO_VARIANT = holdeco
# Every level has it. The partitions were out of their final targets for a
# while: on lsu run 12 the hold repair, held to no setup margin, left 53
# input paths short of setup at SS once routed (up to 21.4 ps), and on
# cluster run 13 it took setup at SS from +40.4 to -19.0 ps (18 endpoints).
# With the setup margin below, the endpoint hold step (hold_eco.tcl) and
# congestion allowed in the incremental global route, run 13's ECO met hold
# at both partitions with setup kept (runs/cluster/route.rst and
# runs/lsu/route.rst, Run 13, ECO).
HOLD_ECO_LEVELS = cluster lsu array
# Setup slack at SS that the hold repair keeps on every path it delays, in
# ps. The repair times a new cell's nets on placement parasitics until they
# are routed, and with no margin the routed result lost setup: cluster run
# 13 from +40.4 to -19.0 ps, lsu run 12 up to 21.4 ps on 53 input paths.
HOLD_ECO_SETUP_MARGIN = 20
# Three threads, pinned, because detailed routing repeats exactly only at a
# fixed thread count. The ECO's figures in runs/ were made with three.
HOLD_ECO_CORES = 3

# The repair and its figures cover every corner that sign-off times, so the
# typical one is added to the flow's two. The top's typical view of each
# partition comes from the same views folder as its slow and fast ones.
HOLD_ECO_CORNERS = CORNERS="slow fast typ" \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(foreach name,$$(PARTITIONS),$$(VIEWS)/$$(name)_typ.lib)'

hold_eco_home = $(or $(HOLD_ECO_HOME),build/$(1))
hold_eco_results = $(call hold_eco_home,$(1))/results/asap7/$(1)
hold_eco_orfs = $(call orfs,$(1)) NUM_CORES=$(HOLD_ECO_CORES) HOLD_ECO_SETUP_MARGIN=$(HOLD_ECO_SETUP_MARGIN) \
  FLOW_VARIANT=$(HOLD_ECO_VARIANT) WORK_HOME=$(call hold_eco_home,$(1)) $(HOLD_ECO_CORNERS)
hold_eco_skip = $(call hold_eco_results,$(1))/$(HOLD_ECO_VARIANT)/hold_eco_skip_nets.txt
hold_eco_scripts = $(addprefix flow/scripts/,hold_eco_route.tcl hold_eco_scratch.tcl \
  hold_eco_splice.tcl hold_eco_check.tcl hold_eco_measure.tcl hold_eco_extract.tcl hold_eco_load.tcl)

# CLOCK ECO
# For the levels in CLOCK_ECO_LEVELS, a first round on the routed database
# makes only clock changes (flow/scripts/clock_eco.tcl, HOLD_ECO_MODE=clock)
# into the variant clockeco, routes them as the hold ECO routes its cells,
# and the hold ECO then starts from that variant. In the load-store unit it
# swaps cells on the latest registers' clock paths to faster threshold
# twins until no register arrives after CLOCK_ECO_LATEST_lsu at SS (ps,
# late with derates, from the clk pin) or setup stops it. At the top it
# swaps the partition taps' cells to threshold twins so that the
# partitions' register windows line up, and matches the spine taps to the
# partitions' registers, both on the routed parasitics.
CLOCK_ECO_VARIANT = clockeco
CLOCK_ECO_LEVELS = lsu array
# The flat skew budget less the load-store unit's tap: from the cluster's
# earliest register flat (442.7 ps) plus 100 ps, less the 236.7 ps between
# the unit's latest register flat and alone (top run 12 with partitions run
# 13, runs/flat_timing.rst), leaves 306.0 ps, and 6 ps of that are kept for
# the hold ECO and the rebuilt top (doc/plan.rst, Clock).
CLOCK_ECO_LATEST_lsu = 300
# SLVT share of the core cells that the swaps may reach, 1% under the
# specification's 25%.
CLOCK_ECO_SLVT = 0.24
hold_eco_source = $(if $(filter $(1),$(CLOCK_ECO_LEVELS)),$(CLOCK_ECO_VARIANT),base)
clock_eco_orfs = $(call orfs,$(1)) NUM_CORES=$(HOLD_ECO_CORES) HOLD_ECO_SETUP_MARGIN=$(HOLD_ECO_SETUP_MARGIN) \
  FLOW_VARIANT=$(CLOCK_ECO_VARIANT) WORK_HOME=$(call hold_eco_home,$(1)) $(HOLD_ECO_CORNERS) \
  HOLD_ECO_MODE=clock CLOCK_ECO_SLVT=$(CLOCK_ECO_SLVT) $(if $(CLOCK_ECO_LATEST_$(1)),CLOCK_ECO_LATEST=$(CLOCK_ECO_LATEST_$(1)))

define clock_eco_rules
$(call hold_eco_results,$(1))/$(CLOCK_ECO_VARIANT)/6_hold_eco_grt.odb: \
    $(call hold_eco_results,$(1))/base/6_1_fill.odb flow/scripts/hold_eco.tcl flow/scripts/clock_eco.tcl \
    flow/array/view_latency.tcl \
    $(addprefix flow/scripts/,hold_eco_load.tcl hold_eco_measure.tcl hold_eco_extract.tcl) \
    constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	$$(call clock_eco_orfs,$(1)) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco.tcl

# The final stage's threshold swaps go with the database, for the hold
# ECO that starts from it.
$(call hold_eco_results,$(1))/$(CLOCK_ECO_VARIANT)/6_1_fill.odb: \
    $(call hold_eco_results,$(1))/$(CLOCK_ECO_VARIANT)/6_hold_eco_grt.odb $(hold_eco_scripts)
	$$(call clock_eco_orfs,$(1)) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_route.tcl
	test ! -f $(call hold_eco_results,$(1))/base/6_vt_swap.txt || \
	  cp -p $(call hold_eco_results,$(1))/base/6_vt_swap.txt $(call hold_eco_results,$(1))/$(CLOCK_ECO_VARIANT)/

$(1)-clock-eco: $(call hold_eco_results,$(1))/$(CLOCK_ECO_VARIANT)/6_1_fill.odb

.PHONY: $(1)-clock-eco
endef

$(foreach level,$(CLOCK_ECO_LEVELS),$(eval $(call clock_eco_rules,$(level))))

define hold_eco_rules
# A try that stops on GRT-0183 adds a net to hold_eco_skip_nets.txt
# (hold_eco.tcl), and the next try leaves it alone. Any other stop, or a try
# that adds no net, ends the stage.
$(call hold_eco_results,$(1))/$(HOLD_ECO_VARIANT)/6_hold_eco_grt.odb: \
    $(call hold_eco_results,$(1))/$(call hold_eco_source,$(1))/6_1_fill.odb flow/scripts/hold_eco.tcl \
    $(addprefix flow/scripts/,hold_eco_load.tcl hold_eco_measure.tcl hold_eco_extract.tcl) \
    constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	rm -f $(call hold_eco_skip,$(1))
	for try in 1 2 3 4 5 6; do \
	  before=$$$$(cat $(call hold_eco_skip,$(1)) 2>/dev/null | wc -l); \
	  $$(call hold_eco_orfs,$(1)) HOLD_ECO_SOURCE=$(call hold_eco_source,$(1)) \
	    -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco.tcl && exit 0; \
	  after=$$$$(cat $(call hold_eco_skip,$(1)) 2>/dev/null | wc -l); \
	  test $$$$after -gt $$$$before || exit 1; \
	done; exit 1

$(call hold_eco_results,$(1))/$(HOLD_ECO_VARIANT)/6_final.odb: \
    $(call hold_eco_results,$(1))/$(HOLD_ECO_VARIANT)/6_hold_eco_grt.odb $(hold_eco_scripts)
	$$(call hold_eco_orfs,$(1)) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_route.tcl
	$$(call hold_eco_orfs,$(1)) do-6_report do-gds

$(1)-hold-eco: $(call hold_eco_results,$(1))/$(HOLD_ECO_VARIANT)/6_final.odb

# FINAL VIEWS
# The ECO's final files replace the flow's in the base variant, which
# sign-off, the hand-off and the top read. base/6_1_fill.odb stays the
# routed database before the ECO and remains its source. The copies keep
# their times, so that copying again does not make the top's views out of
# date.
$(1)-hold-eco-final: $(1)-hold-eco
	for view in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_1_merged.gds 6_final.gds; do \
	  cp -p $(call hold_eco_results,$(1))/$(HOLD_ECO_VARIANT)/$$$$view \
	    $(call hold_eco_results,$(1))/base/$$$$view || exit 1; \
	done

.PHONY: $(1)-hold-eco $(1)-hold-eco-final
endef

$(foreach level,$(LEVELS),$(eval $(call hold_eco_rules,$(level))))

# Stage of LEVEL-final and LEVEL-abstract (Makefile) for HOLD_ECO_LEVELS.
hold_eco_stage = $(if $(filter $(1),$(HOLD_ECO_LEVELS)),$(MAKE) --no-print-directory $(1)-hold-eco-final)

# HOLD MARGIN TAKEN BY ROUTING
# make LEVEL-hold-margin compares hold at FF on the routed database with the
# tree database of the same run (doc/plan.rst, Hold margin taken by
# routing). HOLD_MARGIN_RESULTS names the folder that holds 4_cts.odb and
# 6_final.odb, .sdc and .spef, the level's base results by default. The
# tree step reads clock wire as M6 at the top and as M3 in a partition.
HOLD_MARGIN = build/hold-margin
hold_margin_results = $(abspath $(or $(HOLD_MARGIN_RESULTS),build/$(1)/results/asap7/$(1)/base))
hold_margin_orfs = $(call orfs,$(1)) NUM_CORES=$(HOLD_ECO_CORES) WORK_HOME=$(HOLD_MARGIN)/$(1) \
  VIEWS=$(abspath build/array/views) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_margin.tcl

define hold_margin_rules
$(1)-hold-margin:
	@mkdir -p $(HOLD_MARGIN)/$(1)
	HOLD_MARGIN_ODB=$(call hold_margin_results,$(1))/6_final.odb \
	  HOLD_MARGIN_SDC=$(call hold_margin_results,$(1))/6_final.sdc \
	  HOLD_MARGIN_SPEF=$(call hold_margin_results,$(1))/6_final.spef \
	  HOLD_MARGIN_ENDPOINTS=$(abspath $(HOLD_MARGIN))/$(1)/endpoints.txt \
	  $$(call hold_margin_orfs,$(1)) FLOW_VARIANT=routed
	HOLD_MARGIN_ODB=$(call hold_margin_results,$(1))/4_cts.odb \
	  HOLD_MARGIN_SDC=$(call hold_margin_results,$(1))/6_final.sdc \
	  HOLD_MARGIN_CLOCK_LAYER=$(if $(filter array,$(1)),M6,M3) \
	  HOLD_MARGIN_ENDPOINTS=$(abspath $(HOLD_MARGIN))/$(1)/endpoints.txt \
	  HOLD_MARGIN_REPORT=$(abspath $(HOLD_MARGIN))/$(1)/margin.rpt \
	  $$(call hold_margin_orfs,$(1)) FLOW_VARIANT=tree

.PHONY: $(1)-hold-margin
endef

$(foreach level,$(LEVELS),$(eval $(call hold_margin_rules,$(level))))
