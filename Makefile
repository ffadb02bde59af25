# Drongo-CE build: synthesis, layout, equivalence and sign-off

DESIGN      := drongo_ce
NUM_STREAMS ?= 6
THREADS     := 4
BUILD       := build
PYTHON      ?= python3
# The GDS merge needs a Python with the klayout module.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),$(PYTHON))

# ASAP7 kit
# The first Vt flavour is the layout's default (taps, ties, fill); synthesis
# and repair mix all three.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  ?= RVT LVT SLVT

cell_libs = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
vt_tag = $(patsubst %VT,%,$(1))

LIBS_SLOW    := $(call cell_libs,SS)
LIBS_TYPICAL := $(call cell_libs,TT)
LIBS_FAST    := $(call cell_libs,FF)

# The three macros ship one typical view, used at every corner.
MACROS     := fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Cells kept out of the netlist
# Plain flops without a scan twin (DFFHQx4, the falling-edge ones), latches and
# the scan flops themselves, since the layout swaps DFFHQN for SDFH after the
# floorplan. Clock gates other than ICGx1, to keep one gate type. The
# fractional-drive cells (xp, x1p) are barred as in the kit's own flow, to ease
# routing congestion.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
	*x1p*_ASAP7_* *xp*_ASAP7_*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_$(call vt_tag,$(firstword $(VT_FLAVOURS)))

RESET_PORTS := rst_n ring_rst_n

# Constraints by mode. FLOW_SDC leaves scan_en and test_mode free.
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SDC  := constraints/flow.sdc

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_FILES      = $(shell $(PYTHON) scripts/rtl_files.py)

# Equivalence: the netlist to prove against the RTL, the synthesized one
# unless given
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

# Hooks for flow/flow.mk and model/model.mk
# PLACED_NETLIST and PLACED_DEF name the flow's last netlist and layout, which
# CI proves and holds to the constraints. Each include appends its CI steps to
# CI_STEPS in the order they run.
CI_STEPS := synth-check

.PHONY: all synth synth-check synth-check-bad equiv equiv-placed early ci ci-bench clean-synth clean-equiv \
	power-sources power-sources-bad signoff own-checks own-checks-revb
all: synth

include tools/tools.mk
-include flow/flow.mk
-include scripts/reports.mk
-include tests/netlist/netlist.mk
-include eco/eco.mk
-include flow/revb.mk
-include scripts/xor.mk
-include model/model.mk

CI_STEPS += $(if $(PLACED_NETLIST),equiv-placed,equiv) early

synth: $(SYNTH_NETLIST)

# Cell count, SLVT share and barred cells of the synthesized netlist. The
# ceiling is the locked limits' cells value.
CELL_LIMITS := signoff/$(DESIGN).limits.toml
CELL_REPORT  = $(PYTHON) scripts/cell_report.py --top $(DESIGN) \
	--liberty $(LIBS_SLOW) $(MACRO_LIBS) --max-slvt-pct 32 \
	--dont-use $(DONT_USE_CELLS) --pending signoff/pending

synth-check: $(SYNTH_NETLIST)
	$(CELL_REPORT) --netlist $< --limits $(CELL_LIMITS) --out $(SYNTH_DIR)/cell_report.txt

# A ceiling of 1,000 cells must fail the same netlist.
synth-check-bad: $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)
	@sed 's/^cells = .*/cells = 1000/' $(CELL_LIMITS) > $(SYNTH_DIR)/bad.limits.toml
	@if $(CELL_REPORT) --netlist $< --limits $(SYNTH_DIR)/bad.limits.toml \
		> $(SYNTH_DIR)/cell_report_bad.txt 2>&1; then \
		echo "synth-check-bad: the bad case passed"; exit 1; \
	elif ! grep -q '^FAIL [0-9]* cells, over the ceiling of 1000' $(SYNTH_DIR)/cell_report_bad.txt; then \
		tail -n 5 $(SYNTH_DIR)/cell_report_bad.txt; echo "synth-check-bad: the check did not finish"; exit 1; \
	else \
		grep '^FAIL' $(SYNTH_DIR)/cell_report_bad.txt; echo "synth-check-bad: failed as it must"; \
	fi

equiv-placed: $(PLACED_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# Constraints and taps before routing, on the placed layout once there is one
EARLY_INPUT ?= $(or $(PLACED_DEF),$(SYNTH_NETLIST))
early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT)

# The bench on the RTL, with coverage and mutants, as sign-off judges it
ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-bench

ci: $(CI_STEPS)

# Bump feed points for static IR drop, from the supply mesh of the placed
# layout, which no later stage changes
POWER_SOURCES_DEF ?= $(PNR_DIR)/7_place_repair.def

