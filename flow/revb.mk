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

# Rev B: each change a stage on Rev A's routed database, in its own folder
REVB_LEVEL         := $(DESIGN)_revb
REVB_PNR_DIR       := $(BUILD)/pnr_revb
REVB_VIEWS          = $(REVB_PNR_DIR)/$(REVB_LEVEL).final
REVB_FINAL_DEF      = $(REVB_VIEWS).def
REVB_FINAL_NETLIST  = $(REVB_VIEWS).v
REVB_FINAL_SPEF     = $(REVB_VIEWS).spef
REVB_FINAL_GDS      = $(REVB_VIEWS).gds
REVB_FINISHED       = $(REVB_PNR_DIR)/14_finish.odb
REVB_EDIT_SCRIPTS  := eco/change_a.tcl eco/change_b.tcl

# $(1) is the stage, $(2) the script, $(3) the input database, $(4) the edits
define revb_stage
	@mkdir -p $(REVB_PNR_DIR)
	@echo "rev B: $(1), log in $(REVB_PNR_DIR)/$(1).log"
	@start=$$(date +%s); $(PNR_ENV) PNR_DIR=$(REVB_PNR_DIR) REVB_STAGE=$(1) REVB_IN=$(3) REVB_EDITS=$(4) \
		REVB_VIEWS=$(REVB_VIEWS) $(PNR_CMD) flow/$(2).tcl > $(REVB_PNR_DIR)/$(1).log 2>&1 \
		|| { tail -n 40 $(REVB_PNR_DIR)/$(1).log; exit 1; }; \
	echo "rev B: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: revb revb-edits revb-edits-check

revb: $(REVB_FINAL_GDS) $(REVB_FINAL_NETLIST)

$(REVB_PNR_DIR)/12_change_a.odb: flow/revb_change.tcl eco/change_a.tcl $(PNR_COMMON) $(PNR_DIR)/11_finish.odb
	$(call revb_stage,12_change_a,revb_change,$(PNR_DIR)/11_finish.odb,eco/change_a.tcl)
	@grep -E '^Rev B|^  gate' $(REVB_PNR_DIR)/12_change_a.log

$(REVB_PNR_DIR)/13_change_b.odb: flow/revb_change.tcl eco/change_b.tcl $(PNR_COMMON) $(REVB_PNR_DIR)/12_change_a.odb
	$(call revb_stage,13_change_b,revb_change,$(REVB_PNR_DIR)/12_change_a.odb,eco/change_b.tcl)
	@grep -E '^Rev B|^  gate' $(REVB_PNR_DIR)/13_change_b.log

$(REVB_FINISHED) $(REVB_FINAL_DEF) $(REVB_FINAL_NETLIST) $(REVB_FINAL_SPEF) &: flow/revb_finish.tcl flow/corners.tcl \
		$(PNR_COMMON) $(FLOW_SDC_FILES) $(REVB_PNR_DIR)/13_change_b.odb
	$(call revb_stage,14_finish,revb_finish,,)
	@sed -n '/^Routed timing/,/^End of routed timing/p' $(REVB_PNR_DIR)/14_finish.log

$(REVB_FINAL_GDS): scripts/gds_merge.py $(REVB_FINAL_DEF)
	$(GDS_MERGE) --def $(REVB_FINAL_DEF) --out $@ > $(REVB_PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(REVB_PNR_DIR)/gds.log; exit 1; }
	@tail -n 1 $(REVB_PNR_DIR)/gds.log

# The edit scripts are written by the dry run's planner on Rev A's routed
# database. revb-edits writes them anew into eco/, revb-edits-check fails when
# the committed ones differ from what the planner writes now. The planner's
# edited copy goes to a folder of its own, apart from the dry run's.
REVB_EDITS_OUT := $(REVB_DIR)/edits

revb-edits revb-edits-check: $(PNR_DIR)/11_finish.odb flow/revb_dry_run.tcl
	@mkdir -p $(REVB_EDITS_OUT)
	@$(REVB_ENV) REVB_DIR=$(REVB_EDITS_OUT) REVB_EDITS_DIR=$(REVB_EDITS_OUT) $(PNR_CMD) flow/revb_dry_run.tcl \
		> $(REVB_EDITS_OUT)/revb_edits.log 2>&1 || { tail -n 20 $(REVB_EDITS_OUT)/revb_edits.log; exit 1; }
	@if [ $@ = revb-edits ]; then cp $(REVB_EDITS_OUT)/change_a.tcl $(REVB_EDITS_OUT)/change_b.tcl eco/; \
		echo "revb-edits: eco/change_a.tcl and eco/change_b.tcl written"; \
	elif diff -q $(REVB_EDITS_OUT)/change_a.tcl eco/change_a.tcl && diff -q $(REVB_EDITS_OUT)/change_b.tcl eco/change_b.tcl; then \
		echo "revb-edits-check: the committed edit scripts are the planner's"; \
	else echo "revb-edits-check: the committed edit scripts differ from the planner's"; exit 1; fi

