# Testbench runs in Poppy

ifndef BENCH_TB
include tb/bench.mk
endif

BENCH_POPPY_DIR := $(BENCH_DIR)/poppy
BENCH_POPPY := poppy sim -f $(BENCH_POPPY_DIR)/files.f --top htd_tb --cache $(BENCH_POPPY_DIR)/cache \
	--threads 1 --build-threads $(BENCH_JOBS)

.PHONY: bench-poppy bench-poppy-one

# Poppy compiles at each run, and keeps what it can reuse in its cache folder.
$(BENCH_POPPY_DIR)/files.f: $(BENCH_TB) $(BENCH_RTL) tools/bench_poppy.mk
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) > $@

bench-poppy: $(BENCH_POPPY_DIR)/files.f
	$(call BENCH_RUN,$(BENCH_RUNS),$(BENCH_POPPY),$(BENCH_POPPY_DIR)/logs,^poppy: )

bench-poppy-one: $(BENCH_POPPY_DIR)/files.f
	$(call BENCH_RUN,$(BENCH_ONE),$(BENCH_POPPY),$(BENCH_POPPY_DIR)/logs,^poppy: )
