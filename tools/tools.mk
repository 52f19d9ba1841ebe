SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 4
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# synthesis, by tools/synth.tcl with its settings in the environment: top, files, constraints, output
# folder, SRAM views, black boxes; the grade's macros come from GRADE_DEFINES
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_GOAL ?= balanced
SYNTH_REGISTERS ?= keep
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_MACROS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_DEFINES='$(GRADE_DEFINES)' \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_REGISTERS=$(SYNTH_REGISTERS) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(SYNTH_TOOL) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1

# layout, one Tcl script a stage: block, script, log
layout = FLOW_BLOCK=$(1) FLOW_BUILD=$(GRADE_BUILD) FLOW_ENGINES=$(ENGINES) FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_TOOL) -exit $(2) > $(3) 2>&1

# simulation
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# equivalence of a netlist to the RTL: block, netlist, RTL files
equivalence = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_DEFINES='$(GRADE_DEFINES)' \
  EQUIV_DIR=$(or $(EQUIV_DIR),$(dir $(2))equiv) tools/equiv.sh $(1) $(2) $(3)
