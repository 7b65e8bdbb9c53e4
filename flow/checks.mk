# OWN CHECKS
# Each check reads a level's database, by default the routed one of the
# stage named here, and prints one PASS or FAIL line. CHECK_INPUT names
# another database or a netlist (.v) for a single level, and CHECK_LIMIT
# another limit.
OPENROAD ?= openroad
CHECK_STAGE ?= 6_final
CHECKS = build/checks
KIT_DIR = $(FLOW_HOME)/platforms/asap7

check_input = $(or $(CHECK_INPUT),build/$(1)/results/asap7/$(1)/base/$(CHECK_STAGE).odb)

# A failure to run (a crash, a missing line) prints its own FAIL line, so
# that every check ends in exactly one verdict.
define run_check
@mkdir -p $(CHECKS)/$(1)
@CHECK_LEVEL=$(1) CHECK_TOP=spa_$(1) CHECK_INPUT=$(call check_input,$(1)) \
  CHECK_LEFS="$(if $(filter array,$(1)),build/array/views/cluster.lef build/array/views/lsu.lef)" \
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
