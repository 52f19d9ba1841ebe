include tools/tools.mk
include tools/sims.mk
include tools/power.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

# the grade is the engine count a tile: release 1.x has two and builds in build/, another grade in build/eN
ENGINES ?= 2
GRADE := $(if $(filter-out 2,$(ENGINES)),e$(ENGINES))
GRADE_BUILD := $(if $(GRADE),build/$(GRADE),build)
GRADE_DEFINES := $(if $(GRADE),SSE_TILE_ENGINES=$(ENGINES))
# the same as simulator options, each with a space before it
GRADE_SIM_DEFINES := $(if $(GRADE), -DSSE_TILE_ENGINES=$(ENGINES))

TILE := $(GRADE_BUILD)/sse_tile
TOP := $(GRADE_BUILD)/sse_top
STAMPS := $(GRADE_BUILD)/stamps

# sign-off configurations and result folders of the grade
TILE_CONFIG := signoff/sse_tile$(if $(GRADE),_$(GRADE)).toml
TOP_CONFIG := signoff/sse_top$(if $(GRADE),_$(GRADE)).toml
SIGNOFF_OUT := $(GRADE_BUILD)/signoff
PLATFORM_LEF := $(PLATFORM_DIR)/lef

# rtl files as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
TILE_RTL := $(call design_files,designs/sse_tile.json)
TOP_RTL := $(call design_files,design.json)

# a stage is redone when the content of its inputs changes, not their dates: each stamp holds a hash of the files
# and is rewritten only when that hash changes
stamp = $(shell mkdir -p $(STAMPS) && sha256sum $(sort $(2)) /dev/null | sha256sum > $(STAMPS)/$(1).new && \
  if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); fi)$(STAMPS)/$(1)

FLOW_LIB := flow/lib/platform.tcl flow/lib/scan.tcl flow/lib/pins.tcl
SRAMS := fakeram7_256x256 fakeram_256x64 fakeram7_128x64

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile views-tile early-tile
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top early-top
.PHONY: equiv-tile equiv-top picture-tile picture-top check-floorplan bench unit model signoff signoff-grade ci clean

# tile synthesis
synth-tile: $(TILE)/synth.v
$(TILE)/synth.v: $(call stamp,tile_synth,$(TILE_RTL) tools/synth.tcl tools/tools.mk constraints/sse_tile_func.sdc constraints/sse_tile.sdc)
	@test -n "$(TILE_RTL)" || { echo "designs/sse_tile.json lists no files"; exit 1; }
	mkdir -p $(TILE)
	$(call synthesize,sse_tile,$(TILE_RTL),constraints/sse_tile_func.sdc,$(TILE),,)

# tile layout
floorplan-tile: $(TILE)/2_floorplan.odb
$(TILE)/2_floorplan.odb: $(TILE)/synth.v $(call stamp,tile_floorplan,$(FLOW_LIB) flow/sse_tile/setup.tcl flow/sse_tile/floorplan.tcl flow/sse_tile/power.tcl constraints/sse_tile.sdc)
	$(call layout,sse_tile,flow/sse_tile/floorplan.tcl,$(TILE)/floorplan.log)

place-tile: $(TILE)/3_place.odb
$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb $(call stamp,tile_place,$(FLOW_LIB) flow/sse_tile/setup.tcl flow/sse_tile/place.tcl)
	$(call layout,sse_tile,flow/sse_tile/place.tcl,$(TILE)/place.log)

cts-tile: $(TILE)/4_cts.odb
$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(call stamp,tile_cts,$(FLOW_LIB) flow/sse_tile/setup.tcl flow/sse_tile/clock.tcl)
	$(call layout,sse_tile,flow/sse_tile/clock.tcl,$(TILE)/clock.log)

route-tile: $(TILE)/5_route.odb
$(TILE)/5_route.odb: $(TILE)/4_cts.odb $(call stamp,tile_route,$(FLOW_LIB) flow/sse_tile/setup.tcl flow/route.tcl)
	$(call layout,sse_tile,flow/route.tcl,$(TILE)/route.log)

final-tile: $(TILE)/6_final.odb
$(TILE)/6_final.odb: $(TILE)/5_route.odb $(call stamp,tile_final,$(FLOW_LIB) flow/sse_tile/setup.tcl flow/sse_tile/eco.tcl)
	$(call layout,sse_tile,flow/sse_tile/eco.tcl,$(TILE)/eco.log)

