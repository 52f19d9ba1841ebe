POWER_FROM ?= $(GRADE_BUILD)
POWER_DIR ?= $(GRADE_BUILD)/power
POWER_TOP := $(POWER_FROM)/sse_top
POWER_TILE := $(POWER_FROM)/sse_tile
POWER_RUNS := idle quarter workload
POWER_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
POWER_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_GATE := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
POWER_NETLISTS := $(POWER_TOP)/final.v $(POWER_TILE)/final.v
POWER_PACKAGES := rtl/sse_pkg.sv rtl/sse_timing_pkg.sv

.PHONY: power power-bad
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/rtl/$(run).log $(POWER_DIR)/$(run).through.saif)

# windows of the three runs, from the RTL testbench
$(POWER_DIR)/rtl/files.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@
	echo "-v $(POWER_GATE)" >> $@

$(POWER_DIR)/rtl/%.log: $(POWER_DIR)/rtl/files.f $(call stamp,power_rtl,$(TOP_RTL) $(POWER_BENCH))
	$(call simulate,$<,sse_tb,1)$(GRADE_SIM_DEFINES) +test=$* +period_ns=$(POWER_PERIOD) > $@.part 2>&1
	python3 tests/power/bench_window.py $@.part $*
	mv $@.part $@

# testbench on the final netlists of both levels, with the design's packages, from which the testbench
# takes the engine count
$(POWER_DIR)/sim/cells.v: $(POWER_NETLISTS) tests/power/cells.py
	mkdir -p $(@D)
	python3 tests/power/cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@ $(POWER_NETLISTS)

$(POWER_DIR)/sim/obj/sim: $(POWER_DIR)/sim/cells.v $(call stamp,power_bench,$(POWER_PACKAGES) $(POWER_BENCH) tests/power/harness.cpp tools/power.mk)
	rm -rf $(@D)
	$(call power_bench,sse_tb,$(@D),$(POWER_PACKAGES) $(POWER_NETLISTS) $(POWER_BENCH) $< tests/power/harness.cpp,$(POWER_DIR)/sim/build.log)

# Two SAIF files open together shortly before the window, one closing at its start and one at its end, and
# the window is their difference. The netlist run must pass and measure the window of the RTL run.
$(POWER_DIR)/%.through.saif: $(POWER_DIR)/sim/obj/sim $(POWER_DIR)/rtl/%.log
	window="$$(python3 tests/power/bench_window.py $(POWER_DIR)/rtl/$*.log $*)" && \
	$< +test=$* +period_ns=$(POWER_PERIOD) +power_start_ns=$${window% *} +power_end_ns=$${window#* } \
	  +power_saif=$(POWER_DIR)/$* > $(POWER_DIR)/$*.log 2>&1
	python3 tests/power/bench_window.py $(POWER_DIR)/$*.log $* --same-as $(POWER_DIR)/rtl/$*.log

$(POWER_DIR)/%_top.saif: $(POWER_DIR)/%.through.saif tests/power/saif_window.py
	python3 tests/power/saif_window.py $(POWER_DIR)/$*.before.saif $< --out $@ --enables $(POWER_DIR)/$*_enables.tsv \
	  $(foreach tile,$(POWER_TILES),--split TOP/sse_tb/dut/$(tile)=$(POWER_DIR)/$*_$(tile).saif)

# standard-cell power at the typical corner, one session a level
$(POWER_DIR)/tile.done: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_top.saif) $(POWER_TILE)/6_final.odb flow/lib/power.tcl
	POWER_ODB=$(POWER_TILE)/6_final.odb POWER_SPEF=$(POWER_TILE)/final.spef \
	POWER_JOBS='$(foreach run,$(POWER_RUNS),$(foreach tile,$(POWER_TILES),$(POWER_DIR)/$(run)_$(tile).saif $(tile) $(POWER_DIR)/$(run)_$(tile)))' \
	  $(call layout,sse_tile,flow/lib/power.tcl,$(POWER_DIR)/tile_power.log)
	touch $@

$(POWER_DIR)/top.done: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_top.saif) $(POWER_TOP)/6_final.odb flow/lib/power.tcl
	POWER_ODB=$(POWER_TOP)/6_final.odb POWER_SPEF=$(POWER_TOP)/final.spef POWER_TILE_LIB=$(POWER_TILE)/sse_tile_typical.lib \
	POWER_JOBS='$(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_top.saif TOP/sse_tb/dut $(POWER_DIR)/$(run)_top)' \
	  $(call layout,sse_top,flow/lib/power.tcl,$(POWER_DIR)/top_power.log)
	touch $@

power: $(POWER_DIR)/tile.done $(POWER_DIR)/top.done
	python3 scripts/check_power.py --dir $(POWER_DIR) --netlist $(POWER_TOP)/final.v --figures $(POWER_DIR)/power.figures

# each check of the chain on an input that it must refuse
power-bad: $(POWER_DIR)/tile.done $(POWER_DIR)/top.done
	python3 scripts/check_power.py --dir $(POWER_DIR) --netlist $(POWER_TOP)/final.v --bad-input
	mkdir -p $(POWER_DIR)/bad_input
	! python3 tests/power/bench_window.py $(POWER_DIR)/idle.log quarter
	! python3 tests/power/saif_window.py $(POWER_DIR)/idle.through.saif $(POWER_DIR)/idle.before.saif \
	  --out $(POWER_DIR)/bad_input/idle.saif --enables $(POWER_DIR)/bad_input/idle_enables.tsv
	printf 'module bad;\n  NOCELLx1_ASAP7_75t_R u_bad ();\nendmodule\n' > $(POWER_DIR)/bad_input/cell.v
	! python3 tests/power/cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(POWER_DIR)/bad_input/cells.v \
	  $(POWER_DIR)/bad_input/cell.v
	@echo "every bad input failed, as it must"