# Gates by change: every changed spare is named by one edit script, no cell is
# added, removed or resized, and no change takes more than REVB_MAX_GATES.
REVB_MAX_GATES_LIMIT ?= 30
REVB_GATES = $(PYTHON) scripts/revb_gates.py --top $(DESIGN) --before $(FINAL_NETLIST) --after $(REVB_FINAL_NETLIST) \
	--change a=eco/change_a.tcl --change b=eco/change_b.tcl

.PHONY: revb-gates revb-gates-bad revb-hold revb-hold-bad

revb-gates: $(FINAL_NETLIST) $(REVB_FINAL_NETLIST) $(REVB_EDIT_SCRIPTS)
	$(REVB_GATES) --max-gates $(REVB_MAX_GATES_LIMIT)

# Change (a) takes 12 gates, so a limit of 11 must fail it.
revb-gates-bad: $(FINAL_NETLIST) $(REVB_FINAL_NETLIST) $(REVB_EDIT_SCRIPTS)
	@mkdir -p $(REVB_PNR_DIR)
	@if $(REVB_GATES) --max-gates 11 > $(REVB_PNR_DIR)/revb_gates_bad.log 2>&1; then \
		echo "revb-gates-bad: the bad case passed"; exit 1; \
	elif ! grep -q '^FAIL change (a) takes 12 gates, more than 11' $(REVB_PNR_DIR)/revb_gates_bad.log; then \
		tail -n 5 $(REVB_PNR_DIR)/revb_gates_bad.log; echo "revb-gates-bad: the check did not finish"; exit 1; \
	else grep '^FAIL' $(REVB_PNR_DIR)/revb_gates_bad.log; echo "revb-gates-bad: failed as it must"; fi

# Hold at FF on every endpoint that the changed nets reach, on extracted
# wires: Rev B's endpoints, then Rev A on those and its own, then Rev B on all.
REVB_HOLD_DIR   := $(REVB_PNR_DIR)/hold
REVB_HOLD_MIN_PS ?= 0
revb_hold_run = $(PNR_ENV) HOLD_LAYOUT=$(1) HOLD_SPEF=$(2) HOLD_SDC=$(FUNC_SDC) HOLD_EDITS="$(REVB_EDIT_SCRIPTS)" \
	HOLD_ENDPOINTS_IN=$(3) HOLD_OUT=$(REVB_HOLD_DIR)/$(4).tsv $(PNR_CMD) scripts/revb_hold.tcl \
	> $(REVB_HOLD_DIR)/$(4).log 2>&1 || { tail -n 20 $(REVB_HOLD_DIR)/$(4).log; exit 1; }

$(REVB_HOLD_DIR)/after.tsv: scripts/revb_hold.tcl $(REVB_FINISHED) $(REVB_FINAL_SPEF) $(PNR_DIR)/11_finish.odb $(REVB_EDIT_SCRIPTS)
	@mkdir -p $(REVB_HOLD_DIR)
	@$(call revb_hold_run,$(REVB_FINISHED),$(REVB_FINAL_SPEF),,after_own)
	@$(call revb_hold_run,$(PNR_DIR)/11_finish.odb,$(PNR_DIR)/$(DESIGN).final.spef,$(REVB_HOLD_DIR)/after_own.tsv,before)
	@$(call revb_hold_run,$(REVB_FINISHED),$(REVB_FINAL_SPEF),$(REVB_HOLD_DIR)/before.tsv,after)
	@grep -h 'changed nets' $(REVB_HOLD_DIR)/before.log $(REVB_HOLD_DIR)/after.log

revb-hold: $(REVB_HOLD_DIR)/after.tsv scripts/revb_hold_table.py
	$(PYTHON) scripts/revb_hold_table.py --before $(REVB_HOLD_DIR)/before.tsv --after $< --min-ps $(REVB_HOLD_MIN_PS)

# A floor of 50 ps lies above the worst endpoint's slack, so it must fail.
revb-hold-bad: $(REVB_HOLD_DIR)/after.tsv scripts/revb_hold_table.py
	@if $(PYTHON) scripts/revb_hold_table.py --before $(REVB_HOLD_DIR)/before.tsv --after $< --min-ps 50 \
		> $(REVB_HOLD_DIR)/bad.log 2>&1; then echo "revb-hold-bad: the bad case passed"; exit 1; \
	elif ! grep -q '^FAIL .*hold slack .* below 50' $(REVB_HOLD_DIR)/bad.log; then \
		tail -n 5 $(REVB_HOLD_DIR)/bad.log; echo "revb-hold-bad: the check did not finish"; exit 1; \
	else grep -c '^FAIL' $(REVB_HOLD_DIR)/bad.log; echo "revb-hold-bad: failed as it must"; fi
