# FUNCTIONAL ECO ON THE LOAD-STORE UNIT
# The outstanding-write count of release 1.3 wraps at 256. The mend is
# eco/lsu_rtl.patch on the copy in build/eco/src (flow/array_eco.mk), and a
# scripted stage adds its logic to the unit's final database.
LSU_ECO_WORK = build/lsu_eco
LSU_ECO_SYNTH = $(LSU_ECO_WORK)/results/asap7/lsu/base/1_2_yosys.v

# PATCHED NETLIST
# The patched unit synthesized as its flow synthesizes it. Sign-off proves
# the changed database against it.
$(LSU_ECO_SYNTH): $(ECO_SRC)/design.json flow/lsu/config.mk flow/common.mk
	$(call orfs,lsu) WORK_HOME=$(LSU_ECO_WORK) DESIGN_JSON=$(ECO_SRC)/designs/lsu.json $(LSU_ECO_SYNTH)

lsu-eco-netlist: $(LSU_ECO_SYNTH)

# PATCH NETLIST
# The four added count bits and the empty term alone, synthesized with the
# flow's own synthesis and cells (eco/lsu/spa_lsu_wr_count_patch.v).
LSU_ECO_PATCH_SYNTH = $(LSU_ECO_WORK)/patch/results/asap7/lsu_patch/base/1_2_yosys.v

$(LSU_ECO_PATCH_SYNTH): eco/lsu/spa_lsu_wr_count_patch.v eco/lsu/patch.json eco/lsu/patch.sdc \
    flow/lsu_eco/patch.mk flow/common.mk
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lsu_eco/patch.mk \
	  WORK_HOME=$(LSU_ECO_WORK)/patch NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $@

lsu-eco-patch: $(LSU_ECO_PATCH_SYNTH)

.PHONY: lsu-eco-netlist lsu-eco-patch

# DATABASE CHANGE
# make lsu-eco takes the unit's final database (base/6_final.odb, after its
# clock ECO, hold ECO and threshold swaps) through two flow variants of
# build/lsu, as the top's ECO does:
# - eco: the patch placed beside its logic on free sites, clocked, stitched
#   and globally routed (flow/lsu_eco/eco.tcl), then routed as the hold ECO
#   routes its cells (hold_eco_route.tcl)
# - ecohold: the release's slew, capacitance and hold repair with its own
#   margins (hold_eco.tcl), routed the same way, then the flow's final report
#   and GDS
LSU_ECO_RESULTS = build/lsu/results/asap7/lsu
LSU_ECO_BASE_SCAN_REPORT = build/lsu/reports/asap7/lsu/base/scan_chains.rpt
LSU_ECO_SCAN_REPORT = build/lsu/reports/asap7/lsu/eco/scan_chains.rpt
lsu_eco_orfs = $(call orfs,lsu) NUM_CORES=$(HOLD_ECO_CORES) HOLD_ECO_SETUP_MARGIN=$(HOLD_ECO_SETUP_MARGIN) \
  $(HOLD_ECO_CORNERS) PRE_FINAL_REPORT_TCL=flow/lsu_eco/final_connect.tcl FLOW_VARIANT=$(1)
LSU_ECO_SKIP = $(LSU_ECO_RESULTS)/ecohold/hold_eco_skip_nets.txt

$(LSU_ECO_RESULTS)/eco/6_hold_eco_grt.odb: $(LSU_ECO_RESULTS)/base/6_final.odb $(LSU_ECO_PATCH_SYNTH) \
    flow/lsu_eco/eco.tcl flow/scripts/eco_patch.tcl \
    $(addprefix flow/scripts/,hold_eco_load.tcl hold_eco_measure.tcl hold_eco_extract.tcl hold_eco_splice.tcl) \
    constraints/lsu_func.sdc constraints/lsu_shift.sdc
	$(call lsu_eco_orfs,eco) ECO_PATCH_NETLIST=$(LSU_ECO_PATCH_SYNTH) ECO_BASE_SCAN_REPORT=$(LSU_ECO_BASE_SCAN_REPORT) \
	  -f flow/steps.mk own-step STEP_SCRIPT=flow/lsu_eco/eco.tcl

