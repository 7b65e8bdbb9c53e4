# FUNCTIONAL ECO ON THE TOP
# Release 1.3's RTL and testbench stay as they are, so that make still
# builds its databases. The change of release 1.4 is a patch in eco/, which
# is applied to a copy under build/eco/src, and a scripted stage on the
# top's final database.
ECO_SRC = build/eco/src
# The changed load-store unit's final files with the cluster's, and the views
# written from them (flow/lsu_eco.mk).
LSU_ECO_PARTITIONS = build/array_eco/partitions
LSU_ECO_VIEWS = build/array_eco/views
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/lsu_rtl.patch eco/lsu_tb.patch

# PATCHED SOURCES
# design.json for the top and designs/lsu.json for the load-store unit, both
# naming the patched copy.
$(ECO_SRC)/design.json: design.json designs/lsu.json $(wildcard rtl/*.v) $(wildcard tb/*.sv) $(ECO_PATCHES) \
    scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py designs/lsu.json $(ECO_SRC) > $(ECO_SRC)/designs/lsu.json.tmp
	mv $(ECO_SRC)/designs/lsu.json.tmp $(ECO_SRC)/designs/lsu.json
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

eco-sources: $(ECO_SRC)/design.json

# PATCHED NETLIST
# The patched RTL synthesized as the top's flow synthesizes it, into a work
# folder of its own. Sign-off proves the changed database against it.
ECO_WORK = build/array_eco
ECO_SYNTH = $(ECO_WORK)/results/asap7/array/base/1_2_yosys.v

$(ECO_SYNTH): $(ECO_SRC)/design.json flow/array/config.mk flow/common.mk
	$(call orfs,array) WORK_HOME=$(ECO_WORK) DESIGN_JSON=$(ECO_SRC)/design.json $(ECO_SYNTH)

array-eco-netlist: $(ECO_SYNTH)

.PHONY: eco-sources array-eco-netlist

# PATCH NETLIST
# The added logic alone (eco/array/spa_host_perf_patch.v), synthesized with
# the flow's own synthesis and cells, is what the stage brings into the
# routed database.
ECO_PATCH_SYNTH = $(ECO_WORK)/patch/results/asap7/array_patch/base/1_2_yosys.v

$(ECO_PATCH_SYNTH): eco/array/spa_host_perf_patch.v eco/array/patch.json eco/array/patch.sdc \
    flow/array_eco/patch.mk flow/common.mk
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/array_eco/patch.mk \
	  WORK_HOME=$(ECO_WORK)/patch NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $@

array-eco-patch: $(ECO_PATCH_SYNTH)

.PHONY: array-eco-patch

# DATABASE CHANGE
# make array-eco takes the top's final database (base/6_final.odb, after its
# clock ECO and hold ECO) through four steps, each in a flow variant of
# build/array of its own:
# - eco: the patch placed beside its logic on free sites, clocked, stitched
#   and globally routed (flow/array_eco/eco.tcl), then routed as the hold
#   ECO routes its cells (hold_eco_route.tcl)
# - htree: each H-tree net that joins a tree buffer to the pin beside it
#   below M6 routed again across M6 (flow/array_eco/htree_route.tcl), no
#   cell changed
# - ecohold: the release's slew, capacitance and hold repair with its own
#   margins (hold_eco.tcl) on that database, routed the same way, then the
#   flow's final report and GDS
ECO_RESULTS = build/array/results/asap7/array
ECO_BASE_SCAN_REPORT = build/array/reports/asap7/array/base/scan_chains.rpt
# The changed top is timed and merged with the changed load-store unit
# (flow/lsu_eco.mk, VIEWS FOR THE CHANGED TOP).
eco_orfs = $(call orfs,array) NUM_CORES=$(HOLD_ECO_CORES) HOLD_ECO_SETUP_MARGIN=$(HOLD_ECO_SETUP_MARGIN) \
  $(HOLD_ECO_CORNERS) FLOW_VARIANT=$(1) VIEWS=$(LSU_ECO_VIEWS) PARTITION_BUILD=$(LSU_ECO_PARTITIONS)
ECO_SKIP = $(ECO_RESULTS)/ecohold/hold_eco_skip_nets.txt

$(ECO_RESULTS)/eco/6_hold_eco_grt.odb: $(ECO_RESULTS)/base/6_final.odb $(ECO_PATCH_SYNTH) flow/array_eco/eco.tcl \
    flow/scripts/eco_patch.tcl $(LSU_ECO_VIEWS)/lsu.lef \
    $(addprefix flow/scripts/,hold_eco_load.tcl hold_eco_measure.tcl hold_eco_extract.tcl hold_eco_splice.tcl) \
    constraints/array_func.sdc constraints/array_shift.sdc
	$(call eco_orfs,eco) ECO_PATCH_NETLIST=$(ECO_PATCH_SYNTH) ECO_BASE_SCAN_REPORT=$(ECO_BASE_SCAN_REPORT) \
	  ECO_LSU_SCAN_REPORT=$(LSU_ECO_SCAN_REPORT) \
	  -f flow/steps.mk own-step STEP_SCRIPT=flow/array_eco/eco.tcl

$(ECO_RESULTS)/eco/6_1_fill.odb: $(ECO_RESULTS)/eco/6_hold_eco_grt.odb $(hold_eco_scripts)
	$(call eco_orfs,eco) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_route.tcl

# As in the release's hold ECO, a try that stops on GRT-0183 leaves that net
# alone in the next.
$(ECO_RESULTS)/htree/6_1_fill.odb: $(ECO_RESULTS)/eco/6_1_fill.odb flow/array_eco/htree_route.tcl \
    scripts/htree_layers.tcl $(addprefix flow/scripts/,hold_eco_scratch.tcl hold_eco_check.tcl)
	$(call eco_orfs,htree) -f flow/steps.mk own-step STEP_SCRIPT=flow/array_eco/htree_route.tcl

$(ECO_RESULTS)/ecohold/6_hold_eco_grt.odb: $(ECO_RESULTS)/htree/6_1_fill.odb flow/scripts/hold_eco.tcl \
    $(addprefix flow/scripts/,hold_eco_load.tcl hold_eco_measure.tcl hold_eco_extract.tcl)
	rm -f $(ECO_SKIP)
	for try in 1 2 3 4 5 6; do \
	  before=$$(cat $(ECO_SKIP) 2>/dev/null | wc -l); \
	  $(call eco_orfs,ecohold) HOLD_ECO_SOURCE=htree -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco.tcl && exit 0; \
	  after=$$(cat $(ECO_SKIP) 2>/dev/null | wc -l); \
	  test $$after -gt $$before || exit 1; \
	done; exit 1

$(ECO_RESULTS)/ecohold/6_final.odb: $(ECO_RESULTS)/ecohold/6_hold_eco_grt.odb $(hold_eco_scripts)
	$(call eco_orfs,ecohold) -f flow/steps.mk own-step STEP_SCRIPT=flow/scripts/hold_eco_route.tcl
	$(call eco_orfs,ecohold) do-6_report do-gds

array-eco: $(ECO_RESULTS)/ecohold/6_final.odb $(ECO_SYNTH)

.PHONY: array-eco

# PICTURE
# The changed top with the nets of both steps highlighted, in runs/array.
$(ECO_WORK)/image/eco_nets.txt: $(ECO_RESULTS)/ecohold/6_final.odb
	@mkdir -p $(@D)
	sort -u $(ECO_RESULTS)/eco/hold_eco_nets.txt $(ECO_RESULTS)/htree/htree_nets.txt \
	  $(ECO_RESULTS)/ecohold/hold_eco_nets.txt > $@

array-eco-image: $(ECO_WORK)/image/eco_nets.txt
	QT_QPA_PLATFORM=offscreen ECO_IMAGE_ODB=$(ECO_RESULTS)/ecohold/6_final.odb ECO_IMAGE_NETS=$< \
	  ECO_IMAGE_OUT=runs/array/eco.png openroad -no_splash -exit scripts/eco_image.tcl

.PHONY: array-eco-image