# tile views for the top, from the latest stage that VIEW_STAGE names
VIEW_STAGE ?= 6_final
views-tile: $(TILE)/sse_tile.lef $(TILE)/sse_tile_slow.lib $(TILE)/sse_tile_typical.lib $(TILE)/sse_tile_fast.lib
$(TILE)/sse_tile.lef: $(TILE)/$(VIEW_STAGE).odb flow/sse_tile/views.tcl
	FLOW_VIEW_STAGE=$(VIEW_STAGE) FLOW_VIEW=abstract $(call layout,sse_tile,flow/sse_tile/views.tcl,$(TILE)/views_abstract.log)
$(TILE)/sse_tile_%.lib: $(TILE)/$(VIEW_STAGE).odb flow/sse_tile/views.tcl constraints/sse_tile.sdc
	FLOW_VIEW_STAGE=$(VIEW_STAGE) FLOW_VIEW=$* $(call layout,sse_tile,flow/sse_tile/views.tcl,$(TILE)/views_$*.log)

# top synthesis, with the tile as a hardened block
synth-top: $(TOP)/synth.v
$(TOP)/synth.v: $(call stamp,top_synth,$(TOP_RTL) tools/synth.tcl tools/tools.mk constraints/sse_top_func.sdc constraints/sse_top.sdc)
	@test -n "$(TOP_RTL)" || { echo "design.json lists no files"; exit 1; }
	mkdir -p $(TOP)
	$(call synthesize,sse_top,$(TOP_RTL),constraints/sse_top_func.sdc,$(TOP),$(SRAMS),sse_tile)

# top layout
floorplan-top: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(TILE)/sse_tile.lef $(TILE)/sse_tile_slow.lib $(TILE)/sse_tile_typical.lib $(TILE)/sse_tile_fast.lib \
    $(TILE)/scan_chains.txt $(call stamp,top_floorplan,$(FLOW_LIB) flow/sse_top/setup.tcl flow/sse_top/floorplan.tcl flow/sse_top/power.tcl flow/lib/bumps.tcl constraints/sse_top.sdc)
	$(call layout,sse_top,flow/sse_top/floorplan.tcl,$(TOP)/floorplan.log)

place-top: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(call stamp,top_place,$(FLOW_LIB) flow/lib/macros.tcl flow/sse_top/setup.tcl flow/sse_top/place.tcl)
	$(call layout,sse_top,flow/sse_top/place.tcl,$(TOP)/place.log)

cts-top: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call stamp,top_cts,$(FLOW_LIB) flow/lib/port_clocks.tcl flow/sse_top/setup.tcl flow/sse_top/clock.tcl)
	$(call layout,sse_top,flow/sse_top/clock.tcl,$(TOP)/clock.log)

route-top: $(TOP)/5_route.odb
$(TOP)/5_route.odb: $(TOP)/4_cts.odb $(call stamp,top_route,$(FLOW_LIB) flow/sse_top/setup.tcl flow/route.tcl)
	$(call layout,sse_top,flow/route.tcl,$(TOP)/route.log)

final-top: $(TOP)/6_final.odb
$(TOP)/6_final.odb: $(TOP)/5_route.odb $(call stamp,top_final,$(FLOW_LIB) flow/sse_top/setup.tcl flow/sse_top/eco.tcl)
	$(call layout,sse_top,flow/sse_top/eco.tcl,$(TOP)/eco.log)

# sign-off's early checks on the placed designs
early-tile: $(TILE)/3_place.odb
	signoff run $(TILE_CONFIG) --early $(TILE)/placed.def

early-top: $(TOP)/3_place.odb
	signoff run $(TOP_CONFIG) --early $(TOP)/placed.def

# pictures of the final layouts, by OpenROAD from the DEF
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS='$(1)' PICTURE_DEF=$(2) \
  PICTURE_RESOLUTION=$(3) PICTURE_FILE=$(4) openroad -exit flow/lib/picture.tcl > $(4:.png=.log) 2>&1

picture-tile: $(TILE)/6_final.odb
	$(call picture,,$(TILE)/final.def,0.2,$(TILE)/layout.png)

picture-top: $(TOP)/6_final.odb
	$(call picture,$(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(SRAMS))) $(TILE)/sse_tile.lef,$(TOP)/final.def,0.5,$(TOP)/layout.png)

