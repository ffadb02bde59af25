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

.PHONY: all synth synth-check equiv equiv-placed early ci ci-bench clean-synth clean-equiv \
	power-sources power-sources-bad signoff own-checks
all: synth

include tools/tools.mk
-include flow/flow.mk
-include scripts/reports.mk
-include tests/netlist/netlist.mk
-include flow/revb.mk
-include model/model.mk

CI_STEPS += $(if $(PLACED_NETLIST),equiv-placed,equiv) early

synth: $(SYNTH_NETLIST)

# Cell count, SLVT share and barred cells of the synthesized netlist
synth-check: $(SYNTH_NETLIST)
	$(PYTHON) scripts/cell_report.py --netlist $< --top $(DESIGN) \
		--liberty $(LIBS_SLOW) $(MACRO_LIBS) --max-slvt-pct 32 --max-cells 96000 \
		--dont-use $(DONT_USE_CELLS) --pending signoff/pending --out $(SYNTH_DIR)/cell_report.txt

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

# The whole sign-off of the routed block, then the project's own checks on the
# same layout and netlist
SIGNOFF_JOBS ?= 2
FINISHED_LAYOUT = $(PNR_DIR)/11_finish.odb

signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks

own-checks: $(FINAL_NETLIST)
	$(MAKE) clock-report CLOCK_LAYOUT=$(FINISHED_LAYOUT) CLOCK_EXTRACT=1
	$(MAKE) layout-reports REPORT_LAYOUT=$(FINISHED_LAYOUT)
	$(MAKE) scan-shift reset-x SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) revb-dry-run LAYOUT=$(FINISHED_LAYOUT)

clean-synth:
	rm -rf $(SYNTH_DIR)

clean-equiv:
	rm -rf $(EQUIV_DIR)
