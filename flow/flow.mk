# Layout from floorplan to placement, one database and DEF a stage in $(PNR_DIR)

PNR_DIR        := $(BUILD)/pnr
PLACED_DEF     := $(PNR_DIR)/$(DESIGN).placed.def
PLACED_NETLIST := $(PNR_DIR)/$(DESIGN).placed.v
OPENROAD       ?= openroad
PICTURE_STAGE  ?= 7_place_repair
PICTURE_WIDTH  ?= 1600

-include tools/pnr.mk

PNR_COMMON = flow/common.tcl flow/settings.tcl
PNR_ENV    = FLOW_PLATFORM=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=$(THREADS) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) NUM_STREAMS=$(NUM_STREAMS) \
	PNR_HOOK_REPAIR='$(PNR_HOOK_REPAIR)' PNR_HOOK_ROUTED_REPAIR='$(PNR_HOOK_ROUTED_REPAIR)'
FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard constraints/clocks.sdc constraints/interfaces.sdc)

# One stage: $(1) is the checkpoint's name, $(2) the script
define pnr_stage
	@mkdir -p $(PNR_DIR)
	@echo "layout: $(1), log in $(PNR_DIR)/$(1).log"
	@start=$$(date +%s); $(PNR_ENV) $(PNR_CMD) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 \
		|| { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: floorplan place ci-place picture check-floorplan check-floorplan-bad clean-pnr

floorplan: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/7_place_repair.odb

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(SYNTH_NETLIST)
	$(call pnr_stage,1_floorplan,floorplan)
	@sed -n '/^Floorplan derivation/,/^  core /p' $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_pdn.odb: flow/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,2_pdn,pdn)

$(PNR_DIR)/3_scan_swap.odb: flow/scan_swap.tcl $(PNR_COMMON) $(PNR_DIR)/2_pdn.odb
	$(call pnr_stage,3_scan_swap,scan_swap)
	@grep '^Scan swap' $(PNR_DIR)/3_scan_swap.log

$(PNR_DIR)/4_place.odb: flow/place.tcl $(PNR_COMMON) $(FLOW_SDC_FILES) $(PNR_DIR)/3_scan_swap.odb
	$(call pnr_stage,4_place,place)

$(PNR_DIR)/5_spares.odb: flow/spares.tcl $(PNR_COMMON) $(PNR_DIR)/4_place.odb
	$(call pnr_stage,5_spares,spares)
	@grep '^Spare' $(PNR_DIR)/5_spares.log

$(PNR_DIR)/6_scan_stitch.odb: flow/scan_stitch.tcl $(PNR_COMMON) $(PNR_DIR)/5_spares.odb
	$(call pnr_stage,6_scan_stitch,scan_stitch)
	@grep '^Chain' $(PNR_DIR)/6_scan_stitch.log

$(PNR_DIR)/7_place_repair.odb: flow/place_repair.tcl $(PNR_COMMON) $(FLOW_SDC_FILES) $(wildcard tools/pnr.mk) \
		$(PNR_DIR)/6_scan_stitch.odb
	$(call pnr_stage,7_place_repair,place_repair)
	@sed -n '/^Placed timing/,/^End of placed timing/p' $(PNR_DIR)/7_place_repair.log

# CI takes the synthesis output in and the placed, stitched design out, held to
# its constraints, supplies, legality and floorplan targets.
$(PLACED_DEF) $(PLACED_NETLIST) &: flow/place_checks.tcl $(PNR_COMMON) $(FLOW_SDC_FILES) $(PNR_DIR)/6_scan_stitch.odb
	$(call pnr_stage,place_checks,place_checks)
	@sed -n '/^Placement checks/,$$p' $(PNR_DIR)/place_checks.log

