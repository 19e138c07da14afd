# Reciprocal square root unit bench

RSQRT_BUILD := build/rsqrt
RSQRT_CASES := tests/cases/rsqrt.hex
RSQRT_SOURCES := rtl/htd_rsqrt.sv tb/htd_rsqrt_tb.sv
RSQRT_JOBS ?= 2
RSQRT_SEED ?= 1

.PHONY: rsqrt-test

# Regenerate the vectors from the model
$(RSQRT_CASES): model/gen_rsqrt_cases.py model/htd_arith.py
	python3 model/gen_rsqrt_cases.py

# Build the bench
$(RSQRT_BUILD)/verilator/Vhtd_rsqrt_tb: $(RSQRT_SOURCES)
	mkdir -p $(RSQRT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(RSQRT_JOBS) --top-module htd_rsqrt_tb -Mdir $(RSQRT_BUILD)/verilator $(RSQRT_SOURCES)

# Run every vector and require the pass line
rsqrt-test: $(RSQRT_BUILD)/verilator/Vhtd_rsqrt_tb $(RSQRT_CASES)
	$(RSQRT_BUILD)/verilator/Vhtd_rsqrt_tb +cases=$(RSQRT_CASES) +verilator+seed+$(RSQRT_SEED) > $(RSQRT_BUILD)/verilator.log 2>&1; \
	status=$$?; \
	cat $(RSQRT_BUILD)/verilator.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(RSQRT_BUILD)/verilator.log
