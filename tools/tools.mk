# Tools of the flow and their command lines

# Synthesis
SYNTH_EXE    := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route: a stage script runs as $(PNR_CMD) SCRIPT.tcl
PNR_EXE := laypnr
PNR_CMD  = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Simulation: a bench runs as $(SIM_CMD) FILES --top TOP --seed N
SIM_EXE := poppy
SIM_CMD  = $(SIM_EXE) sim --threads $(THREADS)

# Equivalence
EQUIV_EXE      := eqcheck
EQUIV_BUDGET_S ?= 900
EQUIV_TEMPLATE := tools/eqcheck/job.yaml.in

# Synthesis run
# The SDC sources the sign-off helper, which lies outside the repository, so
# the synthesis tool is allowed to read its folder.
SYNTH_SDC_HELPERS := /opt/signoff
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(RTL_FILES) $(FLOW_SDC) constraints/clocks.sdc constraints/interfaces.sdc \
	scripts/rtl_files.py $(wildcard design.json)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(PYTHON) scripts/rtl_files.py > $(SYNTH_DIR)/rtl_files.txt
	$(PYTHON) scripts/rtl_files.py --include > $(SYNTH_DIR)/rtl_include.txt
	@echo "synthesis: $(DESIGN), NUM_STREAMS=$(NUM_STREAMS), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); DESIGN=$(DESIGN) NUM_STREAMS=$(NUM_STREAMS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_RESETS="$(RESET_PORTS)" \
	SYNTH_RTL_LIST=$(SYNTH_DIR)/rtl_files.txt SYNTH_RTL_INCLUDE="$$(cat $(SYNTH_DIR)/rtl_include.txt)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_HELPERS=$(SYNTH_SDC_HELPERS) \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log; \
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee -a $(SYNTH_DIR)/synth.log

# Equivalence run
# The checker refuses symbolic links and inputs in its working folder, so it
# runs in the real folder with every input one folder below. scan_out is taken
# off both sides and scan_en is held at 0, so one job serves the synthesized
# and the scan-stitched netlist. Where the RTL leaves values open (x, undriven
# nets, full_case), any value of the netlist passes there. Only exit 0 is a
# proof.
EQUIV_IN = $(EQUIV_DIR)/in

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_TEMPLATE) tools/eqcheck/strip_ports.py
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_IN)
	$(PYTHON) scripts/rtl_files.py > $(EQUIV_IN)/rtl_files.txt
	$(SYNTH_EXE) ref --top $(DESIGN) -G NUM_STREAMS=$(NUM_STREAMS) --threads $(THREADS) \
		$(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),--lib $(lib)) \
		$$($(PYTHON) scripts/rtl_files.py --include | sed 's/^/-I /') \
		--remove-port scan_out --findings $(EQUIV_IN)/ref.findings \
		-o $(EQUIV_IN)/ref.v $$(cat $(EQUIV_IN)/rtl_files.txt) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/strip_ports.py --top $(DESIGN) --port scan_out $(EQUIV_NETLIST) > $(EQUIV_IN)/netlist.v
	cp -rl $$(realpath $(SYNTH_DIR)/hints) $(EQUIV_IN)/hints
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_IN)/ref.findings && golden_x=dont_care; \
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@LIBS@|$(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		$(EQUIV_TEMPLATE) > $(EQUIV_IN)/job.yaml
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)/equiv.log"
	@cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s); \
		$(EQUIV_EXE) --config in/job.yaml > equiv.log 2>&1; \
		status=$$?; grep -E 'Verdict' equiv.log; echo "equivalence: $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