check-floorplan: $(PLACED_DEF)
	FLOW_PLATFORM=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=$(THREADS) NUM_STREAMS=$(NUM_STREAMS) \
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# The check must run to its end on the bad case and fail there; a crash is no
# pass of this target either.
check-floorplan-bad:
	@mkdir -p $(PNR_DIR)
	@if FLOW_PLATFORM=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=$(THREADS) NUM_STREAMS=$(NUM_STREAMS) \
		CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) -no_splash -exit -threads $(THREADS) \
		scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
		cat $(PNR_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; \
	elif ! grep -qE '^check_floorplan: [1-9][0-9]* failed' $(PNR_DIR)/check_floorplan_bad.log; then \
		tail -n 20 $(PNR_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: the check did not finish"; exit 1; \
	else \
		grep -E '^FAIL' $(PNR_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: failed as it must"; \
	fi

ci-place: $(PLACED_DEF) $(PLACED_NETLIST) check-floorplan check-floorplan-bad

picture: $(PNR_DIR)/$(PICTURE_STAGE).odb
	FLOW_PLATFORM=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/$(PICTURE_STAGE).def \
	PICTURE_PNG=$(PNR_DIR)/$(PICTURE_STAGE).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LAYERS=$(PICTURE_LAYERS) PICTURE_AREA=$(PICTURE_AREA) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }
	@echo "picture: $(PNR_DIR)/$(PICTURE_STAGE).png"

# The README's picture: the finished block's cells drawn at full width, then
# scaled, and its M6 and M7 wiring for the run records
runs/layout.png: $(PNR_DIR)/11_finish.odb
	$(MAKE) picture PICTURE_STAGE=11_finish PICTURE_WIDTH=1600
	convert $(PNR_DIR)/11_finish.png -resize 800x -colors 32 $@

runs/routed_m6_m7.png: $(PNR_DIR)/11_finish.odb
	$(MAKE) picture PICTURE_STAGE=11_finish PICTURE_WIDTH=1600 PICTURE_LAYERS=M6,M7
	convert $(PNR_DIR)/11_finish.png -resize 800x -colors 32 $@

CI_STEPS += ci-place

clean-pnr:
	rm -rf $(PNR_DIR)

# Clock tree
CTS_DIR := $(PNR_DIR)
# The report of another layout (Rev B) goes to its own folder.
CLOCK_REPORT_DIR ?= $(CTS_DIR)
CTS_ENV  = $(PNR_ENV)
CLOCK_REPORT_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) PNR_DIR=$(CTS_DIR) FLOW_THREADS=$(THREADS) \
	FLOW_SDC=$(FLOW_SDC) NUM_STREAMS=$(NUM_STREAMS)

.PHONY: cts clock-report clock-report-bad

cts: $(CTS_DIR)/8_cts.odb

$(CTS_DIR)/8_cts.odb: flow/cts.tcl flow/corners.tcl $(PNR_COMMON) $(FLOW_SDC_FILES) $(wildcard tools/pnr.mk) $(PNR_DIR)/7_place_repair.odb
	@echo "layout: 8_cts, log in $(CTS_DIR)/8_cts.log"
	@start=$$(date +%s); $(CTS_ENV) $(PNR_CMD) flow/cts.tcl > $(CTS_DIR)/8_cts.log 2>&1 \
		|| { tail -n 40 $(CTS_DIR)/8_cts.log; exit 1; }; \
	echo "layout: 8_cts took $$(( $$(date +%s) - start )) s"
	@sed -n '/^Clock tree timing/,/^End of clock tree timing/p' $(CTS_DIR)/8_cts.log

# The clock check fails on a layout over its limits (CLOCK_MAX_INSERTION_PS and
# CLOCK_MAX_SKEW_PS override the settings), on one it cannot read and on one
# without clock pins.
CLOCK_LAYOUT ?= $(CTS_DIR)/8_cts.odb
# 1 extracts the routed wires; otherwise the placement estimate is used.
CLOCK_EXTRACT ?= 0

