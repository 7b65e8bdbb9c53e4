# RELEASE 1.4 CHECKS
# The project's own checks of release 1.3, run on the changed top of make
# array-eco with the changed load-store unit of make lsu-eco and the
# release's cluster. Each one reads the databases as they stand, so that a
# check never starts an ECO or a level's flow, and each writes only to the
# folders below. ECO_CHECK_VARIANT names another flow variant of the top,
# and ECO_CHECK_SCAN_REPORT its chains; ECO_LSU_VARIANT and
# ECO_LSU_SCAN_REPORT do the same for the unit.
ECO_CHECK_VARIANT ?= ecohold
ECO_CHECK_RESULTS = build/array/results/asap7/array/$(ECO_CHECK_VARIANT)
ECO_CHECK_SCAN_REPORT ?= build/array/reports/asap7/array/eco/scan_chains.rpt
ECO_LSU_VARIANT ?= ecohold
ECO_LSU_RESULTS = build/lsu/results/asap7/lsu/$(ECO_LSU_VARIANT)
ECO_LSU_SCAN_REPORT ?= build/lsu/reports/asap7/lsu/eco/scan_chains.rpt
ECO_CHECK_DESIGN = $(ECO_SRC)/design.json
ECO_CHECKS ?= build/checks-eco
ECO_FLAT ?= build/flat-eco
ECO_HANDOFF ?= build/handoff-eco
ECO_DFT ?= build/dft/array_eco

eco_top = $(ECO_CHECK_RESULTS)/6_final.$(1)
eco_lsu = $(ECO_LSU_RESULTS)/6_final.$(1)
eco_partitions = build/cluster/results/asap7/cluster/base/6_final.$(1) $(call eco_lsu,$(1))
eco_views = $(foreach level,cluster lsu,$(foreach corner,$(1),$(LSU_ECO_VIEWS)/$(level)_$(corner).lib))

# The release's targets run in a make of their own, silent, so that only
# their output reaches the log. The changed database is marked old there,
# because flow/array_eco.mk has a rule for it and a check must not rebuild
# the ECO.
eco_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  $(foreach suffix,odb v spef gds,-o $(call eco_top,$(suffix)) -o $(call eco_lsu,$(suffix)))

# VERDICT
# One line for each check: PASS with the tool's own passing line, or FAIL
# with its first failing line, the missing inputs or the exit status. The
# tool's output stays in the log, and its last lines are shown indented.
# Arguments: name, log, inputs, passing line (extended regular expression),
# command, and lines left out of the display (optional).
ECO_FAIL_LINE = (^|[: ])FAIL([ :]|$$)

