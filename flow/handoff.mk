STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = $(STREAM_PYTHON) scripts/stream_gds.py --lyt $(STREAM_LYT) --def $(1)/final.def --top $(notdir $(1)) \
  --lef $(STREAM_LEFS) $(2) --gds $(STREAM_CELLS) $(3) $(4) --out $(1)/final.gds > $(1)/gds.log 2>&1

blank :=
space := $(blank) $(blank)

.PHONY: gds-tile gds-top handoff handoff-bad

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

# the place stage writes the scan chains beside its database, before the database itself, so the order
# alone counts and an older chain file does not redo the stages that read it
$(TILE)/scan_chains.txt: | $(TILE)/3_place.odb ;
$(TOP)/scan_chains.txt: | $(TOP)/3_place.odb ;

# views handed on, named after their block, each level in a folder of its own
HANDOFF := $(GRADE_BUILD)/handoff
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
handed = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .v .spef .gds .lef $(VIEW_CORNERS:%=_%.lib)) \
  $(addprefix $(HANDOFF)/$(1)/constraints/$(1),$(VIEW_MODES:%=_%.sdc)) $(HANDOFF)/$(1)/scan_chains.txt
TILE_HANDED := $(call handed,sse_tile)
TOP_HANDED := $(call handed,sse_top)

define copy_view
@mkdir -p $(@D)
cp $< $@
endef

$(HANDOFF)/sse_tile/sse_tile.odb: $(TILE)/6_final.odb
	$(copy_view)

$(HANDOFF)/sse_top/sse_top.odb: $(TOP)/6_final.odb
	$(copy_view)

$(addprefix $(HANDOFF)/sse_tile/sse_tile.,def v gds): $(HANDOFF)/sse_tile/sse_tile.%: $(TILE)/final.%
	$(copy_view)

$(addprefix $(HANDOFF)/sse_top/sse_top.,def v gds): $(HANDOFF)/sse_top/sse_top.%: $(TOP)/final.%
	$(copy_view)

# parasitics extracted from the final DEF by OpenROAD with the kit's cut resistances, as sign-off extracts them;
# the router's own extraction leaves every via at zero ohms
extract = FLOW_BLOCK=$(1) FLOW_BUILD=$(GRADE_BUILD) FLOW_ENGINES=$(ENGINES) FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SPEF=$(2) \
  openroad -no_splash -exit flow/lib/handoff_spef.tcl > $(2:.spef=_spef.log) 2>&1

$(HANDOFF)/sse_tile/sse_tile.spef: $(TILE)/final.def flow/lib/handoff_spef.tcl
	@mkdir -p $(@D)
	$(call extract,sse_tile,$@)

$(HANDOFF)/sse_top/sse_top.spef: $(TOP)/final.def $(TILE)/sse_tile.lef flow/lib/handoff_spef.tcl
	@mkdir -p $(@D)
	$(call extract,sse_top,$@)

$(filter %.lef %.lib %.txt,$(TILE_HANDED)): $(HANDOFF)/sse_tile/%: $(TILE)/%
	$(copy_view)

$(HANDOFF)/sse_top/scan_chains.txt: $(TOP)/scan_chains.txt
	$(copy_view)

# constraints of each mode that read without sign-off's helper: the port delays refer to the register that
# the helper finds nearest the mean clock arrival, on the final layout at the slow corner
HANDOFF_CORNER := slow
NLDM := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
SLOW_CELLS := $(foreach vt,$(VTS),$(foreach kind,AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120, \
  $(NLDM)/asap7sc7p5t_$(word 1,$(subst :, ,$(kind)))_$(vt)_SS_nldm_$(word 2,$(subst :, ,$(kind))).lib.gz))
SLOW_GATED := $(VTS:%=$(HANDOFF)/timing/asap7sc7p5t_SEQ_%_SS.lib)
TILE_SLOW_LIBS := $(SLOW_CELLS) $(SLOW_GATED)
TOP_SLOW_LIBS := $(TILE_SLOW_LIBS) $(addprefix $(NLDM)/,$(addsuffix .lib,$(SRAMS))) $(TILE)/sse_tile_slow.lib

