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

# Add the runs that the sign-off takes as an extra bench, since its own list holds twelve runs at most
BENCH_EXTRA_RUNS := +test=lone_flags,+seed=13
BENCH_RUNS += $(BENCH_EXTRA_RUNS)

BENCH_BINARY := $(BENCH_DIR)/obj/htd_tb

.PHONY: bench bench-one bench-build bench-lanes8

bench-build: $(BENCH_BINARY)

# Optimize the model harder than the defaults. This cut the processor time of the twelve runs by about a fifth
# in run 12.
BENCH_OPTIMIZE := -O3
BENCH_CXX_OPTIMIZE := OPT_FAST=-O2 OPT_GLOBAL=-O2

# List the generated files that hold nothing but the testbench's initial processes
BENCH_PROCESS_FILES = awk 'FNR == 1 { if (processes && !others) print name; name = FILENAME; processes = 0; others = 0 } \
	/^[A-Za-z].*\) \{$$/ { if ($$0 ~ /___eval_initial/) processes++; else others++ } \
	END { if (processes && !others) print name }' $(1)/obj/Vhtd_tb___024root__*.cpp

# Build the bench into the folder $(1) from the RTL files $(2)
# Verilator inlines every task of the testbench into the coroutine of its initial block, one function of about
# 100,000 lines that g++ compiles in about 10 minutes at -O2, 6 at -O1 and 1 at -O0 (run 31). The files of the
# testbench's processes are therefore compiled at -O0 with the plain header, since g++ refuses the precompiled one
# made at the design's level. The settings are private, so that the header is never precompiled at -O0.
define BENCH_BUILD
	@mkdir -p $(1)
	@echo "bench: building with Verilator ($(words $(2)) RTL files) in $(1)"
	$(BENCH_PIN) verilator --cc --exe --main --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module htd_tb -Mdir $(1)/obj $(BENCH_OPTIMIZE) -o htd_tb \
		$(BENCH_TB) $(2) $(BENCH_MODELS) > $(1)/build.log 2>&1 \
		|| { tail -40 $(1)/build.log; exit 1; }
	@processes=$$($(call BENCH_PROCESS_FILES,$(1)) | xargs -r -n 1 basename | sed 's/\.cpp$$/.o/' | paste -s -d ' '); \
	echo "bench: compiling the testbench's processes ($${processes:-none found}) at -O0"; \
	$(BENCH_PIN) make --no-print-directory -C $(1)/obj -f Vhtd_tb.mk -j $(BENCH_JOBS) $(BENCH_CXX_OPTIMIZE) \
		$${processes:+--eval="$$processes: private override OPT_FAST := -O0"} \
		$${processes:+--eval="$$processes: private VK_PCH_I_FAST := -include Vhtd_tb__pch.h"} >> $(1)/build.log 2>&1 \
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

# Reset edge
# The check is bound into the design, which the sign-off's bench may not reach, so it has a bench build of its
# own, without the extra optimization, and one run that resets both domains.
BENCH_EDGE_DIR ?= build/bench-edge
BENCH_EDGE_BINARY := $(BENCH_EDGE_DIR)/obj/htd_tb
BENCH_EDGE_RUNS := +test=reset_ring,+seed=4

.PHONY: bench-reset-edge

$(BENCH_EDGE_BINARY): BENCH_OPTIMIZE :=
$(BENCH_EDGE_BINARY): BENCH_CXX_OPTIMIZE :=
$(BENCH_EDGE_BINARY): $(BENCH_TB) tb/htd_reset_edge.sv $(BENCH_RTL) tb/bench.mk
	$(call BENCH_BUILD,$(BENCH_EDGE_DIR),tb/htd_reset_edge.sv $(BENCH_RTL))

