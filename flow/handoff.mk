# HAND-OFF VIEWS
# Everything integration takes for a level, from its routed database. The
# partitions' LEF and Liberty are the views the top itself is built against.
HANDOFF = build/handoff
final_dir = build/$(1)/results/asap7/$(1)/base
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

define handoff_common
$(HANDOFF)/$(1)/$(1).gds: $(call final_dir,$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call final_dir,$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(call final_dir,$(1))/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_func.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_shift.sdc: constraints/$(1)_shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_pins.csv: $(call final_dir,$(1))/6_final.odb flow/scripts/pin_order.tcl
	@mkdir -p $$(@D)
	PIN_DB=$$< PIN_ORDER_OUT=$$@ openroad -no_splash -exit flow/scripts/pin_order.tcl

$(1)-handoff: $(foreach file,$(1).gds $(1).v $(1).spef $(1)_func.sdc $(1)_shift.sdc $(1)_pins.csv \
    $(1).lef $(1)_slow.lib $(1)_fast.lib $(if $(filter-out array,$(1)),$(1)_typ.lib),$(HANDOFF)/$(1)/$(file))
.PHONY: $(1)-handoff
endef

$(foreach level,cluster lsu array,$(eval $(call handoff_common,$(level))))

# PARTITION VIEWS
# The same files the top reads (flow/array/partitions.mk).
define handoff_partition
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_slow.lib $(HANDOFF)/$(1)/$(1)_fast.lib $(HANDOFF)/$(1)/$(1)_typ.lib &: $(call final_dir,$(1))/6_final.odb
	$(call orfs,array) build/array/views/$(1).lef
	@mkdir -p $(HANDOFF)/$(1)
	cp build/array/views/$(1).lef build/array/views/$(1)_slow.lib build/array/views/$(1)_fast.lib build/array/views/$(1)_typ.lib $(HANDOFF)/$(1)/
endef

$(eval $(call handoff_partition,cluster))
$(eval $(call handoff_partition,lsu))

# TOP VIEWS
# One openroad session a corner, with the partitions' views of that corner.
TOP_LIBS_slow = $(KIT_LIB)/*_SS_*.lib* $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT_LIB)/$(macro).lib) build/array/views/cluster_slow.lib build/array/views/lsu_slow.lib
TOP_LIBS_fast = $(KIT_LIB)/*_FF_*.lib* $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT_LIB)/$(macro).lib) build/array/views/cluster_fast.lib build/array/views/lsu_fast.lib

top_view = PARTITION_ODB=$(call final_dir,array)/6_final.odb PARTITION_SDC=constraints/array_func.sdc \
  PARTITION_CORNER=$(1) PARTITION_LIBS="$$(ls $(TOP_LIBS_$(1)))" PARTITION_LIB_OUT=$(HANDOFF)/array/array_$(1).lib \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(HANDOFF)/array/array.lef $(HANDOFF)/array/array_slow.lib $(HANDOFF)/array/array_fast.lib &: \
    $(call final_dir,array)/6_final.odb $(call final_dir,array)/6_final.spef constraints/array_func.sdc flow/array/abstract.tcl
	@mkdir -p $(HANDOFF)/array
	$(call top_view,slow) PARTITION_LEF_OUT=$(HANDOFF)/array/array.lef \
	  openroad -no_splash -exit flow/array/abstract.tcl
	$(call top_view,fast) openroad -no_splash -exit flow/array/abstract.tcl

handoff: cluster-handoff lsu-handoff array-handoff
.PHONY: handoff