$(SLOW_GATED): $(HANDOFF)/timing/asap7sc7p5t_SEQ_%_SS.lib: scripts/gate_liberty.py
	@mkdir -p $(@D)
	python3 scripts/gate_liberty.py $(NLDM)/asap7sc7p5t_SEQ_$*_SS_nldm_220123.lib $@

# the script writes its file last and then names the reference pins, so a log without them is a failed run
resolve = FLOW_BLOCK=$(1) FLOW_BUILD=$(GRADE_BUILD) FLOW_ENGINES=$(ENGINES) FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$(2) HANDOFF_LIBS='$(3)' \
  HANDOFF_DEF=$(HANDOFF)/$(1)/$(1).def HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_CORNER=$(HANDOFF_CORNER) \
  HANDOFF_OUT=$@ openroad -no_splash -exit flow/lib/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1; \
  grep -q '^references ' $(@:.sdc=.log) || { rm -f $@; echo "$@ not written, see $(@:.sdc=.log)"; exit 1; }

$(filter %.sdc,$(TILE_HANDED)): $(HANDOFF)/sse_tile/constraints/sse_tile_%.sdc: $(HANDOFF)/sse_tile/sse_tile.def \
    $(HANDOFF)/sse_tile/sse_tile.spef $(SLOW_GATED) flow/lib/handoff_sdc.tcl constraints/sse_tile.sdc constraints/sse_tile_%.sdc
	@mkdir -p $(@D)
	$(call resolve,sse_tile,$*,$(TILE_SLOW_LIBS))

$(filter %.sdc,$(TOP_HANDED)): $(HANDOFF)/sse_top/constraints/sse_top_%.sdc: $(HANDOFF)/sse_top/sse_top.def \
    $(HANDOFF)/sse_top/sse_top.spef $(SLOW_GATED) $(TILE)/sse_tile_slow.lib $(TILE)/sse_tile.lef flow/lib/handoff_sdc.tcl constraints/sse_top.sdc \
    constraints/sse_top_%.sdc
	@mkdir -p $(@D)
	$(call resolve,sse_top,$*,$(TOP_SLOW_LIBS))

# the top's own abstract and timing views, one layout session a view as for the tile
TOP_VIEW_DIR := $(HANDOFF)/views
TOP_VIEW_SCRIPTS := flow/sse_top/views.tcl flow/sse_top/setup.tcl flow/lib/platform.tcl

$(filter %.lef %.lib,$(TOP_HANDED)): $(HANDOFF)/sse_top/%: $(TOP_VIEW_DIR)/%
	$(copy_view)

$(TOP_VIEW_DIR)/sse_top.lef: $(TOP)/6_final.odb $(TOP_VIEW_SCRIPTS)
	@mkdir -p $(@D)
	FLOW_VIEW=abstract FLOW_VIEW_DIR=$(@D) $(call layout,sse_top,flow/sse_top/views.tcl,$(@D)/abstract.log)

$(TOP_VIEW_DIR)/sse_top_%.lib: $(TOP)/6_final.odb $(TOP)/final.spef $(TILE)/sse_tile_%.lib $(TOP_VIEW_SCRIPTS) \
    constraints/sse_top.sdc
	@mkdir -p $(@D)
	FLOW_VIEW=$* FLOW_VIEW_DIR=$(@D) $(call layout,sse_top,flow/sse_top/views.tcl,$(@D)/$*.log)

# manifest rows, file:level:kind:corner or mode:step:script, for a level, its short name and its views' step
manifest_rows = \
  $(foreach kind,odb:database def:def v:netlist, \
    $(1)/$(1).$(word 1,$(subst :, ,$(kind))):$(1):$(word 2,$(subst :, ,$(kind))):-:final-$(2):flow/$(1)/eco.tcl) \
  $(1)/$(1).spef:$(1):parasitics:-:handoff:flow/lib/handoff_spef.tcl \
  $(1)/$(1).gds:$(1):gds:-:gds-$(2):scripts/stream_gds.py \
  $(1)/$(1).lef:$(1):abstract:-:$(3):flow/$(1)/views.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(1)_$(corner).lib:$(1):liberty:$(corner):$(3):flow/$(1)/views.tcl) \
  $(foreach mode,$(VIEW_MODES),$(1)/constraints/$(1)_$(mode).sdc:$(1):sdc:$(mode):handoff:flow/lib/handoff_sdc.tcl) \
  $(1)/scan_chains.txt:$(1):scan_chains:-:place-$(2):flow/$(1)/place.tcl

