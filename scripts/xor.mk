# GDS XOR of Rev B against Rev A

XOR_DIR ?= $(BUILD)/xor
XOR_A   ?= $(FINAL_GDS)
XOR_B   ?= $(REVB_FINAL_GDS)
XOR_LOG  = $(XOR_DIR)/$(basename $(notdir $(XOR_B))).xor.log
XOR_CMD  = $(PYTHON_KLAYOUT) scripts/gds_xor.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --threads $(THREADS)
XOR_TABLE = sed -n '/^\(Base layers compared\|FAIL\|gds_xor: XOR\)/,$$p'

.PHONY: revb-xor revb-xor-bad

# The GDS files are inputs and never made here, so that a stale Rev A is not
# rebuilt on the way.
revb-xor:
	@test -n "$(XOR_B)" || { echo "revb-xor: no Rev B GDS (XOR_B)"; exit 1; }
	@mkdir -p $(XOR_DIR)
	@echo "revb-xor: $(XOR_A) against $(XOR_B), log in $(XOR_LOG)"
	@$(XOR_CMD) $(XOR_A) $(XOR_B) > $(XOR_LOG) 2>&1; status=$$?; \
	$(XOR_TABLE) $(XOR_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^gds_xor: 0 failed' $(XOR_LOG); then \
		tail -n 5 $(XOR_LOG); echo "revb-xor: failed"; exit 1; fi

# Rev A with one standard cell moved east by one site must fail on its base
# layers. A crash or a missing file is no pass of this target either.
XOR_BAD_GDS := $(XOR_DIR)/shifted_cell.gds

revb-xor-bad:
	@mkdir -p $(XOR_DIR)
	@$(PYTHON_KLAYOUT) scripts/gds_xor.py --shift-one-cell $(XOR_BAD_GDS) --site 0.054 $(XOR_A) \
		> $(XOR_DIR)/shifted_cell.log 2>&1 || { tail -n 5 $(XOR_DIR)/shifted_cell.log; exit 1; }
	@grep '^gds_xor: moved' $(XOR_DIR)/shifted_cell.log
	@if $(XOR_CMD) $(XOR_A) $(XOR_BAD_GDS) > $(XOR_DIR)/xor_bad.log 2>&1; then \
		$(XOR_TABLE) $(XOR_DIR)/xor_bad.log; echo "revb-xor-bad: the bad case passed"; exit 1; \
	elif ! grep -qE '^FAIL [0-9]+ base layers differ' $(XOR_DIR)/xor_bad.log \
			|| ! grep -qE '^gds_xor: [1-9][0-9]* failed' $(XOR_DIR)/xor_bad.log; then \
		tail -n 20 $(XOR_DIR)/xor_bad.log; echo "revb-xor-bad: the check did not finish"; exit 1; \
	else \
		sed -n '/^Base layers that differ/,$$p' $(XOR_DIR)/xor_bad.log; echo "revb-xor-bad: failed as it must"; \
	fi