$(LSU_ECO_RESULTS)/eco/6_1_fill.odb: $(LSU_ECO_RESULTS)/eco/6_hold_eco_grt.odb $(hold_eco_scripts) flow/lsu_eco/final_connect.tcl
	$(call lsu_eco_orfs,eco) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_route.tcl

# As in the release's hold ECO, a try that stops on GRT-0183 leaves that net
# alone in the next.
$(LSU_ECO_RESULTS)/ecohold/6_hold_eco_grt.odb: $(LSU_ECO_RESULTS)/eco/6_1_fill.odb flow/scripts/hold_eco.tcl \
    $(addprefix flow/scripts/,hold_eco_load.tcl hold_eco_measure.tcl hold_eco_extract.tcl)
	rm -f $(LSU_ECO_SKIP)
	for try in 1 2 3 4 5 6; do \
	  before=$$(cat $(LSU_ECO_SKIP) 2>/dev/null | wc -l); \
	  $(call lsu_eco_orfs,ecohold) HOLD_ECO_SOURCE=eco -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco.tcl && exit 0; \
	  after=$$(cat $(LSU_ECO_SKIP) 2>/dev/null | wc -l); \
	  test $$after -gt $$before || exit 1; \
	done; exit 1

$(LSU_ECO_RESULTS)/ecohold/6_final.odb: $(LSU_ECO_RESULTS)/ecohold/6_hold_eco_grt.odb $(hold_eco_scripts)
	$(call lsu_eco_orfs,ecohold) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_route.tcl
	$(call lsu_eco_orfs,ecohold) do-6_report do-gds

lsu-eco: $(LSU_ECO_RESULTS)/ecohold/6_final.odb $(LSU_ECO_SYNTH)

.PHONY: lsu-eco

# VIEWS FOR THE CHANGED TOP
# The changed top reads the changed unit through the top's own view writer
# (flow/array/partitions.mk), from a partition folder that holds the
# changed unit's final files and the cluster's of release 1.3.
# LSU_ECO_PARTITIONS and LSU_ECO_VIEWS are set in flow/array_eco.mk, whose
# rules need them first.

$(LSU_ECO_PARTITIONS)/stamp: $(LSU_ECO_RESULTS)/ecohold/6_final.odb build/cluster/results/asap7/cluster/base/6_final.odb
	rm -rf $(LSU_ECO_PARTITIONS)
	mkdir -p $(LSU_ECO_PARTITIONS)/lsu/results/asap7/lsu/base $(LSU_ECO_PARTITIONS)/cluster/results/asap7/cluster/base
	for view in 6_final.odb 6_final.spef 6_final.gds; do \
	  ln -s $(abspath $(LSU_ECO_RESULTS))/ecohold/$$view $(LSU_ECO_PARTITIONS)/lsu/results/asap7/lsu/base/$$view && \
	  ln -s $(abspath build/cluster/results/asap7/cluster/base)/$$view $(LSU_ECO_PARTITIONS)/cluster/results/asap7/cluster/base/$$view || exit 1; \
	done
	touch $@

LSU_ECO_VIEW_FILES = $(foreach level,cluster lsu,$(foreach view,.lef _slow.lib _fast.lib _typ.lib \
  _slow.latency _fast.latency,$(LSU_ECO_VIEWS)/$(level)$(view)))

$(LSU_ECO_VIEWS)/lsu.lef: $(LSU_ECO_PARTITIONS)/stamp flow/array/abstract.tcl flow/array/partitions.mk
	$(call orfs,array) VIEWS=$(LSU_ECO_VIEWS) PARTITION_BUILD=$(LSU_ECO_PARTITIONS) $(LSU_ECO_VIEW_FILES)
	touch $@

lsu-eco-views: $(LSU_ECO_VIEWS)/lsu.lef

.PHONY: lsu-eco-views
