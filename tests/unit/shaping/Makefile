# ==================================================================
# Makefile   Shaping group unit testbench
# ==================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/shaping
JOBS  ?= 2

RTL := $(ROOT)/rtl/gearbox.sv \
       $(ROOT)/rtl/tone_mapper.sv \
       $(ROOT)/rtl/symbol_timer.sv \
       $(ROOT)/rtl/loading_control.sv \
       $(ROOT)/rtl/loading_table.sv \
       $(ROOT)/rtl/lib/clock_gate.sv \
       $(ROOT)/rtl/macros/fakeram7_64x28.sv

BENCH := tb_matcher_stub.sv tb_shaping.sv

# Output latencies simulated: the default and one with another grid phase
LATENCIES := 80 91

.PHONY: test lint clean

test: $(addprefix run-,$(LATENCIES))

run-%: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-INITIALDLY \
	    --top-module tb_shaping -GOUTPUT_LATENCY=$* -Mdir $(BUILD)/obj_$* \
	    $(RTL) $(BENCH) > $(BUILD)/build_$*.log 2>&1 || (cat $(BUILD)/build_$*.log; exit 1)
	$(BUILD)/obj_$*/Vtb_shaping +verilator+error+limit+20 > $(BUILD)/sim_$*.log 2>&1 || (cat $(BUILD)/sim_$*.log; exit 1)
	@cat $(BUILD)/sim_$*.log
	@grep -q "^PASS tb_shaping" $(BUILD)/sim_$*.log

lint: $(RTL)
	for module in gearbox tone_mapper symbol_timer loading_control; do \
	    verilator --lint-only -Wall --top-module $$module $(ROOT)/rtl/$$module.sv $(ROOT)/rtl/lib/clock_gate.sv || exit 1; \
	done
	verilator --lint-only -Wall --top-module loading_table $(ROOT)/rtl/loading_table.sv $(ROOT)/rtl/lib/clock_gate.sv $(ROOT)/rtl/macros/fakeram7_64x28.sv
	yosys -q -p "read_slang $(RTL); hierarchy -check; proc; check -assert"

clean:
	rm -rf $(BUILD)
