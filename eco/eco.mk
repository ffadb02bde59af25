# Rev B source tree and its bench

REVB_SRC         := $(BUILD)/revb_src
REVB_DESIGN_JSON := $(REVB_SRC)/design.json
REVB_BENCH_DIR   := $(BUILD)/revb_bench
REVB_RTL_PATCH   ?= eco/revb.patch
REVB_TB_PATCH    ?= eco/revb_bench.patch
REVB_SEED        ?= 1
REVB_COPIED      := rtl tb models tests/unit/icg_model.sv
REVB_FROM_WORKTREE ?= 0
REVB_KIT_MODELS  := $(REVB_BENCH_DIR)/kit/fakeram_256x128.v $(REVB_BENCH_DIR)/kit/fakeram_256x64.v

# Runs outside design.json: measurements with no bound of their own
REVB_MEASURED := workload_hold

# Rev A runs that close with a Rev B phase, and the phase of each
REVB_FOLDED        := faults ring
REVB_PHASE_faults  := replay_first
REVB_PHASE_ring    := hold_on_miss
REVB_PHASES        := $(foreach run,$(REVB_FOLDED),$(REVB_PHASE_$(run)))

# Errors of the Rev B expectations, by check
REVB_MESSAGE_grant        := replay first: the drain granted stream
REVB_MESSAGE_replay_wait  := replay_first: replayed .* waited for other streams
REVB_MESSAGE_replay_bound := replay_first: a replayed chunk at the head of its stream reached W
REVB_MESSAGE_reuse        := ahead of every stream whose oldest chunk is fresh
REVB_MESSAGE_wait_read    := in Rev B no stream with a fresh head is served
REVB_MESSAGE_wait_idle    := COUNT_REPLAY_WAIT reads [0-9]+ when idle; in Rev B it stays 0
REVB_MESSAGE_hold_request := HOLD_ON_MISS: request on tag
REVB_MESSAGE_hold_replay  := HOLD_ON_MISS: replayed request
REVB_MESSAGE_ring_hold    := with HOLD_ON_MISS set, stream 2 had [0-9]+ translations outstanding
REVB_MESSAGES := grant replay_wait replay_bound reuse wait_read wait_idle hold_request hold_replay ring_hold

# Checks that must fail in each folded run on Rev A
REVB_MUST_faults := grant reuse wait_idle
REVB_MUST_ring   := ring_hold hold_request
REVB_REVA_JSON   ?= design.json

.PHONY: revb-src revb-bench revb-bench-on-reva

# The tree is rebuilt whole from the commit (git archive), so nothing of the
# work tree but the two patches enters it; a patch that does not apply exactly
# fails the target. REVB_FROM_WORKTREE=1 copies the sources from the work tree
# instead, to try bench changes that are not committed yet.
revb-src:
	@for p in $(REVB_RTL_PATCH) $(REVB_TB_PATCH); do \
		test -f $$p || { echo "revb-src: no $$p"; exit 1; }; \
		git ls-files --error-unmatch $$p > /dev/null 2>&1 || echo "revb-src: note: $$p is not committed"; \
		git diff --quiet HEAD -- $$p 2> /dev/null || echo "revb-src: note: $$p differs from the commit"; \
	done
	rm -rf $(REVB_SRC) && mkdir -p $(REVB_SRC)
ifeq ($(REVB_FROM_WORKTREE),1)
	@echo "revb-src: sources from the work tree, not from HEAD"
	@git diff --quiet HEAD -- $(REVB_COPIED) 2> /dev/null || echo "revb-src: note: the work tree's sources differ from HEAD"
	tar -cf - $(REVB_COPIED) | tar -x -C $(REVB_SRC)
else
	git archive --format=tar HEAD $(REVB_COPIED) | tar -x -C $(REVB_SRC)
endif
	patch -d $(REVB_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(REVB_RTL_PATCH)) \
		|| { echo "revb-src: $(REVB_RTL_PATCH) does not apply"; exit 1; }
	patch -d $(REVB_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(REVB_TB_PATCH)) \
		|| { echo "revb-src: $(REVB_TB_PATCH) does not apply"; exit 1; }
	@if find $(REVB_SRC) -name '*.rej' | grep -q .; then echo "revb-src: rejected hunks"; exit 1; fi
	$(PYTHON) scripts/revb_design.py --design design.json --tree $(REVB_SRC)

