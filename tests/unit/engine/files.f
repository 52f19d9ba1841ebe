rtl/sse_cordic_stage.sv
rtl/sse_engine_compensate.sv
rtl/sse_engine.sv
tests/unit/engine/tb_engine.sv
