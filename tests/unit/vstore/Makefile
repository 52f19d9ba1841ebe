ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/unit/vstore
SEED ?= 1
READY ?= 60
HERE := $(ROOT)/tests/unit/vstore
RTL := $(ROOT)/rtl
CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN := $(RTL)/sse_pkg.sv $(RTL)/sse_timing_pkg.sv $(RTL)/sse_clock_gate.sv \
  $(sort $(wildcard $(RTL)/sse_cordic_*.sv $(RTL)/sse_engine*.sv)) $(RTL)/sse_sram_128x64.sv \
  $(ROOT)/tb/sram/fakeram7_128x64.sv $(sort $(wildcard $(RTL)/sse_vstore*.sv)) $(CELLS)
VECTORS := $(BUILD)/vectors
MODEL := $(BUILD)/verilator/Vvstore_tb
VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)

.PHONY: all main reset four-state vectors

all: main reset

vectors: $(VECTORS)/cell_b_v.hex

$(VECTORS)/cell_b_v.hex: $(HERE)/reference.py $(wildcard $(ROOT)/model/*.py)
	python3 $(HERE)/reference.py $(VECTORS) --seed $(SEED)

$(MODEL): $(DESIGN) $(HERE)/vstore_tb.sv
	mkdir -p $(dir $@)
	$(VERILATE) $^ --top vstore_tb -Mdir $(dir $@) > $(dir $@)build.log 2>&1

# each run must end in TEST PASS
main reset: vectors $(MODEL)
	$(MODEL) +test=$@ +seed=$(SEED) +ready_percent=$(READY) +vectors=$(VECTORS) | tee $(BUILD)/$@.log
	grep -q '^TEST PASS' $(BUILD)/$@.log

# both runs in four states, where every control output must also be known after the reset
four-state: vectors
	mkdir -p $(BUILD)
	printf '%s\n' $(DESIGN) $(HERE)/vstore_tb.sv > $(BUILD)/files.f
	for test in main reset; do \
	  $(call simulate,$(BUILD)/files.f,vstore_tb,$(SEED)) +test=$$test +ready_percent=$(READY) \
	    +vectors=$(VECTORS) | tee $(BUILD)/four_state_$$test.log; \
	  grep -q '^TEST PASS' $(BUILD)/four_state_$$test.log || exit 1; \
	done