bench-reset-edge: $(BENCH_EDGE_BINARY)
	$(call BENCH_RUN,$(BENCH_EDGE_RUNS),./$(BENCH_EDGE_BINARY),$(BENCH_EDGE_DIR)/logs,^- )
	@grep -h 'reset edge' $(BENCH_EDGE_DIR)/logs/*.log | sed 's/^/bench: /'

# Clock gate loads
# The checks are bound into the lanes, the collector and the configuration registers, so they also have bench
# builds of their own, at four and at eight lanes, that run every run of the bench.
BENCH_GATES_DIR ?= build/bench-gates
BENCH_GATES8_DIR ?= build/bench-gates8
BENCH_GATES_BINARY := $(BENCH_GATES_DIR)/obj/htd_tb
BENCH_GATES8_BINARY := $(BENCH_GATES8_DIR)/obj/htd_tb

.PHONY: bench-gates bench-gates-lanes8

$(BENCH_GATES_BINARY) $(BENCH_GATES8_BINARY): BENCH_OPTIMIZE :=
$(BENCH_GATES_BINARY) $(BENCH_GATES8_BINARY): BENCH_CXX_OPTIMIZE :=
$(BENCH_GATES_BINARY): $(BENCH_TB) tb/htd_gate_check.sv $(BENCH_RTL) tb/bench.mk
	$(call BENCH_BUILD,$(BENCH_GATES_DIR),tb/htd_gate_check.sv $(BENCH_RTL))

$(BENCH_GATES8_BINARY): $(BENCH_TB) tb/htd_gate_check.sv $(BENCH8_RTL) tb/bench.mk
	$(call BENCH_BUILD,$(BENCH_GATES8_DIR),tb/htd_gate_check.sv $(BENCH8_RTL))

bench-gates: $(BENCH_GATES_BINARY)
	$(call BENCH_RUN,$(BENCH_RUNS),./$(BENCH_GATES_BINARY),$(BENCH_GATES_DIR)/logs,^- |^gate check)
	@grep -h '^gate check' $(BENCH_GATES_DIR)/logs/test=workload*.log | sed 's/^/bench: /'

bench-gates-lanes8: $(BENCH_GATES8_BINARY)
	$(call BENCH_RUN,$(BENCH_RUNS),./$(BENCH_GATES8_BINARY),$(BENCH_GATES8_DIR)/logs,^- |^gate check)
	@grep -h '^gate check' $(BENCH_GATES8_DIR)/logs/test=workload*.log | sed 's/^/bench: /'

# Bit 63 without flag 7
# A copy of the score unit forms bit 63 from bits 57:51 alone. lone_flags must fail on it at four and at eight
# lanes, since it is the one case in which flag 7 stands alone in a beat (run 30).
BENCH_FLAG7_DIR ?= build/bench-flag7
BENCH_FLAG7_8_DIR ?= build/bench-flag7-lanes8
BENCH_FLAG7_SCORE := $(BENCH_FLAG7_DIR)/rtl/htd_score.sv
BENCH_FLAG7_RTL := $(patsubst rtl/htd_score.sv,$(BENCH_FLAG7_SCORE),$(BENCH_RTL))
BENCH_FLAG7_8_RTL := $(patsubst rtl/htd.sv,$(BENCH8_TOP),$(BENCH_FLAG7_RTL))
BENCH_FLAG7_BINARY := $(BENCH_FLAG7_DIR)/obj/htd_tb
BENCH_FLAG7_8_BINARY := $(BENCH_FLAG7_8_DIR)/obj/htd_tb

.PHONY: bench-fault-flag7

$(BENCH_FLAG7_SCORE): rtl/htd_score.sv tb/bench.mk
	@mkdir -p $(@D)
	sed -e 's/^\(  assign beat\[63\] = |beat\[\)58\(:51\];\)$$/\157\2/' $< > $@
	@grep -q '^  assign beat\[63\] = |beat\[57:51\];$$' $@ || { echo "bench: no OR of bits 58:51 to change in $<"; rm -f $@; exit 1; }

$(BENCH_FLAG7_BINARY): $(BENCH_TB) $(BENCH_FLAG7_RTL) tb/bench.mk
	$(call BENCH_BUILD,$(BENCH_FLAG7_DIR),$(BENCH_FLAG7_RTL))

$(BENCH_FLAG7_8_BINARY): $(BENCH_TB) $(BENCH_FLAG7_8_RTL) tb/bench.mk
	$(call BENCH_BUILD,$(BENCH_FLAG7_8_DIR),$(BENCH_FLAG7_8_RTL))

# Fail unless the run fails on a beat whose only flag is flag 7
bench-fault-flag7: $(BENCH_FLAG7_BINARY) $(BENCH_FLAG7_8_BINARY)
	@for binary in $^; do \
		log=$$(dirname $$(dirname $$binary))/logs/test=lone_flags,seed=13.log; \
		mkdir -p $$(dirname $$log); \
		$(BENCH_PIN) ./$$binary +test=lone_flags +seed=13 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		last=$$(grep -v -E '^- ' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] || ! grep -q '^ERROR .*bit 63 is 0 with flags 10000000' $$log; then \
			echo "bench: FAULT NOT DETECTED, lone_flags did not fail on flag 7 alone with bit 63 from bits 57:51 ($$log)"; \
			exit 1; \
		fi; \
		echo "bench: lone_flags fails with bit 63 from bits 57:51 ($$binary), as it must"; \
		grep -m 2 '^ERROR' $$log | sed 's/^/bench:   /'; \
		grep '^lone flags' $$log | sed 's/^/bench:   /'; \
	done
