SIM_BUILD ?= $(GRADE_BUILD)/sims
SCAN_NETLISTS ?= $(GRADE_BUILD)
# the first chain of spine flops alone, after the tiles' chains (8 a tile at two engines, 7 + ENGINES above)
SCAN_BROKEN_CHAIN ?= $(if $(GRADE),$(shell echo $$((8 * (7 + $(ENGINES))))),64)
SCAN_BUILD = $(SIM_BUILD)/scan
RESET_BUILD = $(SIM_BUILD)/reset_x
KIT_SEQUENTIAL_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad bench-engines

# scan shift through every chain of the final netlists
scan_run = python3 tests/scan/run.py --tile $(SCAN_NETLISTS)/sse_tile --top $(SCAN_NETLISTS)/sse_top \
  --build $(1) --platform $(PLATFORM_DIR) --sim '$(call simulate_netlist,$(1)/files.f,scan_tb,1,$(1)/cells.v)$(GRADE_SIM_DEFINES)'

scan-shift:
	$(call scan_run,$(SCAN_BUILD)/shift)

scan-shift-bad:
	$(call scan_run,$(SCAN_BUILD)/broken) --break-chain $(SCAN_BROKEN_CHAIN)

# four-state reset of the RTL, or of the final netlists in RESET_NETLISTS/sse_tile and RESET_NETLISTS/sse_top
reset_rtl = --sim '$(call simulate_cells,$(1)/files.f,reset_x_tb,1,$(KIT_SEQUENTIAL_CELLS))$(GRADE_SIM_DEFINES)'
reset_netlists = --netlists $(RESET_NETLISTS) --platform $(PLATFORM_DIR) \
  --sim '$(call simulate_netlist,$(1)/files.f,reset_x_tb,1,$(1)/cells.v)$(GRADE_SIM_DEFINES)'
reset_run = python3 tests/reset_x/run.py --build $(1)$(addprefix $(space)--define$(space),$(GRADE_DEFINES)) \
  $(if $(RESET_NETLISTS),$(reset_netlists),$(reset_rtl))

reset-x:
	$(call reset_run,$(RESET_BUILD)/$(if $(RESET_NETLISTS),netlist_)reset)

reset-x-bad:
	$(call reset_run,$(RESET_BUILD)/$(if $(RESET_NETLISTS),netlist_)no_core_reset) --no-core-reset

# every run of design.json at another engine count of the tiles, on the RTL: make bench-engines ENGINES=4
ENGINES ?= 2
ENGINES_BUILD = $(SIM_BUILD)/engines_$(ENGINES)
ENGINES_JOBS ?= 4

bench-engines:
	mkdir -p $(ENGINES_BUILD)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(ENGINES_BUILD)/files.f
	python3 tests/bench/run_bench.py --build $(ENGINES_BUILD) --jobs $(ENGINES_JOBS) \
	  --sim '$(call simulate_defined,$(ENGINES_BUILD)/files.f,sse_tb,1,$(KIT_SEQUENTIAL_CELLS),SSE_TILE_ENGINES=$(ENGINES))'

# qr engine writes and row moves at another engine count
include tests/engines/engines.mk