# The tree as a file, for rules that need it (sign-off of Rev B): rebuilt when
# its inputs change
$(REVB_DESIGN_JSON): design.json scripts/revb_design.py $(REVB_RTL_PATCH) $(REVB_TB_PATCH) \
		$(wildcard rtl/*.sv tb/* models/*)
	$(MAKE) revb-src

$(REVB_BENCH_DIR)/kit/%.v: $(PLATFORM_DIR)/verilog/%.v
	mkdir -p $(dir $@)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

# $(call revb_run,RTL_JSON,LOG_DIR,RUNS,EXTRA): the Rev B bench on the RTL that
# RTL_JSON names, for each run of RUNS (every run of the Rev B design.json when
# empty) and then each run of EXTRA, which design.json does not list. One log
# and one summary line a run; the exit status of each is left in NAME.status.
define revb_run
	@mkdir -p $(2)
	@$(PYTHON) -c 'import json,sys; d=json.load(open("$(REVB_DESIGN_JSON)")); r=json.load(open("$(1)")); \
		print(" ".join(["$(REVB_SRC)/tests/unit/icg_model.sv"] + ["$(REVB_SRC)/models/" + m for m in ["fakeram7_64x256.sv"]] \
		+ "$(REVB_KIT_MODELS)".split() + r["files"] + d["bench"]["files"] \
		+ ["-I" + i for i in r.get("inc") or []] + ["-I" + i for i in d["bench"]["inc"]] \
		+ ["--top", d["bench"]["top"]]))' > $(2)/sources.txt
	@$(PYTHON) -c 'import json; d=json.load(open("$(REVB_DESIGN_JSON)")); runs="$(strip $(3))".split(); \
		listed=[p for p in d["bench"]["plusargs"] if not runs or p.split()[0].removeprefix("+test=") in runs]; \
		missing=[r for r in runs if r not in [p.split()[0].removeprefix("+test=") for p in listed]]; \
		missing and exit("not in the Rev B design.json: " + " ".join(missing)); \
		print("\n".join(listed + ["+test=" + r for r in "$(strip $(4))".split()]))' > $(2)/plusargs.txt
	@while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/^+test=//' -e 's/ .*//'); \
		start=$$(date +%s.%N); \
		$(SIM_CMD) $$(cat $(2)/sources.txt) --seed $(REVB_SEED) $$plusargs +seed=$(REVB_SEED) +period_ns=1 \
			> $(2)/$$name.log 2>&1; echo $$? > $(2)/$$name.status; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
		printf "%-14s %5s s  %s\n" $$name $$seconds "$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$name.log | tail -n 1 | cut -c1-160)"; \
		grep -h -E "^(FIGURE|SCENARIO ($$(echo $(REVB_PHASES) | tr ' ' '|')) )" $(2)/$$name.log | cut -c1-160 | sed 's/^/                        /'; \
	done < $(2)/plusargs.txt
endef

# Every run of design.json and the measurements. Only the workload's rate has a
# bound here; the measurements must pass their checks and print their figures.
revb-bench: revb-src $(REVB_KIT_MODELS)
	@echo "revb-bench: Rev B bench on the Rev B RTL, seed $(REVB_SEED), logs in $(REVB_BENCH_DIR)"
	@rm -f $(REVB_BENCH_DIR)/*.log $(REVB_BENCH_DIR)/*.status
	$(call revb_run,$(REVB_DESIGN_JSON),$(REVB_BENCH_DIR),,$(REVB_MEASURED))
	@status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/^+test=//' -e 's/ .*//'); log=$(REVB_BENCH_DIR)/$$name.log; \
		if [ "$$(cat $(REVB_BENCH_DIR)/$$name.status)" != 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" != "BENCH PASS" ] \
			|| grep -qE '^BENCH FAIL|^SCENARIO .* FAIL|Assertion failed|%Error|^ERROR' $$log; then \
			echo "revb-bench: $$name FAILED, see $$log"; status=1; fi; \
	done < $(REVB_BENCH_DIR)/plusargs.txt; \
	$(foreach run,$(REVB_FOLDED), \
	grep -q '^SCENARIO $(REVB_PHASE_$(run)) PASS' $(REVB_BENCH_DIR)/$(run).log \
		|| { echo "revb-bench: $(run) did not pass its phase $(REVB_PHASE_$(run))"; status=1; };) \
	for figure in read_beats_pct write_beats_pct; do \
		value=$$(sed -n "s/^FIGURE $$figure //p" $(REVB_BENCH_DIR)/workload.log); \
		if [ -z "$$value" ] || ! awk -v v="$$value" 'BEGIN { exit !(v >= 98.0) }'; then \
			echo "revb-bench: workload $$figure is '$$value', below 98"; status=1; fi; \
	done; \
	for figure in hold_read_beats_pct hold_write_beats_pct; do \
		grep -qE "^FIGURE $$figure [0-9.]+$$" $(REVB_BENCH_DIR)/workload_hold.log \
			|| { echo "revb-bench: workload_hold printed no $$figure"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "revb-bench: every run passed"; else echo "revb-bench: FAILED"; fi; \
	exit $$status

# The folded runs on Rev A's RTL (REVB_REVA_JSON names it). Each must fail
# its phase and its checks of REVB_MUST, with no error outside REVB_MESSAGES,
# since any other error would be a fault of the run's Rev A part. A run that
# prints fewer errors than it counts cannot be judged and fails.
revb-bench-on-reva: revb-src $(REVB_KIT_MODELS)
	@echo "revb-bench-on-reva: the folded runs on the Rev A RTL, which must fail them, logs in $(REVB_BENCH_DIR)/reva"
	@rm -rf $(REVB_BENCH_DIR)/reva
	$(call revb_run,$(REVB_REVA_JSON),$(REVB_BENCH_DIR)/reva,$(REVB_FOLDED),)
	@status=0; allowed=''; \
	for message in $(foreach m,$(REVB_MESSAGES),'$(REVB_MESSAGE_$(m))'); do allowed="$${allowed:+$$allowed|}$$message"; done; \
	$(foreach run,$(REVB_FOLDED), \
	log=$(REVB_BENCH_DIR)/reva/$(run).log; \
	errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors.*/\1/p' $$log); \
	other=$$(grep '^ERROR cycle' $$log | grep -vE "$$allowed" | head -n 1 | cut -c1-160); \
	if grep -q '^BENCH PASS' $$log; then echo "revb-bench-on-reva: $(run) passed on Rev A"; status=1; \
	elif [ -z "$$errors" ]; then echo "revb-bench-on-reva: $(run) ended without a verdict"; status=1; \
	elif [ "$$(grep -c '^ERROR cycle' $$log)" != "$$errors" ]; then \
		echo "revb-bench-on-reva: $(run) printed $$(grep -c '^ERROR cycle' $$log) of its $$errors errors"; status=1; \
	elif [ -n "$$other" ]; then echo "revb-bench-on-reva: $(run) failed for another reason: $$other"; status=1; \
	elif ! grep -q '^SCENARIO $(REVB_PHASE_$(run)) FAIL' $$log; then \
		echo "revb-bench-on-reva: $(run) did not fail in its phase $(REVB_PHASE_$(run))"; status=1; \
	else \
		missed=''; \
		$(foreach check,$(REVB_MUST_$(run)),grep -qE '^ERROR cycle.*$(REVB_MESSAGE_$(check))' $$log || missed="$$missed $(check)";) \
		if [ -n "$$missed" ]; then echo "revb-bench-on-reva: $(run) did not fail the checks$$missed"; status=1; \
		else \
			echo "revb-bench-on-reva: $(run) failed as it must, $$errors errors, all of Rev B's expectations, among them $(REVB_MUST_$(run))"; \
			grep '^SCENARIO $(REVB_PHASE_$(run)) FAIL' $$log | cut -c1-160 | sed 's/^/    /'; \
			echo "    phase $(REVB_PHASE_$(run)): $$(grep '^$(REVB_PHASE_$(run)): ' $$log | grep -oE '[0-9]+ violations' | tail -n 1)"; \
		fi; \
	fi;) \
	exit $$status
