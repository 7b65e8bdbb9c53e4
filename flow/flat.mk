# FLAT TIMING
# The top and both partitions are read as one netlist in sta, one session
# for each mode and corner. FLAT_PARASITICS=0 reads no SPEF, and
# FLAT_DEVELOPMENT=1 marks a run on anything but the final results. Neither
# kind of run gives a PASS.
FLAT = build/flat
FLAT_STAGE ?= 6_final
FLAT_PARASITICS ?= 1
FLAT_DEVELOPMENT ?= 0
FLAT_TIMEOUT ?= 3600

flat_result = build/$(1)/results/asap7/$(1)/base/$(2)
FLAT_ARRAY_NETLIST ?= $(call flat_result,array,$(FLAT_STAGE).v)
FLAT_CLUSTER_NETLIST ?= $(call flat_result,cluster,$(FLAT_STAGE).v)
FLAT_LSU_NETLIST ?= $(call flat_result,lsu,$(FLAT_STAGE).v)
FLAT_ARRAY_SPEF ?= $(call flat_result,array,6_final.spef)
FLAT_CLUSTER_SPEF ?= $(call flat_result,cluster,6_final.spef)
FLAT_LSU_SPEF ?= $(call flat_result,lsu,6_final.spef)

# LIBRARIES
# The standard-cell lists are the flow's own for the top, SS (WC) for the
# slow corner and FF (BC) for the fast one. The macros have one view each.
FLAT_KIT = $(FLOW_HOME)/platforms/asap7
FLAT_MACRO_LIBS ?= $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(FLAT_KIT)/lib/NLDM/$(macro).lib)
flat_kit_libs = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/array/config.mk WORK_HOME=$(FLAT)/flow print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//')
FLAT_SLOW_LIBS ?= $(call flat_kit_libs,WC)
FLAT_FAST_LIBS ?= $(call flat_kit_libs,BC)

flat_env = FLAT_ARRAY_NETLIST=$(FLAT_ARRAY_NETLIST) FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
  FLAT_LSU_NETLIST=$(FLAT_LSU_NETLIST) FLAT_ARRAY_SPEF=$(FLAT_ARRAY_SPEF) \
  FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) FLAT_LSU_SPEF=$(FLAT_LSU_SPEF) \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(if $(filter slow,$(2)),$(FLAT_SLOW_LIBS),$(FLAT_FAST_LIBS))" \
  FLAT_REPORTS=$(FLAT)/$(3)/$(1)_$(2)

# A session's log keeps everything, and its last lines are shown. timeout
# turns a hung session into a failure.
flat_run = mkdir -p $(FLAT)/$(3)/$(1)_$(2) && \
  $(call flat_env,$(1),$(2),$(3)) timeout $(FLAT_TIMEOUT) sta -no_splash -exit scripts/$(3).tcl \
    > $(FLAT)/$(3)/$(1)_$(2)/$(3).log 2>&1; \
  status=$$?; grep -v "^Warning 1212" $(FLAT)/$(3)/$(1)_$(2)/$(3).log | tail -n 24; exit $$status

# SESSIONS
FLAT_MODES = func shift
FLAT_CORNERS = slow fast

flat-timing-%:
	@$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),flat_timing)

clock-figures-%:
	@$(call flat_run,func,$*,clock_figures)

# Every session runs, and the target fails if one of them did.
flat-timing:
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  ($(call flat_run,$(mode),$(corner),flat_timing)) || status=1;)) exit $$status

clock-figures:
	@status=0; $(foreach corner,$(FLAT_CORNERS),\
	  ($(call flat_run,func,$(corner),clock_figures)) || status=1;) exit $$status

.PHONY: flat-timing clock-figures