clock-report: $(CLOCK_LAYOUT)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@$(CLOCK_REPORT_ENV) CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_EXTRACT=$(CLOCK_EXTRACT) CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
		CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) $(PNR_CMD) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_report.log 2>&1; \
	status=$$?; grep -qE '^Clock report' $(CLOCK_REPORT_DIR)/clock_report.log || grep -E '^FAIL' $(CLOCK_REPORT_DIR)/clock_report.log; \
	sed -n '/^Clock report/,$$p' $(CLOCK_REPORT_DIR)/clock_report.log; \
	if [ $$status -ne 0 ] || ! grep -q '^clock_report: 0 failed' $(CLOCK_REPORT_DIR)/clock_report.log; then \
		echo "clock-report: failed"; exit 1; fi

# A skew limit of 5 ps must fail on the built tree; a crash is no pass either.
clock-report-bad: $(CLOCK_LAYOUT)
	@if $(CLOCK_REPORT_ENV) CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_MAX_SKEW_PS=5 \
		$(PNR_CMD) scripts/clock_report.tcl > $(CTS_DIR)/clock_report_bad.log 2>&1; then \
		sed -n '/^Clock report/,$$p' $(CTS_DIR)/clock_report_bad.log; echo "clock-report-bad: the bad case passed"; exit 1; \
	elif ! grep -q '^FAIL clk skew' $(CTS_DIR)/clock_report_bad.log; then \
		tail -n 20 $(CTS_DIR)/clock_report_bad.log; echo "clock-report-bad: the check did not finish"; exit 1; \
	else \
		grep -E '^FAIL|^clock_report:' $(CTS_DIR)/clock_report_bad.log; echo "clock-report-bad: failed as it must"; \
	fi

# Rev B reserve on the drain and splitter loops, timed at the full period
.PHONY: loop-margin loop-margin-bad
LOOP_ENV = FLOW_PLATFORM=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) FLOW_THREADS=$(THREADS) NUM_STREAMS=$(NUM_STREAMS) \
	LOOP_SDC=$(FUNC_SDC)

loop-margin: $(PNR_DIR)/7_place_repair.odb
	$(LOOP_ENV) $(PNR_CMD) scripts/loop_margin.tcl > $(PNR_DIR)/loop_margin.log 2>&1; status=$$?; \
	sed -n '/^Loop margins/,$$p' $(PNR_DIR)/loop_margin.log; \
	if [ $$status -ne 0 ] || ! grep -q '^loop_margin: 0 failed' $(PNR_DIR)/loop_margin.log; then exit 1; fi

# A reserve beyond the period must fail; a crash is no pass either.
loop-margin-bad: $(PNR_DIR)/7_place_repair.odb
	@if $(LOOP_ENV) DRAIN_RESERVE_PS=1000 $(PNR_CMD) scripts/loop_margin.tcl > $(PNR_DIR)/loop_margin_bad.log 2>&1; then \
		echo "loop-margin-bad: the bad case passed"; exit 1; \
	elif ! grep -q '^FAIL drain: worst slack' $(PNR_DIR)/loop_margin_bad.log; then \
		tail -n 20 $(PNR_DIR)/loop_margin_bad.log; echo "loop-margin-bad: the check did not finish"; exit 1; \
	else \
		grep -E '^FAIL|^loop_margin:' $(PNR_DIR)/loop_margin_bad.log; echo "loop-margin-bad: failed as it must"; \
	fi


# Routing and the final views
FINAL_DEF     := $(PNR_DIR)/$(DESIGN).final.def
FINAL_NETLIST := $(PNR_DIR)/$(DESIGN).final.v
FINAL_GDS     := $(PNR_DIR)/$(DESIGN).final.gds
ROUTE_INPUTS   = $(PNR_COMMON) flow/corners.tcl $(FLOW_SDC_FILES) $(wildcard tools/pnr.mk)

.PHONY: route gds final

route: $(PNR_DIR)/11_finish.odb
gds: $(FINAL_GDS)
final: $(FINAL_GDS) $(FINAL_NETLIST)

$(PNR_DIR)/9_groute.odb: flow/groute.tcl $(ROUTE_INPUTS) $(CTS_DIR)/8_cts.odb
	$(call pnr_stage,9_groute,groute)
	@sed -n '/^Global route timing$$/,/^End of global route timing/p' $(PNR_DIR)/9_groute.log

