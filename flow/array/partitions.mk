# PARTITION VIEWS
# The top reads each hardened partition as a LEF abstract and one Liberty
# model per corner, written from the partition's own placed database. Set
# PARTITION_STAGE=2_floorplan to work against the floorplan before placement,
# and PARTITION_BUILD to take the partitions from another build folder.
PARTITION_STAGE ?= 3_place
PARTITION_BUILD ?= build
VIEWS = $(WORK_HOME)/views
PARTITIONS = cluster lsu

$(VIEWS)/%.lef $(VIEWS)/%_slow.lib $(VIEWS)/%_fast.lib: $(PARTITION_BUILD)/%/results/asap7/%/base/$(PARTITION_STAGE).odb \
    constraints/%_func.sdc flow/array/abstract.tcl
	@mkdir -p $(VIEWS) $(WORK_HOME)/logs
	PARTITION_ODB=$< PARTITION_SDC=constraints/$*_func.sdc PARTITION_CORNER=slow \
	  PARTITION_LIBS="$(WC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/$(MACROS_$*).lib" \
	  PARTITION_LIB_OUT=$(VIEWS)/$*_slow.lib PARTITION_LEF_OUT=$(VIEWS)/$*.lef \
	  $(OPENROAD_CMD) -no_splash -log $(WORK_HOME)/logs/views_$*_slow.log flow/array/abstract.tcl
	PARTITION_ODB=$< PARTITION_SDC=constraints/$*_func.sdc PARTITION_CORNER=fast \
	  PARTITION_LIBS="$(BC_NLDM_LIB_FILES) $(KIT)/lib/NLDM/$(MACROS_$*).lib" \
	  PARTITION_LIB_OUT=$(VIEWS)/$*_fast.lib \
	  $(OPENROAD_CMD) -no_splash -log $(WORK_HOME)/logs/views_$*_fast.log flow/array/abstract.tcl

MACROS_cluster = fakeram_256x64
MACROS_lsu = fakeregfile_128x64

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