power-sources: $(POWER_SOURCES_DEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(POWER_SOURCES_DEF) --out signoff/power_sources.toml
	signoff validate signoff/$(DESIGN).toml

# The generator must refuse a layout without M9 straps.
power-sources-bad: $(POWER_SOURCES_DEF)
	grep -v ' M9 ' $(POWER_SOURCES_DEF) > $(BUILD)/power_sources_bad.def
	@if $(PYTHON) scripts/power_sources.py --def $(BUILD)/power_sources_bad.def \
		--out $(BUILD)/power_sources_bad.toml; then \
		echo "power-sources-bad: the generator accepted a layout without M9 straps"; exit 1; fi
	@echo "power-sources-bad: refused, as it must"

# Whole sign-off of every level: each level's layout is built to GDS, the
# command runs on each level, then that level's own checks run on the same
# layout. The recipe goes on past a failure and fails at the end. Levels run
# one at a time unless SIGNOFF_PARALLEL says more: at 7 jobs two levels fit
# 15 cores, but the command held over 21 GB of memory in its DRC step of the
# repaired layout, and two levels side by side ran out of 48 GiB with no
# swap. A plain run writes the figures into runs/signoff.csv. RELEASE=1
# applies the release bars instead, which compare the figures with that file,
# so the command refuses both at once and a level needs a recorded run before
# its release run.
SIGNOFF_LEVELS := $(DESIGN) $(if $(wildcard signoff/$(DESIGN)_revb.toml),$(DESIGN)_revb)
SIGNOFF_JOBS   ?= 7
SIGNOFF_PARALLEL ?= 1
SIGNOFF_FLAGS  := $(if $(RELEASE),--release,--record)
SIGNOFF_LOG    := $(BUILD)/signoff/make_signoff.log
FINISHED_LAYOUT = $(PNR_DIR)/11_finish.odb
OWN_CHECKS_$(DESIGN) := own-checks

.PHONY: signoff-levels $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff:
	@mkdir -p $(BUILD)/signoff
	@start=$$(date +%s); echo "make signoff: levels $(SIGNOFF_LEVELS), started $$(date -u)" | tee $(SIGNOFF_LOG); \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-levels; status=$$?; \
	end=$$(date +%s); \
	echo "make signoff: $$((end - start)) s, $$( [ $$status -eq 0 ] && echo passed || echo FAILED)" | tee -a $(SIGNOFF_LOG); \
	exit $$status

signoff-levels: $(addprefix signoff-,$(SIGNOFF_LEVELS))

# One level: its layout, the command, then its own checks
signoff-$(DESIGN): $(FINAL_GDS) $(FINAL_NETLIST)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> $(BUILD)/signoff/$(DESIGN).log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff/$(DESIGN).log | tee -a $(SIGNOFF_LOG); \
	if $(MAKE) $(OWN_CHECKS_$(DESIGN)) > $(BUILD)/signoff/$(DESIGN).own.log 2>&1; then \
		echo "$(DESIGN) own checks: passed" | tee -a $(SIGNOFF_LOG); \
	else \
		status=1; echo "$(DESIGN) own checks: FAILED, log in $(BUILD)/signoff/$(DESIGN).own.log" | tee -a $(SIGNOFF_LOG); \
	fi; \
	exit $$status

# Rev B: its layout, patched synthesis and patched sources, then the same
# steps as Rev A
signoff-$(DESIGN)_revb: $(REVB_FINAL_GDS) $(REVB_FINAL_NETLIST) $(REVB_SYNTH_NETLIST) $(REVB_DESIGN_JSON)
	@status=0; \
	signoff run signoff/$(DESIGN)_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> $(BUILD)/signoff/$(DESIGN)_revb.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff/$(DESIGN)_revb.log | tee -a $(SIGNOFF_LOG); \
	if $(MAKE) own-checks-revb > $(BUILD)/signoff/$(DESIGN)_revb.own.log 2>&1; then \
		echo "$(DESIGN)_revb own checks: passed" | tee -a $(SIGNOFF_LOG); \
	else \
		status=1; echo "$(DESIGN)_revb own checks: FAILED, log in $(BUILD)/signoff/$(DESIGN)_revb.own.log" | tee -a $(SIGNOFF_LOG); \
	fi; \
	exit $$status

# The hand-off of either level builds its layout first. The prerequisites
# stand here, after every include has named the levels' files.
handoff: $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)

own-checks: $(FINAL_NETLIST)
	$(MAKE) synth-check
	$(MAKE) check-floorplan
	$(MAKE) clock-report CLOCK_LAYOUT=$(FINISHED_LAYOUT) CLOCK_EXTRACT=1
	$(MAKE) layout-reports REPORT_LAYOUT=$(FINISHED_LAYOUT)
	$(MAKE) scan-shift reset-x SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) loop-margin LOOP_STAGE=11_finish
	$(MAKE) revb-dry-run LAYOUT=$(FINISHED_LAYOUT)

# Rev B's own checks, each in folders of its own so that they can run beside
# Rev A's. The spare clusters were Rev A's preparation for this ECO and are
# not judged on Rev B. The loop margins were Rev A's reserve for the changes
# and have no meaning once they are made.
own-checks-revb: $(REVB_FINAL_NETLIST) $(REVB_SYNTH_NETLIST)
	$(CELL_REPORT) --netlist $(REVB_SYNTH_NETLIST) --limits signoff/$(DESIGN)_revb.limits.toml \
		--out $(REVB_PNR_DIR)/cell_report.txt
	$(MAKE) revb-edits-check revb-gates revb-hold revb-xor revb-equiv
	$(MAKE) clock-report CLOCK_REPORT_DIR=$(REVB_PNR_DIR) CLOCK_LAYOUT=$(REVB_FINISHED) CLOCK_EXTRACT=1
	SPARE_CLUSTERS=0 $(MAKE) layout-reports REPORT_LAYOUT=$(REVB_FINISHED) LAYOUT_REPORT_DIR=$(BUILD)/layrep_revb
	$(MAKE) scan-shift reset-x SCAN_NETLIST=$(REVB_FINAL_NETLIST) NETSIM_DIR=$(BUILD)/netsim_revb

clean-synth:
	rm -rf $(SYNTH_DIR)

clean-equiv:
	rm -rf $(EQUIV_DIR)
