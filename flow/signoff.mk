# SIGN-OFF
# Every level from its sources to GDS, the hand-off views, the sign-off
# command on each level and the project's own checks. Each step runs even
# when one before it fails, and the target fails if any did.
SIGNOFF_CORES ?= 6
SIGNOFF_STEPS = signoff-cluster signoff-lsu signoff-array own-checks flat-timing clock-figures \
  array-taps scan-sims reset-xcheck handoff-check pin-order-check handoff-timing

signoff:
	$(MAKE) cluster-final lsu-final
	$(MAKE) array-final
	$(MAKE) handoff
	status=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; exit $$status

signoff-cluster signoff-lsu signoff-array: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES)

scan-sims:
	$(MAKE) cluster-scan-sim lsu-scan-sim array-scan-sim SCAN_STAGE=6_final

.PHONY: signoff signoff-cluster signoff-lsu signoff-array scan-sims
