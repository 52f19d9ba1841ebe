ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/unit/tile
# engines per tile, the package's value when empty
ENGINES ?=
TILES ?= 0 1 2 3 4 5 6 7
RESET_AT ?= 330
SEED ?= 1
HERE := $(ROOT)/tests/unit/tile
RTL := $(ROOT)/rtl
CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN := $(RTL)/sse_pkg.sv $(RTL)/sse_timing_pkg.sv $(RTL)/sse_clock_gate.sv \
  $(sort $(wildcard $(RTL)/sse_cordic_*.sv $(RTL)/sse_engine*.sv)) $(RTL)/sse_bcast.sv \
  $(sort $(wildcard $(RTL)/sse_tile*.sv)) $(CELLS)
QR_VECTORS := $(BUILD)/qr_vectors
LOUD_VECTORS := $(BUILD)/qr_loud_vectors
JACOBI_VECTORS := $(BUILD)/jacobi_vectors
VARIANT := e$(or $(ENGINES),default)
QR_MODEL := $(BUILD)/qr_$(VARIANT)/Vtile_tb
JACOBI_MODEL := $(BUILD)/jacobi_$(VARIANT)/Vjacobi_tb
VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(if $(ENGINES),-GENGINES=$(ENGINES)) \
  -j $(THREADS)

.PHONY: all qr jacobi four-state vectors

all: qr jacobi

vectors: $(QR_VECTORS)/frames.count $(LOUD_VECTORS)/frames.count $(JACOBI_VECTORS)/steps.count

$(QR_VECTORS)/frames.count: $(HERE)/reference.py $(wildcard $(ROOT)/model/*.py)
	python3 $(HERE)/reference.py $(QR_VECTORS) --seed $(SEED)

# loud enough to saturate in tiles 0, 1, 2, 4 and 6 only
$(LOUD_VECTORS)/frames.count: $(HERE)/reference.py $(wildcard $(ROOT)/model/*.py)
	python3 $(HERE)/reference.py $(LOUD_VECTORS) --seed 3 --amplitude 12000

$(JACOBI_VECTORS)/steps.count: $(HERE)/jacobi_reference.py $(wildcard $(ROOT)/model/*.py)
	python3 $(HERE)/jacobi_reference.py $(JACOBI_VECTORS) --seed $(SEED)

$(QR_MODEL): $(DESIGN) $(HERE)/tile_tb.sv
	mkdir -p $(dir $@)
	$(VERILATE) $^ --top tile_tb -Mdir $(dir $@) > $(dir $@)build.log 2>&1

$(JACOBI_MODEL): $(DESIGN) $(HERE)/jacobi_tb.sv
	mkdir -p $(dir $@)
	$(VERILATE) $^ --top jacobi_tb -Mdir $(dir $@) > $(dir $@)build.log 2>&1

# every listed tile, straight through, with a reset in mid-traffic, and with saturation
qr: vectors $(QR_MODEL)
	for tile in $(TILES); do \
	  $(QR_MODEL) +tile=$$tile +vectors=$(QR_VECTORS) || exit 1; \
	  $(QR_MODEL) +tile=$$tile +reset_at=$(RESET_AT) +vectors=$(QR_VECTORS) || exit 1; \
	  $(QR_MODEL) +tile=$$tile +vectors=$(LOUD_VECTORS) || exit 1; \
	done

jacobi: vectors $(JACOBI_MODEL)
	$(JACOBI_MODEL) +vectors=$(JACOBI_VECTORS)

# four-state runs, which also check that no control output is unknown after reset
four-state: vectors
	mkdir -p $(BUILD)
	printf '%s\n' $(DESIGN) $(HERE)/tile_tb.sv > $(BUILD)/qr_files.f
	printf '%s\n' $(DESIGN) $(HERE)/jacobi_tb.sv > $(BUILD)/jacobi_files.f
	for tile in $(TILES); do \
	  $(call simulate,$(BUILD)/qr_files.f,tile_tb,$(SEED)) +tile=$$tile +reset_at=$(RESET_AT) \
	    +vectors=$(QR_VECTORS) || exit 1; \
	done
	$(call simulate,$(BUILD)/jacobi_files.f,jacobi_tb,$(SEED)) +vectors=$(JACOBI_VECTORS)
