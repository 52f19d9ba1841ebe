# testbench on the final netlists with the SAIF harness of tests/power: top, build folder, files, log
power_bench = $(SIM_TOOL) verilate --cc --exe --build --timing --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --build-jobs $(THREADS) --top-module $(1) -Mdir $(2) -o sim$(GRADE_SIM_DEFINES) $(3) > $(4) 2>&1
