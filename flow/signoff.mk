# SIGN-OFF
# Every level from its sources to GDS, the hand-off views, the sign-off
# command on each level and the project's own checks, then release 1.4's
# changes of the load-store unit and the top with their own sign-off and
# the same checks on them. Each step runs even when one before it fails,
# and the target fails if any did.
#
# The steps run side by side (make -k -j, SIGNOFF_JOBS at a time) in
# chains, each chain in order:
# - both partitions (signoff-partitions), then the top and the hand-off
#   (signoff-top);
# - signoff-cluster and signoff-lsu once the partitions stand, since the
#   tops' level checks read their verdicts;
# - release 1.3's other steps, in order, once the top stands
#   (signoff-release);
# - the changed unit (lsu-eco) once the partitions stand, beside the top,
#   and its sign-off; the changed top (array-eco) once the top and the
#   changed unit stand, its sign-off after the cluster's and the changed
#   unit's verdicts, and its checks in five groups.
# The flow runs at NUM_CORES threads, the ECOs at HOLD_ECO_CORES and each
# sign-off run at SIGNOFF_CORES, so no result depends on SIGNOFF_JOBS.
SIGNOFF_CORES ?= 6
SIGNOFF_JOBS ?= 6
RELEASE_STEPS = signoff-array own-checks flat-timing clock-figures array-taps-listed scan-sims reset-xcheck \
  handoff-check pin-order-check handoff-timing

# Release 1.3's top is frozen and keeps two H-tree hops below M6, listed in
# signoff/pending (htree_layers). array-taps-listed runs the tap report on it
# as array-taps does and passes only if the report fails on exactly those
# nets' layer faults at both corners and on nothing else
# (scripts/listed_miss.py); the log stays in build/checks/array.
RELEASE_TAPS_LISTED = clk_host clk_spine

# Release 1.4's checks (flow/array_eco_checks.mk) in groups that share no
# files. The hand-off is written before it is read back.
ECO_GROUP_flat = $(addprefix array-eco-flat-timing-,$(ECO_FLAT_SESSIONS)) \
  array-eco-clock-figures-slow array-eco-clock-figures-fast
ECO_GROUP_power = array-eco-idle-power
ECO_GROUP_misc = array-eco-holdshare array-eco-slvt lsu-eco-holdshare lsu-eco-slvt lsu-eco-util \
  array-eco-taps-slow array-eco-taps-fast array-eco-scan-sim lsu-eco-scan-sim array-eco-reset-xcheck
ECO_GROUP_handoff = array-eco-handoff array-eco-handoff-check array-eco-pin-order-check \
  array-eco-handoff-timing-slow array-eco-handoff-timing-fast
ECO_GROUP_probe = array-eco-uop-probe
ECO_GROUPS = flat power misc handoff probe

signoff: signoff-groups
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-steps

signoff-steps: signoff-release signoff-changed-sign $(addprefix signoff-changed-,$(ECO_GROUPS))
	@echo "signoff: every step passed"

signoff-partitions:
	$(MAKE) -j2 cluster-final lsu-final

signoff-top: signoff-partitions
	$(MAKE) -j1 array-final
	$(MAKE) -j2 handoff

# The groups must hold exactly the checks of ARRAY_ECO_CHECKS.
signoff-groups:
	@test "$(sort $(foreach group,$(ECO_GROUPS),$(ECO_GROUP_$(group))))" = "$(sort $(ARRAY_ECO_CHECKS))" || \
	  { echo "signoff: the check groups of flow/signoff.mk differ from ARRAY_ECO_CHECKS"; exit 1; }

# A chain: each step in order, every one run, the chain failed if any was.
signoff_chain = status=0; \
  for step in $(1); do \
    $(MAKE) -j1 $$step || { echo "signoff: $$step failed"; status=1; }; \
  done; exit $$status

signoff-first-cluster signoff-first-lsu: signoff-first-%: signoff-partitions
	$(MAKE) -j1 signoff-$*

signoff-release: signoff-top signoff-first-cluster signoff-first-lsu
	@$(call signoff_chain,$(RELEASE_STEPS))

# A failed ECO stops the changed levels' steps, and the target then fails.
signoff-changed-unit: signoff-partitions
	$(MAKE) -j1 lsu-eco

signoff-changed-build: signoff-top signoff-changed-unit
	$(MAKE) -j1 array-eco

signoff-changed-lsu: signoff-changed-unit
	$(MAKE) -j1 signoff-lsu_eco

signoff-changed-sign: signoff-changed-build signoff-changed-lsu signoff-first-cluster
	$(MAKE) -j1 signoff-array_eco

$(addprefix signoff-changed-,$(ECO_GROUPS)): signoff-changed-%: signoff-changed-build
	@$(call signoff_chain,$(ECO_GROUP_$*))

signoff-cluster signoff-lsu signoff-array signoff-lsu_eco signoff-array_eco: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES)

array-taps-listed:
	@mkdir -p $(CHECKS)/array
	@$(MAKE) --no-print-directory array-taps > $(CHECKS)/array/taps_release.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) tap arrivals|^H-tree off M6' $(CHECKS)/array/taps_release.log; \
	  python3 scripts/listed_miss.py $(CHECKS)/array/taps_release.log $$status "slow fast" "$(RELEASE_TAPS_LISTED)"

scan-sims:
	$(MAKE) cluster-scan-sim lsu-scan-sim array-scan-sim SCAN_STAGE=6_final

.PHONY: signoff signoff-groups signoff-steps signoff-partitions signoff-top signoff-release signoff-first-cluster \
  signoff-first-lsu signoff-changed-unit signoff-changed-build \
  signoff-changed-lsu signoff-changed-sign $(addprefix signoff-changed-,$(ECO_GROUPS)) \
  signoff-cluster signoff-lsu signoff-array signoff-lsu_eco signoff-array_eco scan-sims array-taps-listed
