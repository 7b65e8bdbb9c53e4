# OWN CHECKS
# Each check reads a level's database, by default the routed one of the
# stage named here, and prints one PASS or FAIL line. CHECK_INPUT names
# another database or a netlist (.v) for a single level, and CHECK_LIMIT
# another limit.
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD ?= openroad
CHECK_STAGE ?= 6_final
CHECKS = build/checks
KIT_DIR = $(FLOW_HOME)/platforms/asap7

check_input = $(or $(CHECK_INPUT),build/$(1)/results/asap7/$(1)/base/$(CHECK_STAGE).odb)
# The partitions' abstracts that the top's database reads.
CHECK_VIEWS ?= build/array/views

# A failure to run (a crash, a missing line) prints its own FAIL line, so
# that every check ends in exactly one verdict.
define run_check
@mkdir -p $(CHECKS)/$(1)
@CHECK_LEVEL=$(1) CHECK_TOP=spa_$(1) CHECK_INPUT=$(call check_input,$(1)) \
  CHECK_LEFS="$(if $(filter array,$(1)),$(CHECK_VIEWS)/cluster.lef $(CHECK_VIEWS)/lsu.lef)" \
  PLATFORM_DIR=$(KIT_DIR) $(OPENROAD) -no_splash -threads 1 -exit scripts/check_$(2).tcl \
  > $(CHECKS)/$(1)/$(2).log 2>&1; \
  status=$$?; \
  grep -E '^(PASS|FAIL|$(3) )' $(CHECKS)/$(1)/$(2).log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS)/$(1)/$(2).log; then \
    echo "FAIL $(3) $(1): openroad stopped with status $$status (see $(CHECKS)/$(1)/$(2).log)"; \
  elif [ $$status -eq 0 ] && ! grep -q '^PASS' $(CHECKS)/$(1)/$(2).log; then \
    echo "FAIL $(3) $(1): no verdict (see $(CHECKS)/$(1)/$(2).log)"; status=1; \
  fi; \
  exit $$status
endef

define check_rules
$(1)-holdshare:
	$$(call run_check,$(1),hold_buffers,hold_share)

$(1)-slvt:
	$$(call run_check,$(1),slvt,slvt_share)

.PHONY: $(1)-holdshare $(1)-slvt
endef

$(foreach level,cluster lsu array,$(eval $(call check_rules,$(level))))

# UTILIZATION
# Only the hardened partitions have a utilization target.
cluster-util lsu-util: %-util:
	$(call run_check,$*,utilization,utilization)

.PHONY: cluster-util lsu-util

# H-TREE LAYERS
# The routed wire of the top's H-tree nets by layer, as the tap report
# measures it, on its own and on any database.
array-htree-layers:
	@mkdir -p $(CHECKS)/array
	@CHECK_LEVEL=array CHECK_INPUT=$(call check_input,array) \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/htree_layer_check.tcl > $(CHECKS)/array/htree_layers.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|htree_layers )' $(CHECKS)/array/htree_layers.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS)/array/htree_layers.log; then \
	    echo "FAIL htree_layers array: openroad stopped with status $$status (see $(CHECKS)/array/htree_layers.log)"; \
	  elif [ $$status -eq 0 ] && ! grep -q '^PASS' $(CHECKS)/array/htree_layers.log; then \
	    echo "FAIL htree_layers array: no verdict (see $(CHECKS)/array/htree_layers.log)"; status=1; \
	  fi; \
	  exit $$status

.PHONY: array-htree-layers

# IDLE POWER
# The bench is built with a trace of time windows (scripts/idle_power).
# POWER_STAGE names the databases to analyse, POWER_RESULTS_<level> another
# results folder for one level, and POWER_INPUT_<level> any other database
# or netlist. POWER_DESIGN and POWER_INCLUDES point the bench at other
# sources, such as a patched copy. POWER_TAIL_CASE replaces the case of the
# second parked figure. POWER_SESSIONS and POWER_BUILD_JOBS limit the
# threads.
POWER = $(CHECKS)/power
POWER_STAGE ?= $(CHECK_STAGE)
POWER_SESSIONS ?= 3
POWER_BUILD_JOBS ?= 3
POWER_DESIGN ?= design.json
POWER_INCLUDES ?= tb rtl
POWER_RTL = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(POWER_DESIGN)'))['files']))")
POWER_BENCH = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(POWER_DESIGN)'))['bench']['files']))")
POWER_MODELS = sim/models/fakeram_256x128.v sim/models/fakeram_256x64.v sim/models/fakeregfile_128x64.v \
  scripts/idle_power/cells.v

$(POWER)/obj/power_bench: $(POWER_MODELS) $(POWER_RTL) $(POWER_BENCH) scripts/idle_power/trace_main.cpp
	@mkdir -p $(POWER)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --trace --trace-underscore -O2 \
	  --cc --exe --build -j $(POWER_BUILD_JOBS) --Mdir $(POWER)/obj --prefix Vpower_bench --top-module spa_tb \
	  -o power_bench $(addprefix -I,$(POWER_INCLUDES)) $(POWER_MODELS) $(POWER_RTL) $(POWER_BENCH) \
	  scripts/idle_power/trace_main.cpp > $(POWER)/build.log 2>&1 \
	  || { echo "FAIL idle_power: bench build failed (see $(POWER)/build.log)"; exit 1; }

idle-power: $(POWER)/obj/power_bench
	@POWER_STAGE=$(POWER_STAGE) POWER_SESSIONS=$(POWER_SESSIONS) PLATFORM_DIR=$(KIT_DIR) \
	  $(foreach level,cluster lsu array,$(if $(POWER_RESULTS_$(level)),POWER_RESULTS_$(level)=$(POWER_RESULTS_$(level)))) \
	  $(if $(POWER_TAIL_CASE),POWER_TAIL_CASE=$(POWER_TAIL_CASE)) \
	  tclsh scripts/idle_power/idle_power.tcl $(POWER) $< > $(POWER)/idle_power.log 2>&1; \
	  status=$$?; \
	  cat $(POWER)/idle_power.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(POWER)/idle_power.log; then \
	    echo "FAIL idle_power: tclsh stopped with status $$status"; \
	  elif [ $$status -eq 0 ] && ! grep -q '^PASS' $(POWER)/idle_power.log; then \
	    echo "FAIL idle_power: no verdict"; status=1; \
	  fi; \
	  exit $$status

.PHONY: idle-power

# ALL OWN CHECKS
# Every check runs, whatever the ones before it gave.
OWN_CHECKS = $(foreach level,cluster lsu array,$(level)-holdshare $(level)-slvt) cluster-util lsu-util idle-power

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

.PHONY: own-checks
