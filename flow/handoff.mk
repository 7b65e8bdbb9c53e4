# HAND-OFF VIEWS
# Everything integration takes for a level, from its signing database.
# HANDOFF_RESULTS_<level> points a level at another results folder, for
# example a copy of the routed partitions while their flow runs again.
HANDOFF ?= build/handoff
HANDOFF_RESULTS_cluster ?= build/cluster/results/asap7/cluster/base
HANDOFF_RESULTS_lsu ?= build/lsu/results/asap7/lsu/base
HANDOFF_RESULTS_array ?= build/array/results/asap7/array/base
HANDOFF_LEVELS = cluster lsu array
HANDOFF_CORNERS = slow fast typ
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
HANDOFF_TIMEOUT ?= 3600

# The top's flow writes the partitions' models with flow/array/abstract.tcl.
# Their input constraints lack the partition's OCV and hold at one slew
# only, so the hand-off writes every model with its own writer (Integration
# notes, View accuracy). HANDOFF_WRITER=flow/array/abstract.tcl writes the
# flow's kind of model, for a comparison.
HANDOFF_WRITER ?= scripts/handoff/timing_view.tcl

handoff_macro_cluster = fakeram_256x64
handoff_macro_lsu = fakeregfile_128x64
handoff_macro_array = fakeram_256x128
handoff_file = $(HANDOFF)/$(1)/$(1)$(2)

# LIBRARIES
# The platform's own lists: SS (WC) for slow, FF (BC) for fast and TT (TC)
# for typical. They are asked for only when a goal needs them.
handoff_kit_libs = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/array/config.mk WORK_HOME=$(HANDOFF)/flow print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: *//')
ifneq ($(filter handoff% %-handoff pin-order% $(HANDOFF)/%,$(MAKECMDGOALS)),)
HANDOFF_LIBS_slow := $(call handoff_kit_libs,WC)
HANDOFF_LIBS_fast := $(call handoff_kit_libs,BC)
HANDOFF_LIBS_typ := $(call handoff_kit_libs,TC)
endif

# The top's views and parasitics read the partitions' views of the same
# corner. The pin order and the budgets need the level's own cells only.
handoff_own_libs = $(HANDOFF_LIBS_$(2)) $(HANDOFF_KIT)/lib/NLDM/$(handoff_macro_$(1)).lib
handoff_libs = $(call handoff_own_libs,$(1),$(2)) \
  $(if $(filter array,$(1)),$(foreach partition,cluster lsu,$(call handoff_file,$(partition),_$(2).lib)))

define handoff_level
$(call handoff_file,$(1),.gds): $(HANDOFF_RESULTS_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_file,$(1),.v): $(HANDOFF_RESULTS_$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The flow extracts with the kit's one set of RC rules, so the same SPEF
# serves every corner.
$(call handoff_file,$(1),.spef): $(HANDOFF_RESULTS_$(1))/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_file,$(1),_func.sdc): constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_file,$(1),_shift.sdc): constraints/$(1)_shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_file,$(1),_pins.csv): $(HANDOFF_RESULTS_$(1))/6_final.odb constraints/$(1)_func.sdc \
    flow/scripts/pin_order.tcl scripts/handoff/port_budgets.tcl
	$$(call pin_order_run,$(1),$$@)

$(call handoff_file,$(1),_budgets.csv): $(HANDOFF_RESULTS_$(1))/6_final.odb constraints/$(1)_func.sdc \
    scripts/handoff/budgets.tcl scripts/handoff/port_budgets.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	BUDGET_DB=$$< BUDGET_SDC=constraints/$(1)_func.sdc BUDGET_OUT=$$@ \
	  BUDGET_LIBS="$$(call handoff_own_libs,$(1),slow)" \
	  openroad -no_splash -threads 1 -exit scripts/handoff/budgets.tcl > $(HANDOFF)/logs/$(1)_budgets.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/logs/$(1)_budgets.log; rm -f $$@; exit 1; }

