# Status merge test

STATUS_MERGE_DIR = $(CHECK_DIR)/status_merge
STATUS_MERGE_RUN = $(call simulate,status_merge_tb,+define+QARB_NUM_QUEUES=$(NUM_QUEUES) tests/status_merge_tb.sv $(1))

.PHONY: status-merge-test

# Run on the patched copy, then show that the frozen status unit fails
status-merge-test: $(ECO_RTL_FILES)
	@mkdir -p $(STATUS_MERGE_DIR)
	@echo "status-merge-test: patched status unit at NUM_QUEUES=$(NUM_QUEUES)"
	@scripts/expect_pass.sh status_merge $(STATUS_MERGE_DIR)/patched.log \
		$(call STATUS_MERGE_RUN,$(ECO_RTL_DIR)/rtl/qarb_status.sv)
	@echo "status-merge-test: frozen status unit at NUM_QUEUES=$(NUM_QUEUES)"
	@if scripts/expect_pass.sh status_merge $(STATUS_MERGE_DIR)/frozen.log \
		$(call STATUS_MERGE_RUN,rtl/qarb_status.sv) > $(STATUS_MERGE_DIR)/frozen.out 2>&1; then \
		cat $(STATUS_MERGE_DIR)/frozen.out; echo "status-merge-test: the test passed the frozen status unit"; exit 1; \
	else \
		grep -a "^status_merge: FAIL" $(STATUS_MERGE_DIR)/frozen.log || \
			{ cat $(STATUS_MERGE_DIR)/frozen.out; echo "status-merge-test: the frozen run stopped for another reason"; exit 1; }; \
		echo "status-merge-test: the frozen status unit failed as it must"; \
	fi
