ENGINE_UNIT_FILES := tests/unit/engine/files.f
ENGINE_UNIT_VECTORS := tests/unit/engine/vectors.hex
ENGINE_UNIT_SEED ?= 1
ENGINE_UNIT_ARGS ?=

.PHONY: engine-unit engine-vectors

engine-vectors:
	python3 -m model.engine_vectors

engine-unit: $(ENGINE_UNIT_VECTORS)
	$(call simulate,$(ENGINE_UNIT_FILES),tb_engine,$(ENGINE_UNIT_SEED)) $(ENGINE_UNIT_ARGS)
