# Rev B dry run: both metal-only changes tried on a copy of Rev A's layout

REVB_DIR     := $(BUILD)/revb
LAYOUT       ?= $(PNR_DIR)/11_finish.odb
REVB_LOG      = $(REVB_DIR)/$(basename $(notdir $(LAYOUT)))_revb.log
REVB_ENV      = FLOW_PLATFORM=$(PLATFORM_DIR) PNR_DIR=$(REVB_DIR) FLOW_THREADS=$(THREADS) NUM_STREAMS=$(NUM_STREAMS) \
	REVB_SDC=$(FUNC_SDC) REVB_LAYOUT=$(LAYOUT)

-include tools/revb.mk

.PHONY: revb-dry-run revb-dry-run-bad

# The layout is read, never written: the edited copy goes to $(REVB_DIR).
revb-dry-run:
	@test -n "$(LAYOUT)" && test -f "$(LAYOUT)" || { echo "revb-dry-run: no layout (LAYOUT=$(LAYOUT))"; exit 1; }
	@mkdir -p $(REVB_DIR)
	@echo "revb-dry-run: $(LAYOUT), log in $(REVB_LOG)"
	@$(REVB_ENV) REVB_DIR=$(REVB_DIR) $(PNR_CMD) flow/revb_dry_run.tcl > $(REVB_LOG) 2>&1; status=$$?; \
	grep -E '^(FAIL|Change \([ab]\):|revb_dry_run:)' $(REVB_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^revb_dry_run: passed' $(REVB_LOG); then \
		tail -n 20 $(REVB_LOG); echo "revb-dry-run: failed"; exit 1; fi

# A limit of 3 gates a change must stop the run before any edit; a crash is no
# pass of this target either.
revb-dry-run-bad:
	@test -n "$(LAYOUT)" && test -f "$(LAYOUT)" || { echo "revb-dry-run-bad: no layout (LAYOUT=$(LAYOUT))"; exit 1; }
	@mkdir -p $(REVB_DIR)/bad
	@if $(REVB_ENV) REVB_DIR=$(REVB_DIR)/bad REVB_MAX_GATES=3 $(PNR_CMD) flow/revb_dry_run.tcl \
		> $(REVB_DIR)/revb_dry_run_bad.log 2>&1; then \
		echo "revb-dry-run-bad: the bad case passed"; exit 1; \
	elif ! grep -qE '^FAIL change \(a\) takes [0-9]+ gates, more than 3' $(REVB_DIR)/revb_dry_run_bad.log; then \
		tail -n 20 $(REVB_DIR)/revb_dry_run_bad.log; echo "revb-dry-run-bad: the check did not finish"; exit 1; \
	else \
		grep -E '^FAIL' $(REVB_DIR)/revb_dry_run_bad.log; echo "revb-dry-run-bad: failed as it must"; \
	fi
