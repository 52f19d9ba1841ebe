# inputs and output
MEASURE ?= build/measure
MEASURE_TILE ?= build/sse_tile
MEASURE_TOP ?= build/sse_top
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
