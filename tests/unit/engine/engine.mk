ENGINE_UNIT_FILES := tests/unit/engine/files.f
ENGINE_UNIT_VECTORS := tests/unit/engine/vectors.hex
ENGINE_UNIT_SEED ?= 1
ENGINE_UNIT_ARGS ?=

ENGINE_ZERO_VECTORS := $(GRADE_BUILD)/unit/engine/zero_snapshot.hex

.PHONY: engine-unit engine-vectors engine-zero

engine-vectors:
	python3 -m model.engine_vectors

engine-unit: $(ENGINE_UNIT_VECTORS)
	$(call simulate,$(ENGINE_UNIT_FILES),tb_engine,$(ENGINE_UNIT_SEED)) $(ENGINE_UNIT_ARGS)

# a zero snapshot on every diagonal entry, against exact entries
engine-zero:
	mkdir -p $(dir $(ENGINE_ZERO_VECTORS))
	python3 -m model.engine_vectors --zero-snapshot --output $(ENGINE_ZERO_VECTORS)
	$(call simulate,$(ENGINE_UNIT_FILES),tb_engine,$(ENGINE_UNIT_SEED)) +vectors=$(ENGINE_ZERO_VECTORS)