define eco_check
@mkdir -p $(dir $(2)); \
missing=""; \
for file in $(3); do [ -e $$file ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then \
  echo "FAIL array_eco $(1): missing input$$missing"; exit 1; \
fi; \
( $(5) ) > $(2) 2>&1; \
status=$$?; \
tail -n 40 $(2) | grep -vE '$(strip $(4))$(if $(strip $(6)),|$(strip $(6)))' | sed 's/^/  /'; \
if [ $$status -eq 0 ] && grep -qE '$(strip $(4))' $(2) && ! grep -qE '$(ECO_FAIL_LINE)' $(2); then \
  echo "PASS array_eco $(1): $$(grep -E '$(strip $(4))' $(2) | tail -n 1 | cut -c 1-240)"; \
else \
  reason=$$(grep -m 1 -E '$(ECO_FAIL_LINE)' $(2) | cut -c 1-240); \
  if [ -z "$$reason" ]; then reason="stopped with status $$status and no verdict"; fi; \
  echo "FAIL array_eco $(1): $$reason (see $(2))"; exit 1; \
fi
endef

# HOLD BUFFERS AND SLVT
array-eco-holdshare:
	$(call eco_check,hold_share,$(ECO_CHECKS)/holdshare.log,$(call eco_top,odb) $(LSU_ECO_VIEWS)/cluster.lef \
	  $(LSU_ECO_VIEWS)/lsu.lef,^PASS hold_share array,\
	  $(eco_make) array-holdshare CHECKS=$(ECO_CHECKS) CHECK_INPUT=$(call eco_top,odb) CHECK_VIEWS=$(LSU_ECO_VIEWS))

array-eco-slvt:
	$(call eco_check,slvt_share,$(ECO_CHECKS)/slvt.log,$(call eco_top,odb) $(LSU_ECO_VIEWS)/cluster.lef \
	  $(LSU_ECO_VIEWS)/lsu.lef,^PASS slvt_share array,\
	  $(eco_make) array-slvt CHECKS=$(ECO_CHECKS) CHECK_INPUT=$(call eco_top,odb) CHECK_VIEWS=$(LSU_ECO_VIEWS))

lsu-eco-holdshare:
	$(call eco_check,hold_share lsu,$(ECO_CHECKS)/lsu_holdshare.log,$(call eco_lsu,odb),^PASS hold_share lsu,\
	  $(eco_make) lsu-holdshare CHECKS=$(ECO_CHECKS) CHECK_INPUT=$(call eco_lsu,odb))

lsu-eco-slvt:
	$(call eco_check,slvt_share lsu,$(ECO_CHECKS)/lsu_slvt.log,$(call eco_lsu,odb),^PASS slvt_share lsu,\
	  $(eco_make) lsu-slvt CHECKS=$(ECO_CHECKS) CHECK_INPUT=$(call eco_lsu,odb))

lsu-eco-util:
	$(call eco_check,utilization lsu,$(ECO_CHECKS)/lsu_util.log,$(call eco_lsu,odb),^PASS utilization lsu,\
	  $(eco_make) lsu-util CHECKS=$(ECO_CHECKS) CHECK_INPUT=$(call eco_lsu,odb))

# IDLE POWER
# The bench is built from the patched RTL and testbench, and the top's
# power comes from the changed database. ECO_CHECKS must lie inside the
# checkout, because the bench finds its parked cases from tests/cases by a
# relative path.
array-eco-idle-power:
	$(call eco_check,idle_power,$(ECO_CHECKS)/idle_power.log,$(ECO_CHECK_DESIGN) $(call eco_top,odb) \
	  $(call eco_top,spef) $(call eco_partitions,odb) $(call eco_partitions,spef),^PASS idle_power,\
	  $(eco_make) idle-power CHECKS=$(ECO_CHECKS) POWER_DESIGN=$(ECO_CHECK_DESIGN) \
	    POWER_INCLUDES="$(ECO_SRC)/tb $(ECO_SRC)/rtl" POWER_RESULTS_array=$(ECO_CHECK_RESULTS) \
	    POWER_RESULTS_lsu=$(ECO_LSU_RESULTS))

# FLAT TIMING
# FLAT_PARASITICS and FLAT_DEVELOPMENT are pinned, so that no session can
# end without a verdict.
eco_flat = $(eco_make) FLAT=$(ECO_FLAT) FLAT_ARRAY_NETLIST=$(call eco_top,v) FLAT_ARRAY_SPEF=$(call eco_top,spef) \
  FLAT_LSU_NETLIST=$(call eco_lsu,v) FLAT_LSU_SPEF=$(call eco_lsu,spef) FLAT_PARASITICS=1 FLAT_DEVELOPMENT=0
eco_flat_inputs = $(call eco_top,v) $(call eco_top,spef) $(call eco_partitions,v) $(call eco_partitions,spef)

ECO_FLAT_SESSIONS = func-slow func-fast shift-slow shift-fast

$(addprefix array-eco-flat-timing-,$(ECO_FLAT_SESSIONS)): array-eco-flat-timing-%:
	$(call eco_check,flat_timing $(subst -, ,$*),$(ECO_FLAT)/flat_timing_$*.log,$(eco_flat_inputs),\
	  ^flat_timing $(subst -, ,$*): PASS,$(eco_flat) flat-timing-$*)

array-eco-clock-figures-slow array-eco-clock-figures-fast: array-eco-clock-figures-%:
	$(call eco_check,clock_figures func $*,$(ECO_FLAT)/clock_figures_$*.log,$(eco_flat_inputs),\
	  ^clock_figures func $*: PASS,$(eco_flat) clock-figures-$*)

# TAP ARRIVALS
# The flow's session on the variant, one thread, with its report and log
# in our own folder.
array-eco-taps-slow array-eco-taps-fast: array-eco-taps-%:
	$(call eco_check,tap_arrivals $*,$(ECO_CHECKS)/taps/tap_report_$*.log,$(call eco_top,odb) \
	  $(call eco_top,sdc) $(call eco_views,$*),^PASS tap arrivals at $*,\
	  $(call orfs,array) NUM_CORES=1 FLOW_VARIANT=$(ECO_CHECK_VARIANT) REPORTS_DIR=$(ECO_CHECKS)/taps \
	    VIEWS=$(LSU_ECO_VIEWS) PARTITION_BUILD=$(LSU_ECO_PARTITIONS) \
	    LOG_DIR=$(ECO_CHECKS)/taps CORNERS=$* TAP_STAGE=6_final \
	    -f flow/steps.mk own-step STEP_SCRIPT=scripts/tap_report.tcl,\
	  ^(read_liberty|read_db|read_sdc|source) )

# SCAN SHIFT
# The netlists and the inverter counts are written again on every run, so
# that a failed write leaves nothing from an older database behind.
eco_netlist = SCAN_DB_IN=$(1) SCAN_NETLIST_OUT=$(ECO_DFT)/$(2)/6_final.v \
  $(OPENROAD) -no_splash -threads 1 -exit tests/scan/write_netlist.tcl
eco_scan = rm -rf $(ECO_DFT)/array $(ECO_DFT)/cluster $(ECO_DFT)/lsu && \
  mkdir -p $(ECO_DFT)/array $(ECO_DFT)/cluster $(ECO_DFT)/lsu && \
  $(call eco_netlist,$(call eco_top,odb),array) && \
  SCAN_DB_IN=$(call eco_top,odb) SCAN_INVERTERS_OUT=$(ECO_DFT)/array/6_final.inverters \
    $(OPENROAD) -no_splash -threads 1 -exit tests/scan/chain_inverters.tcl && \
  $(call eco_netlist,build/cluster/results/asap7/cluster/base/6_final.odb,cluster) && \
  $(call eco_netlist,$(call eco_lsu,odb),lsu) && \
  FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_array $(ECO_CHECK_SCAN_REPORT) $(ECO_DFT)/array/shift \
    $(foreach level,array cluster lsu,$(ECO_DFT)/$(level)/6_final.v)

array-eco-scan-sim:
	$(call eco_check,scan_shift,$(ECO_DFT)/scan_shift.log,$(call eco_top,odb) $(call eco_partitions,odb) \
	  $(ECO_CHECK_SCAN_REPORT),^scan_shift: PASS,$(eco_scan))

# The changed unit alone.
lsu-eco-scan-sim:
	$(call eco_check,scan_shift lsu,$(ECO_DFT)/lsu_scan_shift.log,$(call eco_lsu,odb) $(ECO_LSU_SCAN_REPORT),\
	  ^scan_shift: PASS,rm -rf $(ECO_DFT)/lsu_alone && mkdir -p $(ECO_DFT)/lsu_alone && \
	  $(call eco_netlist,$(call eco_lsu,odb),lsu_alone) && \
	  SCAN_DB_IN=$(call eco_lsu,odb) SCAN_INVERTERS_OUT=$(ECO_DFT)/lsu_alone/6_final.inverters \
	    $(OPENROAD) -no_splash -threads 1 -exit tests/scan/chain_inverters.tcl && \
	  FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_lsu $(ECO_LSU_SCAN_REPORT) $(ECO_DFT)/lsu_alone/shift \
	    $(ECO_DFT)/lsu_alone/6_final.v)

# RESET
# Every RTL file is replaced by its patched copy.
eco_rtl = $$($(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(ECO_CHECK_DESIGN)'))['files']))")

array-eco-reset-xcheck:
	$(call eco_check,reset_xcheck,$(ECO_DFT)/reset_xcheck.log,$(ECO_CHECK_DESIGN),^reset_xcheck: PASS,\
	  files=$(eco_rtl) && test -n "$$files" && tclsh scripts/reset_xcheck.tcl $(ECO_DFT)/reset $$files,\
	  ^reset_xcheck: using )

# HAND-OFF
# Release 1.4 hands off the changed top with the changed load-store unit
# and the release's cluster, all written again into ECO_HANDOFF.
ECO_HANDOFF_FILES = $(foreach level,cluster lsu array,$(foreach suffix,.gds .v .spef _func.sdc _shift.sdc _pins.csv \
  .lef _slow.lib _fast.lib _typ.lib $(if $(filter array,$(level)),,_budgets.csv),$(ECO_HANDOFF)/$(level)/$(level)$(suffix)))
eco_handoff = $(eco_make) HANDOFF=$(ECO_HANDOFF) HANDOFF_RESULTS_array=$(ECO_CHECK_RESULTS) \
  HANDOFF_RESULTS_lsu=$(ECO_LSU_RESULTS)

array-eco-handoff:
	$(call eco_check,handoff,$(ECO_HANDOFF)/handoff.log,$(foreach suffix,odb v spef gds,$(call eco_top,$(suffix)) \
	  $(call eco_partitions,$(suffix))),^handoff views: ,\
	  $(eco_handoff) handoff && ls $(ECO_HANDOFF_FILES) > /dev/null && \
	  echo "handoff views: $(words $(ECO_HANDOFF_FILES)) files in $(ECO_HANDOFF)")

array-eco-handoff-check:
	$(call eco_check,handoff_check,$(ECO_HANDOFF)/handoff_check.log,$(ECO_HANDOFF_FILES),^handoff-check: 0 failed,\
	  $(eco_handoff) handoff-check)

# The pin order is written again from the changed database and compared
# with release 1.3's files under doc/pins.
array-eco-pin-order-check:
	$(call eco_check,pin_order,$(ECO_HANDOFF)/pin_order.log,$(call eco_top,odb),^PASS pin_order array,\
	  $(eco_handoff) pin-order-check)

array-eco-handoff-timing-slow array-eco-handoff-timing-fast: array-eco-handoff-timing-%:
	$(call eco_check,view_accuracy $*,$(ECO_HANDOFF)/view_accuracy_$*.log,$(ECO_HANDOFF_FILES),\
	  ^view_accuracy $* hold spine to partition: ,$(eco_handoff) handoff-timing-$*)

# MICROINSTRUCTION PROBE
# The patched bench built once more with SPA_PROBES, whose probes read
# registers inside the design, so it runs on RTL only and outside sign-off.
ECO_PROBE = $(ECO_CHECKS)/uop_probe
ECO_PROBE_CASES = workload ops bank_share kernel_tail ucode reset_rst reset_por
eco_bench = $$($(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(ECO_CHECK_DESIGN)'))['bench']['files']))")

array-eco-uop-probe:
	$(call eco_check,uop_probe,$(ECO_PROBE)/uop_probe.log,$(ECO_CHECK_DESIGN),^uop_probe: PASS,\
	  rm -rf $(ECO_PROBE)/obj && rtl=$(eco_rtl) && bench=$(eco_bench) && test -n "$$rtl" && \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DSPA_PROBES -j 2 --Mdir $(ECO_PROBE)/obj \
	    --top-module spa_tb -o probe_bench -I$(ECO_SRC)/tb -I$(ECO_SRC)/rtl $(POWER_MODELS) $$rtl $$bench \
	    > $(ECO_PROBE)/build.log 2>&1 && \
	  failed=0 && \
	  for run in $(ECO_PROBE_CASES); do \
	    $(ECO_PROBE)/obj/probe_bench +test=$$run +period_ns=1.25 > $(ECO_PROBE)/$$run.log 2>&1; \
	    echo "$$run: $$(grep -h '^microinstruction probe' $(ECO_PROBE)/$$run.log)"; \
	    grep -q '^BENCH PASS' $(ECO_PROBE)/$$run.log || { echo "$$run: FAIL (see $(ECO_PROBE)/$$run.log)"; failed=1; }; \
	  done && \
	  test $$failed -eq 0 && echo "uop_probe: PASS on $(words $(ECO_PROBE_CASES)) cases")

# ALL ECO CHECKS
# Every check runs, whatever the ones before it gave. The hand-off is
# written before it is read back.
ARRAY_ECO_CHECKS = array-eco-holdshare array-eco-slvt lsu-eco-holdshare lsu-eco-slvt lsu-eco-util array-eco-idle-power \
  $(addprefix array-eco-flat-timing-,$(ECO_FLAT_SESSIONS)) array-eco-clock-figures-slow array-eco-clock-figures-fast \
  array-eco-taps-slow array-eco-taps-fast array-eco-scan-sim lsu-eco-scan-sim array-eco-reset-xcheck \
  array-eco-handoff array-eco-handoff-check array-eco-pin-order-check \
  array-eco-handoff-timing-slow array-eco-handoff-timing-fast array-eco-uop-probe

array-eco-checks:
	@failed=0; \
	for check in $(ARRAY_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "array-eco-checks: $$failed of $(words $(ARRAY_ECO_CHECKS)) failed"; \
	test $$failed -eq 0

.PHONY: array-eco-checks $(ARRAY_ECO_CHECKS)