# the commit is that of the checkout at collection, marked when the tree differs from it
$(HANDOFF)/manifest.csv: $(TILE_HANDED) $(TOP_HANDED)
	commit=$$(git rev-parse HEAD) && \
	if [ -n "$$(git --no-optional-locks status --porcelain)" ]; then commit=$$commit+modified; fi && \
	{ echo file,level,kind,corner_or_mode,step,script,commit; \
	  for row in $(call manifest_rows,sse_tile,tile,views-tile) $(call manifest_rows,sse_top,top,handoff); do \
	    echo "$${row//:/,},$$commit"; \
	  done; } > $@

$(HANDOFF)/SHA256SUMS: $(TILE_HANDED) $(TOP_HANDED) $(HANDOFF)/manifest.csv
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS

# read-back of the handed views: every check runs, and the target fails if any of them failed
VIEW_CHECK := $(STREAM_PYTHON) scripts/check_views.py
VIEW_TECH_LEF := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
SRAM_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(SRAMS)))
VIEW_LOGS := $(HANDOFF)/checks

# checks of one level: level, Liberty of its macros
check_level = \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK) pins --tech-lef $(VIEW_TECH_LEF) --lef $(HANDOFF)/$(1)/$(1).lef \
    --lib $(HANDOFF)/$(1)/$(1)_$(corner).lib --log $(VIEW_LOGS)/$(1)_pins_$(corner).log || status=1;) \
  $(VIEW_CHECK) gds --gds $(HANDOFF)/$(1)/$(1).gds --lef $(HANDOFF)/$(1)/$(1).lef || status=1; \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK) constraints --netlist $(HANDOFF)/$(1)/$(1).v --top $(1) \
    --sdc $(HANDOFF)/$(1)/constraints/$(1)_$(mode).sdc --root $(HANDOFF)/$(1) --lib $(2) --platform $(PLATFORM_DIR) \
    --log $(VIEW_LOGS)/$(1)_$(mode).log || status=1;) \
  $(VIEW_CHECK) names --netlist $(HANDOFF)/$(1)/$(1).v --spef $(HANDOFF)/$(1)/$(1).spef --top $(1) || status=1;

# the hand-off constraints of each mode in a fresh timer session, with the handed netlist and parasitics: the worst
# slack of each port group within 0.5 ps of sign-off's at the corner that resolved them; level, Liberty, groups
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
TILE_PORT_GROUPS := snap='snap_*' control='ctl_* tile_id*' broadcast='bcast_*' park='park_*' exchange='xchg_*' \
  scan='scan_* test_mode'
TOP_PORT_GROUPS := snapshot_in='snap_in_*' result_out='res_out_*' ring='ring_in ring_en ring_update ring_out' \
  scan='scan_* test_mode' reset='rst_n ring_rst_n'
check_ports = $(VIEW_CHECK) ports --netlist $(HANDOFF)/$(1)/$(1).v --spef $(HANDOFF)/$(1)/$(1).spef --top $(1) \
  --sdc $(4) --lib $(2) --signoff $(HANDOFF_SIGNOFF)/$(1)/timing/$(5)/SS/sta.tsv --group $(3) --log $(6)
check_timing = $(foreach mode,$(VIEW_MODES),$(call check_ports,$(1),$(2),$(3),$(HANDOFF)/$(1)/constraints/$(1)_$(mode).sdc,$(mode),$(VIEW_LOGS)/$(1)_ports_$(mode).log) || status=1;)