# TIMING VIEWS
# One openroad session a corner, because with several corners loaded the
# fast view takes the slow clock-to-output delays. The slow session writes
# the LEF abstract too.
$(call handoff_file,$(1),.lef) $(call handoff_file,$(1),_slow.lib) &: \
    $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef constraints/$(1)_func.sdc \
    $(HANDOFF_WRITER) $(if $(filter array,$(1)),$(call handoff_file,cluster,_slow.lib) $(call handoff_file,lsu,_slow.lib))
	$$(call handoff_view,$(1),slow,PARTITION_LEF_OUT=$(call handoff_file,$(1),.lef))

$(call handoff_file,$(1),_fast.lib): $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
    constraints/$(1)_func.sdc $(HANDOFF_WRITER) \
    $(if $(filter array,$(1)),$(call handoff_file,cluster,_fast.lib) $(call handoff_file,lsu,_fast.lib))
	$$(call handoff_view,$(1),fast)

$(call handoff_file,$(1),_typ.lib): $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RESULTS_$(1))/6_final.spef \
    constraints/$(1)_func.sdc $(HANDOFF_WRITER) \
    $(if $(filter array,$(1)),$(call handoff_file,cluster,_typ.lib) $(call handoff_file,lsu,_typ.lib))
	$$(call handoff_view,$(1),typ)

$(1)-handoff: $(foreach suffix,.gds .v .spef _func.sdc _shift.sdc _pins.csv .lef _slow.lib _fast.lib _typ.lib \
    $(if $(filter array,$(1)),,_budgets.csv),$(call handoff_file,$(1),$(suffix)))
.PHONY: $(1)-handoff
endef

pin_order_run = mkdir -p $(dir $(2)) $(HANDOFF)/logs; \
  PIN_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb PIN_SDC=constraints/$(1)_func.sdc PIN_ORDER_OUT=$(2) \
  PIN_LIBS="$(call handoff_own_libs,$(1),slow)" \
  openroad -no_splash -threads 1 -exit flow/scripts/pin_order.tcl > $(HANDOFF)/logs/$(1)_pins.log 2>&1 \
  || { tail -n 5 $(HANDOFF)/logs/$(1)_pins.log; rm -f $(2); exit 1; }

# The session's own copy of the SDC and its log stay in the work folder, and
# only the Liberty file moves to the level's folder. The partitions' models
# are written with scan_en left free, as the top's flow writes them, and the
# top's own models hold scan_en low, as func does.
handoff_view = mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work; \
  PARTITION_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb PARTITION_SDC=constraints/$(1)_func.sdc \
  $(if $(filter array,$(1)),,SCAN_EN_FREE=1) \
  PARTITION_CORNER=$(2) PARTITION_LIBS="$(call handoff_libs,$(1),$(2))" \
  PARTITION_LIB_OUT=$(HANDOFF)/work/$(1)_$(2).lib PLATFORM_DIR=$(HANDOFF_KIT) $(3) \
  timeout $(HANDOFF_TIMEOUT) openroad -no_splash -threads 1 -exit $(HANDOFF_WRITER) \
  > $(HANDOFF)/work/$(1)_$(2).log 2>&1 || { tail -n 5 $(HANDOFF)/work/$(1)_$(2).log; exit 1; }; \
  mv $(HANDOFF)/work/$(1)_$(2).lib $(call handoff_file,$(1),_$(2).lib)

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff)
.PHONY: handoff

# PIN ORDER
# The committed pin order of each level is a copy of the generated one.
# pin-order writes it again, and pin-order-check fails where the two differ.
PIN_ORDER = doc/pins

pin-order: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_file,$(level),_pins.csv))
	@mkdir -p $(PIN_ORDER)
	$(foreach level,$(HANDOFF_LEVELS),cp $(call handoff_file,$(level),_pins.csv) $(PIN_ORDER)/$(level)_pins.csv;)

