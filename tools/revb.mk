# Rev B: the patched RTL synthesized, and netlists proved against it

REVB_DIR           ?= $(BUILD)/revb
REVB_SYNTH_DIR     := $(REVB_DIR)/synth_patched
REVB_SYNTH_NETLIST := $(REVB_SYNTH_DIR)/$(DESIGN).v
REVB_NETLIST       ?= $(REVB_FINAL_NETLIST)

# One proof: $(1) is the folder, $(2) the design.json of the RTL, $(3) the
# hints folder. The checker's exit status is left in $(1)/status.
define revb_equiv
	rm -rf $(1) && mkdir -p $(1)/in
	$(PYTHON) scripts/rtl_files.py --design $(2) > $(1)/in/rtl_files.txt
	$(SYNTH_EXE) ref --top $(DESIGN) -G NUM_STREAMS=$(NUM_STREAMS) --threads $(THREADS) \
		$(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) \
		$$($(PYTHON) scripts/rtl_files.py --design $(2) --include | sed 's|^|-I |') \
		--remove-port scan_out --findings $(1)/in/ref.findings \
		-o $(1)/in/ref.v $$(cat $(1)/in/rtl_files.txt) > $(1)/ref.log 2>&1 \
		|| { tail -n 30 $(1)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/strip_ports.py --top $(DESIGN) --port scan_out $(REVB_NETLIST) > $(1)/in/netlist.v
	cp -rl $$(realpath $(3)) $(1)/in/hints
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && golden_x=dont_care; \
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@LIBS@|$(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		$(EQUIV_TEMPLATE) > $(1)/in/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV_EXE) --config in/job.yaml > equiv.log 2>&1; echo $$? > status; }; \
		grep -E 'Verdict' equiv.log || true
endef

.PHONY: revb-equiv revb-equiv-bad

# The patched RTL is synthesized for Rev B's sign-off and for the checker's
# hints, because those of Rev A's synthesis describe the old arbiter inputs.
$(REVB_SYNTH_NETLIST): $(REVB_DESIGN_JSON) $(SYNTH_SCRIPT) $(FLOW_SDC) scripts/rtl_files.py
	rm -rf $(REVB_SYNTH_DIR) && mkdir -p $(REVB_SYNTH_DIR)
	$(PYTHON) scripts/rtl_files.py --design $(REVB_DESIGN_JSON) > $(REVB_SYNTH_DIR)/rtl_files.txt
	@echo "synthesis: Rev B, log in $(REVB_SYNTH_DIR)/synth.log"
	DESIGN=$(DESIGN) NUM_STREAMS=$(NUM_STREAMS) SYNTH_DIR=$(REVB_SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_RESETS="$(RESET_PORTS)" \
	SYNTH_RTL_LIST=$(REVB_SYNTH_DIR)/rtl_files.txt SYNTH_RTL_INCLUDE="$$($(PYTHON) scripts/rtl_files.py --design $(REVB_DESIGN_JSON) --include)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_HELPERS=$(SYNTH_SDC_HELPERS) \
	$(SYNTH_EXE) --run-record $(REVB_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(REVB_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(REVB_SYNTH_DIR)/synth.log; exit 1; }

revb-equiv: $(REVB_SYNTH_NETLIST)
	@test -n "$(REVB_NETLIST)" && test -f "$(REVB_NETLIST)" || { echo "revb-equiv: no netlist at '$(REVB_NETLIST)'"; exit 1; }
	$(call revb_equiv,$(REVB_DIR)/equiv,$(REVB_DESIGN_JSON),$(REVB_SYNTH_DIR)/hints)
	@if [ "$$(cat $(REVB_DIR)/equiv/status)" != 0 ]; then \
		echo "revb-equiv: exit $$(cat $(REVB_DIR)/equiv/status), not proved"; exit 1; fi
	@echo "revb-equiv: $(REVB_NETLIST) equals the Rev B RTL"

# The edited netlist against the unpatched RTL must show a difference. Only a
# found difference passes here: an undecided proof or a crash fails.
revb-equiv-bad:
	@test -n "$(REVB_NETLIST)" && test -f "$(REVB_NETLIST)" || { echo "revb-equiv-bad: no netlist at '$(REVB_NETLIST)'"; exit 1; }
	@test -d $(SYNTH_DIR)/hints || { echo "revb-equiv-bad: no hints in $(SYNTH_DIR), run synth"; exit 1; }
	$(call revb_equiv,$(REVB_DIR)/equiv_bad,design.json,$(SYNTH_DIR)/hints)
	@status=$$(cat $(REVB_DIR)/equiv_bad/status); \
	if [ "$$status" = 0 ]; then echo "revb-equiv-bad: the edit passed as Rev A"; exit 1; \
	elif [ "$$status" != 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(REVB_DIR)/equiv_bad/equiv.log; then \
		echo "revb-equiv-bad: exit $$status, no difference found"; exit 1; \
	else echo "revb-equiv-bad: the edit differs from Rev A as it must"; fi
