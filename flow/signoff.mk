# SIGN-OFF
# Every level from its sources to GDS, the hand-off views, the sign-off
# command on each level and the project's own checks, then release 1.4's
# changes of the load-store unit and the top with their own sign-off and
# the same checks on them. Each step runs even when one before it fails,
# and the target fails if any did.
SIGNOFF_CORES ?= 6
SIGNOFF_STEPS = signoff-cluster signoff-lsu signoff-array own-checks flat-timing clock-figures \
  array-taps scan-sims reset-xcheck handoff-check pin-order-check handoff-timing \
  signoff-lsu_eco signoff-array_eco $(ARRAY_ECO_CHECKS)

# A failed ECO stops none of release 1.3's steps, and the target then fails.
# The top's ECO reads the changed unit's views, so it runs after lsu-eco.
signoff:
	$(MAKE) cluster-final lsu-final
	$(MAKE) array-final
	$(MAKE) handoff
	status=0; \
	{ $(MAKE) lsu-eco && $(MAKE) array-eco; } || { echo "signoff: lsu-eco or array-eco failed"; status=1; }; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; exit $$status

signoff-cluster signoff-lsu signoff-array signoff-lsu_eco signoff-array_eco: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES)

scan-sims:
	$(MAKE) cluster-scan-sim lsu-scan-sim array-scan-sim SCAN_STAGE=6_final

.PHONY: signoff signoff-cluster signoff-lsu signoff-array signoff-lsu_eco signoff-array_eco scan-sims
