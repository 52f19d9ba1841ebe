STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = $(STREAM_PYTHON) scripts/stream_gds.py --lyt $(STREAM_LYT) --def $(1)/final.def --top $(notdir $(1)) \
  --lef $(STREAM_LEFS) $(2) --gds $(STREAM_CELLS) $(3) $(4) --out $(1)/final.gds > $(1)/gds.log 2>&1

blank :=
space := $(blank) $(blank)

.PHONY: gds-tile gds-top handoff

# the eco stage writes the DEF, the netlist and the parasitics beside its database
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/6_final.odb ;
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/6_final.odb ;

# gds
gds-tile: $(TILE)/final.gds
$(TILE)/final.gds: $(TILE)/final.def $(call stamp,tile_gds,scripts/stream_gds.py)
	$(call stream,$(TILE),,,)

# the platform holds no layout of the SRAMs, which stay empty cells as the sign-off's black boxes
SRAM_LEFS := $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(SRAMS)))
gds-top: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds $(TILE)/sse_tile.lef $(call stamp,top_gds,scripts/stream_gds.py)
	$(call stream,$(TOP),$(SRAM_LEFS) $(TILE)/sse_tile.lef,$(TILE)/final.gds,--allow-empty '$(subst $(space),|,$(SRAMS))')

# views handed on, the final ones named after their block
HANDOFF := build/handoff
TILE_FINAL := $(addprefix $(HANDOFF)/sse_tile/sse_tile.,gds def v spef)
TILE_VIEWS := $(addprefix $(HANDOFF)/sse_tile/,sse_tile.lef sse_tile_slow.lib sse_tile_typical.lib sse_tile_fast.lib scan_chains.txt)
TOP_FINAL := $(addprefix $(HANDOFF)/sse_top/sse_top.,gds def v spef)
TOP_VIEWS := $(HANDOFF)/sse_top/scan_chains.txt

handoff: $(HANDOFF)/SHA256SUMS
$(HANDOFF)/SHA256SUMS: $(TILE_FINAL) $(TILE_VIEWS) $(TOP_FINAL) $(TOP_VIEWS)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS

$(TILE_FINAL): $(HANDOFF)/sse_tile/sse_tile.%: $(TILE)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS): $(HANDOFF)/sse_tile/%: $(TILE)/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_FINAL): $(HANDOFF)/sse_top/sse_top.%: $(TOP)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS): $(HANDOFF)/sse_top/%: $(TOP)/%
	@mkdir -p $(@D)
	cp $< $@
