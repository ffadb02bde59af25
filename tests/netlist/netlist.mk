# Gate-level checks of the layout netlist: make scan-shift reset-x
NETLIST_DEFAULT_GOAL := $(.DEFAULT_GOAL)
NETSIM_DIR    ?= $(BUILD)/netsim
SCAN_NETLIST  ?= $(PLACED_NETLIST)
RESET_NETLIST ?= $(SCAN_NETLIST)
NETSIM_TIME_S ?= 600
NETSIM_KIT    := $(PLATFORM_DIR)/verilog

include tools/netsim.mk

.PHONY: netlist-checks scan-shift scan-shift-bad reset-x reset-x-bad

netlist-checks: scan-shift reset-x

# Cell models
# The kit has RVT models only, so the LVT and SLVT cells are renamed copies.
# Flop outputs get 10 ps in the copy: the clock tree has no delay, and without
# it a flop behind a clock gate could take the new value of a flop ahead of it.
NETSIM_CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
NETSIM_CELLS := $(foreach vt,R L SL,$(foreach group,$(NETSIM_CELL_GROUPS) empty,$(NETSIM_DIR)/cells/$(group)_$(vt).v)) \
                $(NETSIM_DIR)/cells/fakeram_256x128.v $(NETSIM_DIR)/cells/fakeram_256x64.v
NETSIM_FILES  = $(NETSIM_CELLS) models/fakeram7_64x256.sv

$(NETSIM_DIR)/cells/empty_%.v: $(NETSIM_KIT)/stdcell/empty.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

$(NETSIM_DIR)/cells/%.v: $(wildcard $(NETSIM_KIT)/stdcell/asap7sc7p5t_*_RVT_*.v)
	mkdir -p $(dir $@)
	group=$(firstword $(subst _, ,$*)); vt=$(lastword $(subst _, ,$*)); \
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	    -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' \
	    $(NETSIM_KIT)/stdcell/asap7sc7p5t_$${group}_RVT_*.v > $@
	test $(firstword $(subst _, ,$*)) != SEQ || grep -q 'buf #(0.01) (QN' $@

# kit memory models with the write OR taken out, as the sign-off simulation has them
$(NETSIM_DIR)/cells/fakeram_%.v: $(NETSIM_KIT)/fakeram_%.v
	mkdir -p $(dir $@)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

# Scan shift: $(call scan_shift,NETLIST,FOLDER)
# The chains are traced first and the bench takes their lengths and polarities.
# A fault in the trace fails the check, but the shift still runs.
scan_shift = ( status=0; \
	test -f $(1) || { echo "scan shift: FAIL, no netlist $(1)"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2); \
	$(PYTHON) tests/netlist/scan_chains.py $(1) --table $(2)/chains.txt --header $(2)/chains.svh \
		> $(2)/trace.log 2>&1 || status=1; \
	cat $(2)/trace.log; \
	start=$$(date +%s); \
	timeout $(NETSIM_TIME_S) $(NETSIM_CMD) -I$(2) -Itests/netlist tests/netlist/scan_shift_tb.sv $(1) \
		$(NETSIM_FILES) --top scan_shift_tb > $(2)/shift.log 2>&1 || status=1; \
	sed -n '/^chain  length  polarity/,/^SCAN SHIFT/p' $(2)/shift.log; \
	grep -q '^SCAN SHIFT \(PASS\|FAIL\)' $(2)/shift.log || { echo "scan shift: no verdict, see $(2)/shift.log"; status=1; }; \
	grep -q '^SCAN SHIFT PASS' $(2)/shift.log || status=1; \
	echo "scan shift: $(1), $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status )

scan-shift: $(NETSIM_CELLS) $(SCAN_NETLIST)
	@$(call scan_shift,$(SCAN_NETLIST),$(NETSIM_DIR)/scan)

# Two faults in one copy: a swapped pair of SI links in chain 3, which the
# trace must find, and a flop of chain 7 with SE tied low, which the shift must find.
scan-shift-bad: $(NETSIM_CELLS) $(SCAN_NETLIST)
	$(PYTHON) tests/netlist/edit_netlist.py $(SCAN_NETLIST) $(NETSIM_DIR)/scan_bad.v --swap-si 3:100 --tie-se 7:200
	@if $(call scan_shift,$(NETSIM_DIR)/scan_bad.v,$(NETSIM_DIR)/scan_bad); then \
		echo "scan-shift-bad: the check passed a faulty netlist"; exit 1; fi
	grep -q '^ERROR .* on no chain' $(NETSIM_DIR)/scan_bad/chains.txt
	grep -qE '^ +7 .* FAIL' $(NETSIM_DIR)/scan_bad/shift.log
	@echo "scan-shift-bad: the check failed on both faults, as it must"

# Control outputs after reset: $(call reset_x,NETLIST,FOLDER)
reset_x = ( status=0; \
	test -f $(1) || { echo "reset X: FAIL, no netlist $(1)"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2); \
	start=$$(date +%s); \
	timeout $(NETSIM_TIME_S) $(NETSIM_CMD) -Itests/netlist tests/netlist/reset_x_tb.sv $(1) \
		$(NETSIM_FILES) --top reset_x_tb > $(2)/reset.log 2>&1 || status=1; \
	sed -n '/ output  value/,/^RESET X/p' $(2)/reset.log; \
	grep -q '^RESET X \(PASS\|FAIL\)' $(2)/reset.log || { echo "reset X: no verdict, see $(2)/reset.log"; status=1; }; \
	grep -q '^RESET X PASS' $(2)/reset.log || status=1; \
	echo "reset X: $(1), $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status )

reset-x: $(NETSIM_CELLS) $(RESET_NETLIST)
	@$(call reset_x,$(RESET_NETLIST),$(NETSIM_DIR)/reset)

# desc_ready with the flop behind it fed from its own output, so no reset reaches it
reset-x-bad: $(NETSIM_CELLS) $(RESET_NETLIST)
	$(PYTHON) tests/netlist/edit_netlist.py $(RESET_NETLIST) $(NETSIM_DIR)/reset_bad.v --unreset desc_ready
	@if $(call reset_x,$(NETSIM_DIR)/reset_bad.v,$(NETSIM_DIR)/reset_bad); then \
		echo "reset-x-bad: the check passed a faulty netlist"; exit 1; fi
	grep -qE '^ +desc_ready +x ' $(NETSIM_DIR)/reset_bad/reset.log
	@echo "reset-x-bad: the check failed on desc_ready, as it must"

# an including makefile keeps its own default goal
.DEFAULT_GOAL := $(NETLIST_DEFAULT_GOAL)