$(PNR_DIR)/10_droute.odb: flow/droute.tcl $(ROUTE_INPUTS) $(PNR_DIR)/9_groute.odb
	$(call pnr_stage,10_droute,droute)
	@grep -E 'DRT-9|violations' $(PNR_DIR)/10_droute.log | tail -n 5

$(PNR_DIR)/11_finish.odb $(FINAL_DEF) $(FINAL_NETLIST) &: flow/finish.tcl $(ROUTE_INPUTS) $(PNR_DIR)/10_droute.odb
	$(call pnr_stage,11_finish,finish)
	@sed -n '/^Routed timing/,/^End of routed timing/p' $(PNR_DIR)/11_finish.log

# The memories have no layout in the kit and stay empty cells, which sign-off
# reads as black boxes.
GDS_MERGE = $(PYTHON_KLAYOUT) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef),--lef $(lef)) \
	$(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_64x256,--lef $(PLATFORM_DIR)/lef/$(master).lef --empty $(master)) \
	$(foreach gds,$(filter-out %SRAM_220121a.gds,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)),--gds $(gds)) \
	--marker _ASAP7_75t_

$(FINAL_GDS): scripts/gds_merge.py $(FINAL_DEF)
	$(GDS_MERGE) --def $(FINAL_DEF) --out $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/gds.log

# Hand-off views of one level, Rev A (drongo_ce) or Rev B (drongo_ce_revb): GDS,
# abstract LEF, Liberty at three corners, netlist, SPEF, the SDC of each mode,
# the pin order and timing reports, each corner and mode in a session of its
# own. The layout prerequisites are added in the Makefile.
HANDOFF_LEVEL   ?= $(DESIGN)
HANDOFF_DIR      = $(BUILD)/handoff/$(HANDOFF_LEVEL)
handoff_revb     = $(filter $(DESIGN)_revb,$(HANDOFF_LEVEL))
HANDOFF_ODB      = $(if $(handoff_revb),$(REVB_PNR_DIR)/14_finish.odb,$(PNR_DIR)/11_finish.odb)
HANDOFF_DEF      = $(if $(handoff_revb),$(REVB_FINAL_DEF),$(FINAL_DEF))
HANDOFF_NETLIST  = $(if $(handoff_revb),$(REVB_FINAL_NETLIST),$(FINAL_NETLIST))
HANDOFF_SPEF     = $(if $(handoff_revb),$(REVB_FINAL_SPEF),$(PNR_DIR)/$(DESIGN).final.spef)
HANDOFF_GDS      = $(if $(handoff_revb),$(REVB_FINAL_GDS),$(FINAL_GDS))
HANDOFF_SESSIONS = slow:func typical:func fast:func slow:shift typical:shift fast:shift

define HANDOFF_README
Drongo-CE hand-off views
========================

This folder holds the views of $(HANDOFF_LEVEL), the routed Drongo-CE block, as
``make handoff HANDOFF_LEVEL=$(HANDOFF_LEVEL)`` wrote them. Every file in it is
generated by that target and is overwritten by the next run. The block's cell
is ``drongo_ce`` in every view, and the file names carry the level.

Sources
-------

=========  ====================================================
input      file
=========  ====================================================
database   ``$(HANDOFF_ODB)``
DEF        ``$(HANDOFF_DEF)``
netlist    ``$(HANDOFF_NETLIST)``
SPEF       ``$(HANDOFF_SPEF)``
GDS        ``$(HANDOFF_GDS)``
=========  ====================================================

Views
-----

The Liberty models, the SDC, the LEF and the timing reports come from
``flow/handoff.tcl``, run once for each corner (slow SS, typical TT, fast FF)
and mode (func, shift) in a session of its own. Each session reads the
database, that corner's cell libraries, the mode's constraints
(``constraints/func.sdc`` or ``constraints/shift.sdc``) and the routed SPEF,
with the clocks propagated.