pin-order-check:
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -s $(HANDOFF)/pin-check/$${level}_pins.csv || status=1; \
	  if cmp -s $(HANDOFF)/pin-check/$${level}_pins.csv $(PIN_ORDER)/$${level}_pins.csv; then \
	    echo "PASS pin_order $$level: $(PIN_ORDER)/$${level}_pins.csv is the file generated now"; \
	  else \
	    echo "FAIL pin_order $$level: $(PIN_ORDER)/$${level}_pins.csv differs from $(HANDOFF)/pin-check/$${level}_pins.csv or is missing"; \
	    status=1; \
	  fi; \
	done; exit $$status

# The check writes each file afresh.
$(HANDOFF)/pin-check/%_pins.csv: FORCE
	@$(call pin_order_run,$*,$@)

FORCE:

.PHONY: pin-order pin-order-check

# READ-BACK
# Each view of the hand-off folder is read once: the LEF into openroad, and
# the SPEF with the netlist and then each Liberty into sta, one corner a
# session. The target builds nothing, so a missing view fails it. Every
# session prints one verdict.
HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_TECH_LEF = $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef

handoff_session = session_log=$(HANDOFF_CHECK)/$(1).log; \
  HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$(3) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
  HANDOFF_LIBS="$(if $(3),$(call handoff_libs,$(2),$(3)))" \
  timeout $(HANDOFF_TIMEOUT) $(4) -no_splash -exit scripts/handoff/$(5).tcl > $$session_log 2>&1; \
  code=$$?; \
  grep -E '^(PASS|FAIL) ' $$session_log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL ' $$session_log; then \
    echo "FAIL handoff $(5) $(2) $(3): $(4) stopped with status $$code (see $$session_log)"; \
  elif [ $$code -eq 0 ] && ! grep -q '^PASS ' $$session_log; then \
    echo "FAIL handoff $(5) $(2) $(3): no verdict (see $$session_log)"; code=1; \
  fi; \
  [ $$code -eq 0 ] || failed=$$((failed + 1))

handoff-check:
	@mkdir -p $(HANDOFF_CHECK); failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_session,lef_$(level),$(level),,openroad -threads 1,read_lef);) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,spef_$(level)_$(corner),$(level),$(corner),sta,read_spef);)) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,liberty_$(level)_$(corner),$(level),$(corner),sta,read_liberty);)) \
	for level in $(HANDOFF_LEVELS); do \
	  if cmp -s $(HANDOFF)/$$level/$${level}_pins.csv $(PIN_ORDER)/$${level}_pins.csv; then \
	    echo "PASS handoff pin_order $$level: $(PIN_ORDER)/$${level}_pins.csv is the hand-off's"; \
	  else \
	    echo "FAIL handoff pin_order $$level: $(PIN_ORDER)/$${level}_pins.csv differs from $(HANDOFF)/$$level/$${level}_pins.csv or is missing"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(foreach suffix,.gds _func.sdc _shift.sdc $(if $(filter array,$(level)),,_budgets.csv),$(call handoff_file,$(level),$(suffix)))); do \
	  if [ ! -s $$file ]; then echo "FAIL handoff files: $$file is missing or empty"; failed=$$((failed + 1)); fi; \
	done; \
	echo "handoff-check: $$failed failed"; test $$failed -eq 0

.PHONY: handoff-check

# VIEW ACCURACY
# The top is timed on the partitions' Liberty views and then flat, on the
# same netlists and SPEF of the hand-off folder, at SS and FF in func. The
# worst paths between the partitions and the spine registers or the top's
# ports are set side by side, keyed by the end outside the partition. The
# top's own model is then timed at its ports with the budgets of the flat
# session and compared with flat timing port by port.
HANDOFF_TIMING = $(HANDOFF)/timing
HANDOFF_TIMING_CORNERS = slow fast

# An end fails where the views read more setup or hold slack than flat
# timing by more than these margins, in ps, which integration keeps when it
# times with the views (Integration notes, View accuracy).
HANDOFF_VIEW_MARGIN = 10 6

# HANDOFF_TRACE names spine register pins or ports whose worst paths into
# and out of the partitions are reported stage by stage in both timings.
HANDOFF_TRACE ?=