# the last netlist of the flow against the RTL
equiv-tile: $(TILE)/6_final.odb
	$(call equivalence,sse_tile,$(TILE)/final.v,$(TILE_RTL))

equiv-top: $(TOP)/6_final.odb
	$(call equivalence,sse_top,$(TOP)/final.v,$(TOP_RTL))

check-floorplan: $(TILE)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py --tile $(TILE) --top $(TOP)

bench:
	signoff run $(TILE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_tile
	signoff run $(TOP_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

# unit benches of the engine, tile, scheduler, vector store and periphery
unit: engine-unit
	$(MAKE) -C tests/unit/tile qr jacobi
	$(MAKE) -C tests/unit/sched
	$(MAKE) -C tests/unit/vstore
	tests/unit/periph/run.sh

model:
	python3 -m model.accuracy

# every level of both grades from a clean checkout to GDS, then the whole sign-off and the project's own checks
# at each level of each grade. Every step runs, and the target fails if any of them failed. Release 1.x is laid
# out beside the faster grade with threads of its own, at the count its recorded layout hashes were built with,
# since the placer and router repeat exactly only at a fixed thread count. Neither build shares a file with the
# other. Sign-off starts only when both are done, and the power simulation runs beside the tile's sign-off,
# since the top's run alone peaks near 30 GB.
FAST_ENGINES := 3
RELEASED_THREADS ?= 8
OWN_CHECKS := scan-shift reset-x flat-timing clock-check cell-check
SIGNOFF_ARGS ?= -j 6
LAYOUTS := final-tile views-tile gds-tile final-top gds-top
signoff:
	mkdir -p build
	status=0; \
	$(MAKE) ENGINES=2 THREADS=$(RELEASED_THREADS) $(LAYOUTS) > build/layouts_released.log 2>&1 & \
	released=$$!; \
	$(MAKE) ENGINES=$(FAST_ENGINES) $(LAYOUTS) || status=1; \
	wait $$released || status=1; \
	cat build/layouts_released.log; \
	$(MAKE) ENGINES=2 layout-hashes || status=1; \
	$(MAKE) ENGINES=2 THREADS=$(RELEASED_THREADS) signoff-grade || status=1; \
	$(MAKE) ENGINES=$(FAST_ENGINES) signoff-grade || status=1; \
	exit $$status

signoff-grade:
	$(MAKE) $(LAYOUTS)
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run $(TILE_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/sse_tile > $(GRADE_BUILD)/signoff_tile.log 2>&1 & \
	tile=$$!; \
	$(MAKE) power || status=1; \
	wait $$tile || status=1; \
	cat $(GRADE_BUILD)/signoff_tile.log; \
	signoff run $(TOP_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/sse_top || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# the final DEF and netlist of each level against those of release 1.1, and the same comparison on a copy whose
# tile DEF has one instance moved, which must end as a fault
LAYOUT_RECORD := runs/layouts_1.1.sha256
LAYOUT_BAD := build/layouts_bad

.PHONY: layout-hashes layout-hashes-bad
layout-hashes:
	python3 scripts/check_layouts.py $(LAYOUT_RECORD)

layout-hashes-bad: $(TILE)/final.def $(TILE)/final.v $(TOP)/final.def $(TOP)/final.v
	rm -rf $(LAYOUT_BAD)
	mkdir -p $(LAYOUT_BAD)/sse_tile $(LAYOUT_BAD)/sse_top
	python3 scripts/check_layouts.py --move-one $(TILE)/final.def $(LAYOUT_BAD)/sse_tile/final.def
	cp $(TILE)/final.v $(LAYOUT_BAD)/sse_tile/
	cp $(TOP)/final.def $(TOP)/final.v $(LAYOUT_BAD)/sse_top/
	python3 scripts/check_layouts.py $(LAYOUT_RECORD) --build $(LAYOUT_BAD); test $$? -eq 1

ci:
	.ci/run

clean:
	rm -rf $(TILE) $(TOP) $(STAMPS) build/handoff

include tests/unit/engine/engine.mk

# scan shift and four-state reset simulations
include tests/sims.mk

# measurements across both levels
include flow/measure.mk

# gds and the views handed on
include flow/handoff.mk

# power from the testbench activity on the final netlists
include tests/power/power.mk
