# qr engine writes against the model and row move margins, on the RTL: make engines-trace ENGINES=4
ENGINES_TRACE = build/engines_trace_$(ENGINES)
ENGINES_TRACE_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: engines-trace

engines-trace:
	rm -f $(ENGINES_TRACE)/*.trace $(ENGINES_TRACE)/workload.log
	mkdir -p $(ENGINES_TRACE)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  > $(ENGINES_TRACE)/files.f
	echo tests/engines/probe.sv >> $(ENGINES_TRACE)/files.f
	$(call simulate_defined,$(ENGINES_TRACE)/files.f,sse_tb,1,$(KIT_SEQUENTIAL_CELLS),SSE_TILE_ENGINES=$(ENGINES)) \
	  +test=workload +period_ns=$(ENGINES_TRACE_PERIOD) +engines_trace=$(ENGINES_TRACE) > $(ENGINES_TRACE)/workload.log
	python3 tests/engines/check_writes.py $(ENGINES_TRACE)
