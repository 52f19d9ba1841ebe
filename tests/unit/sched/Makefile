ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/unit/sched
SEED ?= 1
HERE := $(ROOT)/tests/unit/sched
RTL := $(ROOT)/rtl
CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN := $(RTL)/sse_pkg.sv $(RTL)/sse_timing_pkg.sv $(RTL)/sse_clock_gate.sv $(RTL)/sse_sram_256x64.sv \
  $(ROOT)/tb/sram/fakeram_256x64.sv $(sort $(wildcard $(RTL)/sse_sched*.sv)) $(RTL)/sse_park.sv $(RTL)/sse_park_control.sv $(CELLS)

.PHONY: all qr solve engines

all: qr solve engines

# straight through, then with a slow result port and banks that arrive so late that the root clocks close
qr:
	mkdir -p $(BUILD)
	printf '%s\n' $(DESIGN) $(HERE)/park_tile_model.sv $(HERE)/qr_tb.sv > $(BUILD)/qr_files.f
	$(call simulate,$(BUILD)/qr_files.f,qr_tb,$(SEED))
	$(call simulate,$(BUILD)/qr_files.f,qr_tb,$(SEED)) +ready_percent=30 +refill_delay=8000

# two dwells: four cells solved against stand-ins of the tile Jacobi and the vector store, then a readout;
# the third run fills every part to bit length 15, the largest norm, and the fourth leaves two or three
# unit parts, the smallest norms above zero
solve:
	mkdir -p $(BUILD)
	printf '%s\n' $(DESIGN) $(HERE)/park_tile_model.sv $(HERE)/solve_tb.sv > $(BUILD)/solve_files.f
	$(call simulate,$(BUILD)/solve_files.f,solve_tb,$(SEED))
	$(call simulate,$(BUILD)/solve_files.f,solve_tb,$(SEED)) +ready_percent=20
	$(call simulate,$(BUILD)/solve_files.f,solve_tb,$(SEED)) +loud
	$(call simulate,$(BUILD)/solve_files.f,solve_tb,$(SEED)) +quiet

# the QR bench again at three engines a tile, with the package's sizing parameter changed in a copy
engines:
	for engines in 3; do \
	  mkdir -p $(BUILD)/e$$engines; \
	  sed 's/localparam int TILE_ENGINES = [0-9]*;/localparam int TILE_ENGINES = '$$engines';/' \
	    $(RTL)/sse_timing_pkg.sv > $(BUILD)/e$$engines/sse_timing_pkg.sv; \
	  printf '%s\n' $(subst $(RTL)/sse_timing_pkg.sv,$(BUILD)/e$$engines/sse_timing_pkg.sv,$(DESIGN)) \
	    $(HERE)/park_tile_model.sv $(HERE)/qr_tb.sv > $(BUILD)/e$$engines/qr_files.f; \
	  $(call simulate,$(BUILD)/e$$engines/qr_files.f,qr_tb,$(SEED)) || exit 1; \
	done
