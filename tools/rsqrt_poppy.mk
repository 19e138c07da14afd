# Reciprocal square root unit bench in Poppy

RSQRT_POPPY_BUILD := build/rsqrt/poppy
RSQRT_POPPY_SEED ?= 1

.PHONY: rsqrt-poppy

# Run the bench in four states and require the pass line
rsqrt-poppy: tests/cases/rsqrt.hex
	mkdir -p $(RSQRT_POPPY_BUILD)
	poppy sim --timescale 1ns/1ps --top htd_rsqrt_tb --seed $(RSQRT_POPPY_SEED) --threads 1 --build-threads 2 \
	  --cache $(RSQRT_POPPY_BUILD)/cache rtl/htd_rsqrt.sv tb/htd_rsqrt_tb.sv +cases=tests/cases/rsqrt.hex \
	  > $(RSQRT_POPPY_BUILD)/sim.log 2>&1; \
	status=$$?; \
	cat $(RSQRT_POPPY_BUILD)/sim.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(RSQRT_POPPY_BUILD)/sim.log
