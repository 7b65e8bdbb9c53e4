# Own steps, read together with the ORFS Makefile so that they see the same
# settings as the flow. openroad -log keeps the exit status, which a pipe
# through tee would lose.
.PHONY: own-step
own-step:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD_CMD) -no_splash -log $(LOG_DIR)/$(basename $(notdir $(STEP_SCRIPT))).log $(STEP_SCRIPT)