handoff: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(VIEW_LOGS)
	status=0; \
	$(call check_level,sse_tile,) \
	$(call check_level,sse_top,$(SRAM_LIBS) $(HANDOFF)/sse_tile/sse_tile_slow.lib) \
	$(call check_timing,sse_tile,$(TILE_SLOW_LIBS),$(TILE_PORT_GROUPS)) \
	$(call check_timing,sse_top,$(TOP_SLOW_LIBS),$(TOP_PORT_GROUPS)) \
	exit $$status

# the same checks on damaged copies of the tile's views; each must end as a fault (exit 1), since a pass or a
# check that could not run (exit 2) would prove nothing
VIEW_BAD := $(HANDOFF)/bad
caught = $(1); test $$? -eq 1 || { echo "not caught: $(2)"; status=1; };

handoff-bad: $(TILE_HANDED)
	@mkdir -p $(VIEW_BAD)/constraints $(VIEW_LOGS)
	$(VIEW_CHECK) damage liberty $(HANDOFF)/sse_tile/sse_tile_slow.lib $(VIEW_BAD)/sse_tile_slow.lib
	$(VIEW_CHECK) damage lef $(HANDOFF)/sse_tile/sse_tile.lef $(VIEW_BAD)/sse_tile.lef
	$(VIEW_CHECK) damage gds $(HANDOFF)/sse_tile/sse_tile.gds $(VIEW_BAD)/sse_tile.gds
	$(VIEW_CHECK) damage sdc $(HANDOFF)/sse_tile/constraints/sse_tile_func.sdc $(VIEW_BAD)/constraints/sse_tile_func.sdc
	$(VIEW_CHECK) damage spef $(HANDOFF)/sse_tile/sse_tile.spef $(VIEW_BAD)/sse_tile.spef
	$(VIEW_CHECK) damage sdc-helper $(HANDOFF)/sse_tile/constraints/sse_tile_func.sdc $(VIEW_BAD)/constraints/helper_func.sdc
	$(VIEW_CHECK) damage sdc-delay $(HANDOFF)/sse_tile/constraints/sse_tile_func.sdc $(VIEW_BAD)/constraints/delay_func.sdc
	status=0; \
	$(call caught,$(VIEW_CHECK) pins --tech-lef $(VIEW_TECH_LEF) --lef $(HANDOFF)/sse_tile/sse_tile.lef \
	  --lib $(VIEW_BAD)/sse_tile_slow.lib --log $(VIEW_LOGS)/bad_pins.log,truncated Liberty) \
	$(call caught,$(VIEW_CHECK) gds --gds $(HANDOFF)/sse_tile/sse_tile.gds --lef $(VIEW_BAD)/sse_tile.lef,LEF SIZE) \
	$(call caught,$(VIEW_CHECK) gds --gds $(VIEW_BAD)/sse_tile.gds --lef $(HANDOFF)/sse_tile/sse_tile.lef,GDS top cell) \
	$(call caught,$(VIEW_CHECK) constraints --netlist $(HANDOFF)/sse_tile/sse_tile.v --top sse_tile \
	  --sdc $(VIEW_BAD)/constraints/sse_tile_func.sdc --root $(VIEW_BAD) --platform $(PLATFORM_DIR) \
	  --log $(VIEW_LOGS)/bad_func.log,missing port) \
	$(call caught,$(VIEW_CHECK) names --netlist $(HANDOFF)/sse_tile/sse_tile.v --spef $(VIEW_BAD)/sse_tile.spef \
	  --top sse_tile,SPEF design) \
	$(call caught,$(call check_ports,sse_tile,$(TILE_SLOW_LIBS),$(TILE_PORT_GROUPS),$(VIEW_BAD)/constraints/helper_func.sdc,func,$(VIEW_LOGS)/bad_helper_func.log),helper sourced) \
	$(call caught,$(call check_ports,sse_tile,$(TILE_SLOW_LIBS),$(TILE_PORT_GROUPS),$(VIEW_BAD)/constraints/delay_func.sdc,func,$(VIEW_LOGS)/bad_delay_func.log),input delay 5 ps off) \
	exit $$status