handoff-timing-%:
	@mkdir -p $(HANDOFF_TIMING)
	VIEW_CORNER=$* VIEW_LIBS="$(call handoff_libs,array,$*)" \
	  VIEW_NETLIST=$(call handoff_file,array,.v) VIEW_SPEF=$(call handoff_file,array,.spef) \
	  VIEW_SDC=constraints/array_func.sdc CROSSING_OUT=$(HANDOFF_TIMING)/views_$*.txt \
	  TRACE_ENDS='$(HANDOFF_TRACE)' TRACE_OUT=$(HANDOFF_TIMING)/views_trace_$*.rpt \
	  timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit scripts/handoff/view_timing.tcl \
	  > $(HANDOFF_TIMING)/views_$*.log 2>&1 || { grep -E "FAIL|Error" $(HANDOFF_TIMING)/views_$*.log | tail -n 5; exit 1; }
	FLAT_ARRAY_NETLIST=$(call handoff_file,array,.v) FLAT_CLUSTER_NETLIST=$(call handoff_file,cluster,.v) \
	  FLAT_LSU_NETLIST=$(call handoff_file,lsu,.v) FLAT_ARRAY_SPEF=$(call handoff_file,array,.spef) \
	  FLAT_CLUSTER_SPEF=$(call handoff_file,cluster,.spef) FLAT_LSU_SPEF=$(call handoff_file,lsu,.spef) \
	  FLAT_PARASITICS=1 FLAT_DEVELOPMENT=0 FLAT_MODE=func FLAT_CORNER=$* FLAT_LIBS="$(HANDOFF_LIBS_$*)" \
	  FLAT_MACRO_LIBS="$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(HANDOFF_KIT)/lib/NLDM/$(macro).lib)" \
	  FLAT_REPORTS=$(HANDOFF_TIMING)/flat_$* CROSSING_OUT=$(HANDOFF_TIMING)/flat_$*.txt PORTS_OUT=$(HANDOFF_TIMING)/flat_ports_$*.txt \
	  TRACE_ENDS='$(HANDOFF_TRACE)' TRACE_OUT=$(HANDOFF_TIMING)/flat_trace_$*.rpt \
	  timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit scripts/handoff/flat_crossings.tcl \
	  > $(HANDOFF_TIMING)/flat_$*.log 2>&1 || { grep -E "FAIL|Error" $(HANDOFF_TIMING)/flat_$*.log | tail -n 5; exit 1; }
	VIEW_CORNER=$* VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_MODEL=$(call handoff_file,array,_$*.lib) \
	  VIEW_SDC=constraints/array_func.sdc VIEW_REFERENCE=$(HANDOFF_TIMING)/flat_ports_$*.txt.reference \
	  VIEW_WORK=$(HANDOFF_TIMING)/ports_$* PORTS_OUT=$(HANDOFF_TIMING)/model_ports_$*.txt \
	  timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit scripts/handoff/port_timing.tcl \
	  > $(HANDOFF_TIMING)/model_ports_$*.log 2>&1 || { grep -E "FAIL|Error" $(HANDOFF_TIMING)/model_ports_$*.log | tail -n 5; exit 1; }
	@status=0; \
	tclsh scripts/handoff/compare_crossings.tcl $* $(HANDOFF_TIMING)/flat_$*.txt $(HANDOFF_TIMING)/views_$*.txt crossings \
	  $(HANDOFF_VIEW_MARGIN) > $(HANDOFF_TIMING)/accuracy_$*.txt || status=1; \
	tclsh scripts/handoff/compare_crossings.tcl $* $(HANDOFF_TIMING)/flat_ports_$*.txt $(HANDOFF_TIMING)/model_ports_$*.txt ports \
	  $(HANDOFF_VIEW_MARGIN) >> $(HANDOFF_TIMING)/accuracy_$*.txt || status=1; \
	cat $(HANDOFF_TIMING)/accuracy_$*.txt; exit $$status

handoff-timing: $(foreach corner,$(HANDOFF_TIMING_CORNERS),handoff-timing-$(corner))

.PHONY: handoff-timing