==============  =======================================================  ===============================
view            how it was made                                          file
==============  =======================================================  ===============================
layout          copy of the level's GDS                                  ``$(notdir $(HANDOFF_GDS))``
abstract        ``write_abstract_lef -bloat_occupied_layers``, slow      ``$(HANDOFF_LEVEL).lef``
                functional session
timing models   ``write_timing_model``, one functional session a corner  ``$(HANDOFF_LEVEL)_slow.lib``,
                                                                         ``$(HANDOFF_LEVEL)_typical.lib``,
                                                                         ``$(HANDOFF_LEVEL)_fast.lib``
netlist         copy of the level's final netlist                        ``$(notdir $(HANDOFF_NETLIST))``
parasitics      copy of the level's routed extraction                    ``$(notdir $(HANDOFF_SPEF))``
constraints     ``write_sdc``, slow session of each mode                 ``$(HANDOFF_LEVEL)_func.sdc``,
                                                                         ``$(HANDOFF_LEVEL)_shift.sdc``
pin order       ``scripts/pin_order.py`` on the final DEF                ``$(HANDOFF_LEVEL).pin_order.tsv``
timing          ``flow/handoff.tcl``, every session                      ``timing/<mode>_<corner>.rpt``
timing summary  the ``Hand-off:`` line of every session                  ``timing/summary.txt``
session logs    output of each session                                   ``<corner>.<mode>.log``
==============  =======================================================  ===============================

The pin order lists every signal pin with its edge, its order along that edge
(west to east on north and south, south to north on east and west, from 1),
its layer and the centre of its shape in um. The supply pins (``VDD``,
``VSS``) are the M9 straps over the core and are not listed.

Each timing report gives the worst setup and hold path of each path group,
the worst input and output slack of each interface (``axi_``, ``desc_``,
``mmu_``, ``ring_in_`` and ``ring_out_``, and the scan chain ports), and the
insertion delay and skew of ``clk`` and ``ring_clk`` over the register and
memory clock pins. The memories have a typical view only, so every figure on
a path through a memory is an estimate at the slow and fast corners.
endef

.PHONY: handoff

handoff: export HANDOFF_README_TEXT = $(HANDOFF_README)
handoff: flow/handoff.tcl scripts/pin_order.py
	@case "$(HANDOFF_LEVEL)" in $(DESIGN)|$(DESIGN)_revb) ;; \
		*) echo "handoff: HANDOFF_LEVEL must be $(DESIGN) or $(DESIGN)_revb"; exit 1;; esac
	@for file in $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS); do \
		test -f $$file || { echo "handoff: no $$file, the layout of $(HANDOFF_LEVEL) must be built first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)/timing && : > $(HANDOFF_DIR)/timing/summary.txt
	@for view in $(HANDOFF_SESSIONS); do \
		corner=$${view%%:*}; mode=$${view#*:}; \
		$(PNR_ENV) HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
		HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$$mode.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
		$(PNR_CMD) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.$$mode.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_DIR)/$$corner.$$mode.log; exit 1; }; \
		grep -q '^End of hand-off timing' $(HANDOFF_DIR)/timing/$${mode}_$$corner.rpt \
			|| { echo "handoff: timing report of $$mode $$corner is incomplete"; exit 1; }; \
		grep '^Hand-off' $(HANDOFF_DIR)/$$corner.$$mode.log; \
		grep '^Hand-off: .* setup' $(HANDOFF_DIR)/$$corner.$$mode.log >> $(HANDOFF_DIR)/timing/summary.txt; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_DIR)/
	$(PYTHON) scripts/pin_order.py --def $(HANDOFF_DEF) --out $(HANDOFF_DIR)/$(HANDOFF_LEVEL).pin_order.tsv
	@printf '%s\n' "$$HANDOFF_README_TEXT" > $(HANDOFF_DIR)/README.rst
	@echo "handoff: views of $(HANDOFF_LEVEL) in $(HANDOFF_DIR)"

