# Unit benches of the leaf and infrastructure modules: make -f tests/unit/unit.mk unit
UNIT_DEFAULT_GOAL := $(.DEFAULT_GOAL)
UNIT_BUILD   ?= build/unit
UNIT_THREADS ?= 4
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog
VERILATOR    ?= verilator
UNIT_FLAGS   := --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                --assert -Irtl -Itests/unit

UNIT_BENCHES := infra byte_rotator write_stage ring

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# kit memory models with the write OR taken out, as the sign-off simulation has them
$(UNIT_BUILD)/kit/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(dir $@)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

KIT_MODELS := $(UNIT_BUILD)/kit/fakeram_256x128.v $(UNIT_BUILD)/kit/fakeram_256x64.v

INFRA_FILES := tests/unit/infra_tb.sv tests/unit/icg_model.sv models/fakeram7_64x256.sv \
               rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/sram_64x256.sv rtl/reset_sync.sv \
               rtl/sync_bit.sv rtl/sync_handshake.sv rtl/clock_gate.sv

unit-infra: $(KIT_MODELS)
	$(VERILATOR) $(UNIT_FLAGS) --top-module infra_tb -Mdir $(UNIT_BUILD)/infra \
	  $(INFRA_FILES) $(KIT_MODELS) > $(UNIT_BUILD)/infra.build.log 2>&1 || (tail -30 $(UNIT_BUILD)/infra.build.log; exit 1)
	$(UNIT_BUILD)/infra/Vinfra_tb | tee $(UNIT_BUILD)/infra.log
	grep -q '^UNIT PASS' $(UNIT_BUILD)/infra.log
	! grep -q '^ERROR\|UNIT FAIL\|Assertion failed\|%Error' $(UNIT_BUILD)/infra.log

WRITE_STAGE_FILES := tests/unit/write_stage_tb.sv tests/unit/icg_model.sv models/fakeram7_64x256.sv \
                     rtl/write_stage.sv rtl/sram_64x256.sv rtl/clock_gate.sv

unit-write_stage:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module write_stage_tb -Mdir $(UNIT_BUILD)/write_stage \
	  $(WRITE_STAGE_FILES) > $(UNIT_BUILD)/write_stage.build.log 2>&1 || (tail -30 $(UNIT_BUILD)/write_stage.build.log; exit 1)
	for latency in 5 4 3; do $(UNIT_BUILD)/write_stage/Vwrite_stage_tb +latency=$$latency; done | tee $(UNIT_BUILD)/write_stage.log
	test $$(grep -c '^UNIT PASS' $(UNIT_BUILD)/write_stage.log) -eq 3
	! grep -q '^ERROR\|UNIT FAIL\|Assertion failed\|%Error' $(UNIT_BUILD)/write_stage.log

RING_FILES := tests/unit/ring_tb.sv tests/unit/icg_model.sv rtl/ring_node.sv rtl/ring_stage.sv \
              rtl/ring_registers.sv rtl/reset_sync.sv rtl/sync_bit.sv rtl/sync_handshake.sv rtl/clock_gate.sv

unit-ring:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module ring_tb -Mdir $(UNIT_BUILD)/ring \
	  $(RING_FILES) > $(UNIT_BUILD)/ring.build.log 2>&1 || (tail -30 $(UNIT_BUILD)/ring.build.log; exit 1)
	$(UNIT_BUILD)/ring/Vring_tb | tee $(UNIT_BUILD)/ring.log
	grep -q '^UNIT PASS' $(UNIT_BUILD)/ring.log
	! grep -q '^ERROR\|UNIT FAIL\|Assertion failed\|%Error' $(UNIT_BUILD)/ring.log

unit-byte_rotator:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(UNIT_FLAGS) --top-module byte_rotator_tb -Mdir $(UNIT_BUILD)/byte_rotator \
	  tests/unit/byte_rotator_tb.sv rtl/byte_rotator.sv > $(UNIT_BUILD)/byte_rotator.build.log 2>&1 || \
	  (tail -30 $(UNIT_BUILD)/byte_rotator.build.log; exit 1)
	$(UNIT_BUILD)/byte_rotator/Vbyte_rotator_tb | tee $(UNIT_BUILD)/byte_rotator.log
	grep -q '^UNIT PASS' $(UNIT_BUILD)/byte_rotator.log
	! grep -q '^ERROR\|UNIT FAIL\|Assertion failed\|%Error' $(UNIT_BUILD)/byte_rotator.log

# an including makefile keeps its own default goal
.DEFAULT_GOAL := $(UNIT_DEFAULT_GOAL)
