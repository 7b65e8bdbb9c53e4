# PARTITION VIEWS
# The top reads each hardened partition as a LEF abstract and one Liberty
# model per corner (the typical one serves power and drop analysis), written from the partition's routed database with its
# extracted parasitics, and for SS and FF the registers' mean, earliest and
# latest clock latency (flow/array/view_latency.tcl). Set PARTITION_STAGE=3_place (or 2_floorplan) to work
# against an earlier stage, and PARTITION_BUILD to take the partitions from
# another build folder.
PARTITION_STAGE ?= 6_final
PARTITION_BUILD ?= build
VIEWS = $(WORK_HOME)/views
PARTITIONS = cluster lsu

define partition_views
$(VIEWS)/$(1).lef $(VIEWS)/$(1)_slow.lib $(VIEWS)/$(1)_fast.lib $(VIEWS)/$(1)_typ.lib \
    $(VIEWS)/$(1)_slow.latency $(VIEWS)/$(1)_fast.latency &: \
    $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/base/$(PARTITION_STAGE).odb \
    constraints/$(1)_func.sdc flow/array/abstract.tcl
	@mkdir -p $(VIEWS) $(WORK_HOME)/logs
	PARTITION_ODB=$$< PARTITION_SDC=constraints/$(1)_func.sdc PARTITION_CORNER=slow \
	  PARTITION_LIBS="$$(WC_NLDM_LIB_FILES) $$(KIT)/lib/NLDM/$(2).lib" \
	  PARTITION_LIB_OUT=$(VIEWS)/$(1)_slow.lib PARTITION_LATENCY_OUT=$(VIEWS)/$(1)_slow.latency PARTITION_LEF_OUT=$(VIEWS)/$(1).lef \
	  $$(OPENROAD_CMD) -no_splash -log $(WORK_HOME)/logs/views_$(1)_slow.log flow/array/abstract.tcl
	PARTITION_ODB=$$< PARTITION_SDC=constraints/$(1)_func.sdc PARTITION_CORNER=fast \
	  PARTITION_LIBS="$$(BC_NLDM_LIB_FILES) $$(KIT)/lib/NLDM/$(2).lib" \
	  PARTITION_LIB_OUT=$(VIEWS)/$(1)_fast.lib PARTITION_LATENCY_OUT=$(VIEWS)/$(1)_fast.latency \
	  $$(OPENROAD_CMD) -no_splash -log $(WORK_HOME)/logs/views_$(1)_fast.log flow/array/abstract.tcl
	PARTITION_ODB=$$< PARTITION_SDC=constraints/$(1)_func.sdc PARTITION_CORNER=typ \
	  PARTITION_LIBS="$$(TC_NLDM_LIB_FILES) $$(KIT)/lib/NLDM/$(2).lib" \
	  PARTITION_LIB_OUT=$(VIEWS)/$(1)_typ.lib \
	  $$(OPENROAD_CMD) -no_splash -log $(WORK_HOME)/logs/views_$(1)_typ.log flow/array/abstract.tcl
endef

$(eval $(call partition_views,cluster,fakeram_256x64))
$(eval $(call partition_views,lsu,fakeregfile_128x64))

# PARTITION CHAINS
# The top's stitching takes each partition chain's length from the database
# that the views come from, traced from its scan_in pin to its scan_out pin.
define partition_chains
$(VIEWS)/$(1)_chains.rpt: $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/base/$(PARTITION_STAGE).odb \
    flow/array/partition_chains.tcl
	@mkdir -p $(VIEWS) $(WORK_HOME)/logs
	PARTITION_ODB=$$< PARTITION_CHAINS_OUT=$$@ \
	  $$(OPENROAD_CMD) -no_splash -log $(WORK_HOME)/logs/chains_$(1).log flow/array/partition_chains.tcl
endef

$(foreach name,$(PARTITIONS),$(eval $(call partition_chains,$(name))))
$(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/3_3_place_gp.odb: \
    $(foreach name,$(PARTITIONS),$(VIEWS)/$(name)_chains.rpt)

export SCAN_REPORT_CLUSTER = $(VIEWS)/cluster_chains.rpt
export SCAN_REPORT_LSU = $(VIEWS)/lsu_chains.rpt

export ADDITIONAL_LEFS += $(foreach name,$(PARTITIONS),$(VIEWS)/$(name).lef)
export SLOW_LIB_FILES += $(foreach name,$(PARTITIONS),$(VIEWS)/$(name)_slow.lib)
export FAST_LIB_FILES += $(foreach name,$(PARTITIONS),$(VIEWS)/$(name)_fast.lib)

.PHONY: views
views: $(foreach name,$(PARTITIONS),$(VIEWS)/$(name).lef)

# PARTITION INSTANCES
# The synthesized netlist is cleaned of the black boxes' parameter lists
# before the flow reads it (flow/array/netlist.tcl). A stamp marks a cleaned
# netlist, so the step runs again after every new synthesis.
SYNTH_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

$(SYNTH_RESULTS)/1_synth.odb: $(SYNTH_RESULTS)/1_2_yosys.cleaned

$(SYNTH_RESULTS)/1_2_yosys.cleaned: $(SYNTH_RESULTS)/1_2_yosys.v flow/array/netlist.tcl
	tclsh flow/array/netlist.tcl $<
	touch $@

# PARTITION LAYOUT
# The top's GDS takes each partition's own routed GDS.
export ADDITIONAL_GDS += $(foreach name,$(PARTITIONS),$(PARTITION_BUILD)/$(name)/results/asap7/$(name)/base/6_final.gds)
