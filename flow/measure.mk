# inputs and output
MEASURE ?= $(GRADE_BUILD)/measure
MEASURE_TILE ?= $(TILE)
MEASURE_TOP ?= $(TOP)
MEASURE_TIMEOUT ?= 3600

# parasitics, from the flow's final.spef where there is one
MEASURE_TILE_SPEF ?= $(if $(wildcard $(MEASURE_TILE)/final.spef),$(MEASURE_TILE)/final.spef,$(MEASURE)/sse_tile.spef)
MEASURE_TOP_SPEF ?= $(if $(wildcard $(MEASURE_TOP)/final.spef),$(MEASURE_TOP)/final.spef,$(MEASURE)/sse_top.spef)

.PHONY: flat-timing flat-timing-bad clock-check clock-check-bad cell-check cell-check-bad

$(MEASURE)/sse_tile.spef: $(MEASURE_TILE)/6_final.odb flow/lib/parasitics.tcl
	mkdir -p $(MEASURE)
	MEASURE_DB=$< MEASURE_SPEF=$@ timeout $(MEASURE_TIMEOUT) $(SHELL) -c \
	  "$(call layout,sse_tile,flow/lib/parasitics.tcl,$(MEASURE)/sse_tile_spef.log)"

$(MEASURE)/sse_top.spef: $(MEASURE_TOP)/6_final.odb flow/lib/parasitics.tcl
	mkdir -p $(MEASURE)
	MEASURE_DB=$< MEASURE_SPEF=$@ timeout $(MEASURE_TIMEOUT) $(SHELL) -c \
	  "$(call layout,sse_top,flow/lib/parasitics.tcl,$(MEASURE)/sse_top_spef.log)"

# flat timing, one corner a session: slow for setup and the clock arrivals, fast for hold
FLAT_INPUTS := $(MEASURE_TOP)/6_final.odb $(MEASURE_TILE)/6_final.odb $(MEASURE_TOP_SPEF) $(MEASURE_TILE_SPEF) \
  flow/lib/flat_timing.tcl flow/lib/platform.tcl constraints/sse_top_func.sdc constraints/sse_top.sdc

$(MEASURE)/flat_slow.figures $(MEASURE)/flat_slow.clocks &: $(FLAT_INPUTS)
	mkdir -p $(MEASURE)
	rm -f $(MEASURE)/flat_slow.*
	MEASURE_CORNER=slow MEASURE_OUT=$(MEASURE) MEASURE_TOP_NETLIST=$(MEASURE_TOP)/final.v \
	  MEASURE_TILE_NETLIST=$(MEASURE_TILE)/final.v MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
	  MEASURE_TILE_SPEF=$(MEASURE_TILE_SPEF) timeout $(MEASURE_TIMEOUT) $(SHELL) -c \
	  "$(call layout,sse_top,flow/lib/flat_timing.tcl,$(MEASURE)/flat_slow.log)"

$(MEASURE)/flat_fast.figures: $(FLAT_INPUTS)
	mkdir -p $(MEASURE)
	rm -f $(MEASURE)/flat_fast.*
	MEASURE_CORNER=fast MEASURE_OUT=$(MEASURE) MEASURE_TOP_NETLIST=$(MEASURE_TOP)/final.v \
	  MEASURE_TILE_NETLIST=$(MEASURE_TILE)/final.v MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) \
	  MEASURE_TILE_SPEF=$(MEASURE_TILE_SPEF) timeout $(MEASURE_TIMEOUT) $(SHELL) -c \
	  "$(call layout,sse_top,flow/lib/flat_timing.tcl,$(MEASURE)/flat_fast.log)"

# checks, and their twins that must catch a bad input
flat-timing: $(MEASURE)/flat_slow.figures $(MEASURE)/flat_fast.figures
	python3 scripts/check_flat_timing.py --folder $(MEASURE)

flat-timing-bad: $(MEASURE)/flat_slow.figures $(MEASURE)/flat_fast.figures
	python3 scripts/check_flat_timing.py --folder $(MEASURE) --bad-input missing
	python3 scripts/check_flat_timing.py --folder $(MEASURE) --bad-input late

clock-check: $(MEASURE)/flat_slow.clocks
	python3 scripts/check_clocks.py --clocks $< --tile $(MEASURE_TILE)/final.v --top $(MEASURE_TOP)/final.v

clock-check-bad: $(MEASURE)/flat_slow.clocks
	python3 scripts/check_clocks.py --clocks $< --tile $(MEASURE_TILE)/final.v --top $(MEASURE_TOP)/final.v \
	  --bad-input late-tile
	python3 scripts/check_clocks.py --clocks $< --tile $(MEASURE_TILE)/final.v --top $(MEASURE_TOP)/final.v \
	  --bad-input missing-flop

cell-check: $(MEASURE_TILE)/6_final.odb $(MEASURE_TOP)/6_final.odb
	python3 scripts/check_cells.py --tile $(MEASURE_TILE)/final.v --top $(MEASURE_TOP)/final.v

cell-check-bad: $(MEASURE_TILE)/6_final.odb $(MEASURE_TOP)/6_final.odb
	python3 scripts/check_cells.py --tile $(MEASURE_TILE)/final.v --top $(MEASURE_TOP)/final.v --bad-input gates
	python3 scripts/check_cells.py --tile $(MEASURE_TILE)/final.v --top $(MEASURE_TOP)/final.v --bad-input slvt

# static drop of the top's grid on a stage's layout before a full layout, fed at the bumps, with the
# instance powers of an earlier sign-off power run, each tile at its own full-load figure, and the SRAMs at
# the limits' figures; an estimate for judging a grid, not the sign-off figure. It runs in OpenROAD on the
# DEF: the layout tool's own analysis read 1.45% on the layout of p25 where sign-off read 2.26%, because
# it draws a block's current differently, and OpenROAD's reads as sign-off does (2.26%).
DROP_DEF ?= $(MEASURE_TOP)/placed.def
DROP_POWER ?= $(SIGNOFF_OUT)/sse_top/power/instances.tsv
DROP_TILE_REPORT ?= $(SIGNOFF_OUT)/sse_tile/report.json
DROP_SRAM_MW ?= fakeram7_256x256 8.0 fakeram_256x64 3.0 fakeram7_128x64 0.3
DROP_OUT ?= $(MEASURE)/drop_$(basename $(notdir $(DROP_DEF)))

.PHONY: drop-top
drop-top: $(DROP_DEF) $(MEASURE_TOP)/bump_sources.toml flow/lib/drop.tcl
	mkdir -p $(DROP_OUT)
	tile_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(DROP_TILE_REPORT)) && \
	DROP_DEF=$(DROP_DEF) DROP_POWER=$(DROP_POWER) DROP_MACRO_MW="sse_tile $$tile_mw $(DROP_SRAM_MW)" \
	  DROP_SOURCES=$(MEASURE_TOP)/bump_sources.toml DROP_VOLTS=0.7 DROP_OUT=$(DROP_OUT) \
	  FLOW_BLOCK=sse_top FLOW_BUILD=$(GRADE_BUILD) FLOW_ENGINES=$(ENGINES) FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_splash -exit flow/lib/drop.tcl > $(DROP_OUT)/drop.log 2>&1
	grep "^drop:\|Percentage drop" $(DROP_OUT)/drop.log
