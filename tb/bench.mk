# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 2
BENCH_CPUS ?=
BENCH_PIN := $(if $(BENCH_CPUS),taskset -c $(BENCH_CPUS))
BENCH_COMMA := ,

BENCH_DESIGN_KEY = $(shell python3 -c 'import json,sys; d=json.load(open("design.json")); v=d$(1); print(v if isinstance(v,(int,float,str)) else "\n".join(v) if isinstance(v,list) else "")' 2>/dev/null)

BENCH_RTL := $(or $(call BENCH_DESIGN_KEY,["files"]),$(wildcard rtl/*.sv))
BENCH_PERIOD := $(or $(call BENCH_DESIGN_KEY,["clocks"][0]["period_ns"]),8.333)
BENCH_TB := tb/htd_tb.sv

BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

BENCH_DEFAULT_RUNS := \
	+test=smoke,+seed=1 +test=workload,+seed=2 +test=reset_core,+seed=3 +test=reset_ring,+seed=4 \
	+test=frame_eop,+seed=5 +test=frame_eob,+seed=6 +test=reload,+seed=7 +test=bright,+seed=8 \
	+test=flat,+seed=9 +test=scale,+seed=10 +test=commit_lock,+seed=11 +test=ring_busy,+seed=12

# Take the runs from design.json when it lists them, one word a run with its plusargs joined by commas.
BENCH_RUNS := $(or $(shell python3 -c 'import json; print(" ".join(",".join(a.split()) for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null),$(BENCH_DEFAULT_RUNS))

BENCH_BINARY := $(BENCH_DIR)/obj/htd_tb

.PHONY: bench bench-one bench-build bench-lanes8

bench-build: $(BENCH_BINARY)

# Build the bench into the folder $(1) from the RTL files $(2)
define BENCH_BUILD
	@mkdir -p $(1)
	@echo "bench: building with Verilator ($(words $(2)) RTL files) in $(1)"
	$(BENCH_PIN) verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module htd_tb -Mdir $(1)/obj --build-jobs $(BENCH_JOBS) -o htd_tb \
		$(BENCH_TB) $(2) $(BENCH_MODELS) > $(1)/build.log 2>&1 \
		|| { tail -40 $(1)/build.log; exit 1; }
endef

$(BENCH_BINARY): $(BENCH_TB) $(BENCH_RTL) tb/bench.mk
	$(call BENCH_BUILD,$(BENCH_DIR),$(BENCH_RTL))

# Run each word of $(1) with the command $(2), logs in $(3). Pass only when every log ends in BENCH PASS,
# leaving out the simulator's own closing report, whose lines match $(4).
define BENCH_RUN
	@mkdir -p $(3)
	@failed=0; \
	for run in $(1); do \
		args=$$(echo $$run | tr ',' ' '); \
		name=$$(echo $$run | tr -d '+'); \
		log=$(3)/$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_PIN) $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
		last=$$(grep -v -E '$(4)' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			printf 'bench: %-28s pass  %6.1f s\n' $$name $$seconds; \
		else \
			printf 'bench: %-28s FAIL  %6.1f s  (%s)\n' $$name $$seconds "$$log"; \
			grep -m 3 '^ERROR' $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "bench: $$failed of $(words $(1)) runs failed"; \
	test $$failed -eq 0
endef

BENCH_ONE := +test=$(or $(TEST),smoke)$(BENCH_COMMA)+seed=$(or $(SEED),1)

bench: $(BENCH_BINARY)
	$(call BENCH_RUN,$(BENCH_RUNS),./$(BENCH_BINARY),$(BENCH_DIR)/logs,^- )

bench-one: $(BENCH_BINARY)
	$(call BENCH_RUN,$(BENCH_ONE),./$(BENCH_BINARY),$(BENCH_DIR)/logs,^- )

# Eight lanes
# The bench sets no parameter of the design, so the top is copied with LANES at 8, and the runs are the same.
BENCH8_DIR ?= build/bench8
BENCH8_TOP := $(BENCH8_DIR)/rtl/htd.sv
BENCH8_RTL := $(patsubst rtl/htd.sv,$(BENCH8_TOP),$(BENCH_RTL))
BENCH8_BINARY := $(BENCH8_DIR)/obj/htd_tb

$(BENCH8_TOP): rtl/htd.sv tb/bench.mk
	@mkdir -p $(@D)
	sed -e 's/^\(  parameter int LANES = \)4$$/\18/' $< > $@
	@grep -q '^  parameter int LANES = 8$$' $@ || { echo "bench: no LANES = 4 line to set in $<"; rm -f $@; exit 1; }

$(BENCH8_BINARY): $(BENCH_TB) $(BENCH8_RTL) tb/bench.mk
	$(call BENCH_BUILD,$(BENCH8_DIR),$(BENCH8_RTL))

bench-lanes8: $(BENCH8_BINARY)
	$(call BENCH_RUN,$(BENCH_RUNS),./$(BENCH8_BINARY),$(BENCH8_DIR)/logs,^- )
	@grep -h '^FIGURE' $(BENCH8_DIR)/logs/test=workload*.log | sed 's/^/bench: eight lanes, /'
	@grep -q '^FIGURE lanes 8$$' $(BENCH8_DIR)/logs/test=workload*.log || { echo "bench: the workload did not run at eight lanes"; exit 1; }
