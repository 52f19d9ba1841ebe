# simulation with kit cells as libraries: file list, top, seed, cell model files
simulate_cells = $(call simulate,$(1),$(2),$(3)) $(addprefix -v ,$(4)) --threads $(THREADS) --build-threads $(THREADS)

# zero-delay simulation of gate-level netlists, arguments as simulate_cells
simulate_netlist = $(call simulate_cells,$(1),$(2),$(3),$(4)) -nospecify

# simulation with macros set: arguments as simulate_cells, then NAME=VALUE macros
simulate_defined = $(call simulate_cells,$(1),$(2),$(3),$(4)) $(addprefix -D,$(5))
