# Four-state reset check in Poppy

ifndef BENCH_TB
include tb/bench.mk
endif

XCHECK_DIR ?= build/xcheck
XCHECK_TB := tb/htd_xcheck_tb.sv
XCHECK_SEED ?= 1
XCHECK_RTL ?= $(BENCH_RTL)

.PHONY: xcheck-poppy xcheck

$(XCHECK_DIR)/files.f: $(XCHECK_TB) $(XCHECK_RTL) tools/xcheck_poppy.mk
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL $(DESIGN_DEFINES:%=-D%) $(XCHECK_TB) $(XCHECK_RTL) $(BENCH_MODELS) > $@

# Run in four states from unknown registers, and pass only on exit 0 with the pass line last
xcheck-poppy: $(XCHECK_DIR)/files.f
	@echo "xcheck: four-state reset check of $(words $(XCHECK_RTL)) RTL files"
	@$(BENCH_PIN) poppy sim -f $(XCHECK_DIR)/files.f --top htd_xcheck_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) \
		--threads 1 --build-threads $(BENCH_JOBS) --cache $(XCHECK_DIR)/cache > $(XCHECK_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -v '^poppy: ' $(XCHECK_DIR)/sim.log; \
	last=$$(grep -v '^poppy: ' $(XCHECK_DIR)/sim.log | tail -n 1); \
	test $$status -eq 0 && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(XCHECK_DIR)/sim.log

# The tool-neutral name that the sign-off target runs
xcheck: xcheck-poppy
