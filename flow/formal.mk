# FORMAL PROOFS
# sby exits with 0 only when every default task passes. The count of PASS
# lines is checked as well, so that a task that never ran cannot pass. sby
# runs in formal/, because the paths in its [files] section are relative.
FORMAL = $(CURDIR)/build/formal

lsu-read-bound:
	@mkdir -p $(FORMAL)
	@cd formal && sby -f -j 2 --prefix $(FORMAL)/lsu_read_bound lsu_read_bound.sby \
	  > $(FORMAL)/lsu_read_bound.log 2>&1; \
	status=$$?; \
	grep -E 'DONE \(|summary: +failed assertion' $(FORMAL)/lsu_read_bound.log; \
	passed=$$(grep -c 'DONE (PASS' $(FORMAL)/lsu_read_bound.log); \
	if [ $$status -ne 0 ] || [ "$$passed" != 3 ]; then \
	  echo "FAIL lsu_read_bound: sby status $$status, $$passed of 3 tasks passed (see build/formal/lsu_read_bound.log)"; \
	  exit 1; \
	fi; \
	echo "PASS lsu_read_bound: outstanding reads at most 128, 3 of 3 tasks proved"

.PHONY: lsu-read-bound
