# Power of the workload, of the idle core and of scan shift

.PHONY: power activity

# The layout to analyse: the level's own by default, or any folder like it. The
# routed netlist is read with the SPEF of each corner. A placed netlist
# (POWER_STAGE=placed, or where no final.v exists) has neither clock tree nor
# parasitics.
POWER_LAYOUT ?= $(FLOW)
POWER_STAGE ?= $(if $(wildcard $(POWER_LAYOUT)/final.v),final,placed)
POWER_DIR ?= $(patsubst %/flow,%/power,$(FLOW))
POWER_CPUS ?=
POWER_PIN = $(if $(POWER_CPUS),taskset -c $(POWER_CPUS))
POWER_NETLIST := $(POWER_LAYOUT)/$(POWER_STAGE).v
power_spef = $(if $(filter final,$(POWER_STAGE)),$(POWER_LAYOUT)/final$(if $(filter typ,$(1)),,_$(1)).spef)
POWER_CORNERS ?= typ slow fast
POWER_ACTIVITIES ?= workload idle scan
POWER_LANES := $(or $(LANES),4)
POWER_UNANNOTATED ?= 0.01

# Typical cell models for the simulations, as for scan shift
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Idle window, after the factor update of one block
POWER_IDLE_FROM_NS ?= 600000
POWER_IDLE_NS ?= 40000

# Follow the layout's files by content
$(POWER_DIR)/layout.inputs: FORCE
	$(call stamp,$(POWER_NETLIST) $(foreach corner,$(POWER_CORNERS),$(call power_spef,$(corner))),$(POWER_LAYOUT))

$(POWER_DIR)/cells.v: $(POWER_DIR)/layout.inputs scripts/liberty_models.py
	python3 scripts/liberty_models.py $(POWER_LIBERTY) --netlist $(POWER_NETLIST) \
		--external RM_IHPSG13_2P_512x32_c2_bm_bist --output $@

# List the files of each simulation, rewriting a list only when it changes
define power_files
$(POWER_DIR)/$(1)/files.f: $(POWER_DIR)/layout.inputs FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(2) $(POWER_NETLIST) $(POWER_DIR)/cells.v $(POWER_SRAM_MODELS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call power_files,workload,tb/htd_tb.sv))
$(eval $(call power_files,idle,tests/bench/htd_idle_tb.sv))
$(eval $(call power_files,scan,tb/htd_scan_tb.sv))

# Run the workload of the locked testbench on the netlist
# The testbench takes the lane count from the design, so the run must report the level's own.
$(POWER_DIR)/workload/nets.saif: $(POWER_DIR)/workload/files.f $(POWER_DIR)/cells.v tb/htd_tb.sv
	@echo "power: workload on $(POWER_NETLIST)"
	$(POWER_PIN) $(call POWER_SIMULATE,$(<),htd_tb,htd_tb.dut,0,$@,+test=workload +seed=2 +period_ns=8.333) \
		> $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; rm -f $@; exit 1; }
	@grep '^FIGURE' $(@D)/sim.log | sed 's/^/power: workload /'
	@test "$$(grep -v -E '$(POWER_SIM_LINES)' $(@D)/sim.log | tail -n 1)" = "BENCH PASS" \
		|| { rm -f $@; echo "power: FAIL, the workload did not pass (see $(@D)/sim.log)"; exit 1; }
	@grep -q '^FIGURE lanes $(POWER_LANES)$$' $(@D)/sim.log \
		|| { rm -f $@; echo "power: FAIL, the workload did not run at $(POWER_LANES) lanes"; exit 1; }

# Run the idle testbench: one block, its factor update, then the window
$(POWER_DIR)/idle/nets.saif: $(POWER_DIR)/idle/files.f $(POWER_DIR)/cells.v tests/bench/htd_idle_tb.sv
	@echo "power: idle window of $(POWER_IDLE_NS) ns from $(POWER_IDLE_FROM_NS) ns"
	$(POWER_PIN) $(call POWER_SIMULATE,$(<),htd_idle_tb,htd_idle_tb.dut,$(POWER_IDLE_FROM_NS)000,$@, \
		+period_ns=8.333 +window_from_ns=$(POWER_IDLE_FROM_NS) +window_ns=$(POWER_IDLE_NS)) \
		> $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; rm -f $@; exit 1; }
	@grep -v -E '$(POWER_SIM_LINES)' $(@D)/sim.log | sed 's/^/power: idle: /' | tail -5
	@test "$$(grep -v -E '$(POWER_SIM_LINES)' $(@D)/sim.log | tail -n 1)" = "IDLE PASS" \
		|| { rm -f $@; echo "power: FAIL, the idle run did not pass (see $(@D)/sim.log)"; exit 1; }

# Shift random patterns through the chains, and record once every chain is full
$(POWER_DIR)/scan/chains.dat: $(POWER_DIR)/layout.inputs scripts/scan_chains.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(POWER_NETLIST) --settings flow/settings.tcl --list $(@D)/chains.rpt --lengths $@
$(POWER_DIR)/scan/nets.saif: $(POWER_DIR)/scan/files.f $(POWER_DIR)/scan/chains.dat $(POWER_DIR)/cells.v tb/htd_scan_tb.sv
	@from=$$(awk '$$2 > longest { longest = $$2 } END { print (longest + 2) * 40000 }' $(POWER_DIR)/scan/chains.dat); \
	echo "power: scan shift from $$from ps"; \
	$(POWER_PIN) $(call POWER_SIMULATE,$(<),htd_scan_tb,htd_scan_tb.dut,$$from,$@,+chains=$(POWER_DIR)/scan/chains.dat +seed=1) \
		> $(@D)/sim.log 2>&1 || { tail -20 $(@D)/sim.log; rm -f $@; exit 1; }
	@test "$$(grep -v -E '$(POWER_SIM_LINES)' $(@D)/sim.log | tail -n 1 | cut -c1-9)" = "SCAN PASS" \
		|| { rm -f $@; echo "power: FAIL, the scan shift did not pass (see $(@D)/sim.log)"; exit 1; }

# Move each net's activity onto the pins of the cells
POWER_SCOPE_workload := htd_tb/dut
POWER_SCOPE_idle := htd_idle_tb/dut
POWER_SCOPE_scan := htd_scan_tb/dut
$(POWER_DIR)/%/pins.saif: $(POWER_DIR)/%/nets.saif scripts/saif_pins.py
	python3 scripts/saif_pins.py $(POWER_NETLIST) $< --scope $(POWER_SCOPE_$*) --limit $(POWER_UNANNOTATED) \
		--output $@ --quiet-output $(@D)/quiet.saif

# Power of each activity at each corner, with the breakdown runs
# Scan shift is timed in its own mode and needs no breakdown runs.
POWER_SDC_workload := $(FUNC_SDC)
POWER_SDC_idle := $(FUNC_SDC)
POWER_SDC_scan := $(SHIFT_SDC)
POWER_RUNS := $(foreach activity,$(filter workload idle,$(POWER_ACTIVITIES)),$(POWER_CORNERS:%=$(activity)_%)) \
	$(if $(filter scan,$(POWER_ACTIVITIES)),scan_typ)
POWER_REPORTS := $(POWER_RUNS:%=$(POWER_DIR)/reports/%.design)

define power_run
$(POWER_DIR)/reports/$(1)_$(2).design: $(POWER_DIR)/$(1)/pins.saif flow/power.tcl $(POWER_DIR)/layout.inputs
	@mkdir -p $$(@D)
	@echo "power: $(1) at $(2)"
	POWER_CORNER=$(2) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(call power_spef,$(2)) POWER_SDC=$(POWER_SDC_$(1)) \
		POWER_ACTIVITY=$$< POWER_SCOPE=$(POWER_SCOPE_$(1)) \
		POWER_QUIET_ACTIVITY=$(if $(filter scan,$(1)),,$(POWER_DIR)/$(1)/quiet.saif) \
		POWER_OUT=$(POWER_DIR)/reports/$(1)_$(2) $$(POWER_PIN) sta -no_splash -threads 1 -exit flow/power.tcl \
		> $(POWER_DIR)/reports/$(1)_$(2).log 2>&1 || { tail -20 $(POWER_DIR)/reports/$(1)_$(2).log; rm -f $$@; exit 1; }
	@grep '^power:' $(POWER_DIR)/reports/$(1)_$(2).log
	@test -s $$@ || { echo "power: FAIL, no design report for $(1) at $(2)"; exit 1; }
endef
$(foreach run,$(POWER_RUNS),$(eval $(call power_run,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))))))

# Tables by unit and by kind
$(POWER_DIR)/power.rst: $(POWER_REPORTS) scripts/power_tables.py
	python3 scripts/power_tables.py $(POWER_NETLIST) --reports $(POWER_DIR)/reports --runs $(POWER_RUNS) \
		--limit $(POWER_UNANNOTATED) --output $@ --json $(POWER_DIR)/power.json
power: $(POWER_DIR)/power.rst

# Activity of the RTL on the workload, with the monitors bound into the design
ACTIVITY_DIR ?= $(patsubst %/flow,%/activity,$(FLOW))
$(ACTIVITY_DIR)/files.f: $(DESIGN_JSON) flow/power.mk
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL $(DESIGN_DEFINES:%=-D%) tb/htd_tb.sv $(RTL_FILES) tests/bench/htd_activity.sv \
		$(BENCH_MODELS) > $@
$(ACTIVITY_DIR)/sim.log: $(ACTIVITY_DIR)/files.f tb/htd_tb.sv tests/bench/htd_activity.sv $(RTL_FILES)
	@echo "activity: workload on the RTL with the monitors"
	$(POWER_PIN) $(call POWER_SIMULATE_RTL,$(<),htd_tb,+test=workload +seed=2 +period_ns=8.333) > $@.new 2>&1 \
		|| { tail -20 $@.new; exit 1; }
	@test "$$(grep -v -E '$(POWER_SIM_LINES)|^ACTIVITY' $@.new | tail -n 1)" = "BENCH PASS" \
		|| { echo "activity: FAIL, the workload did not pass (see $@.new)"; exit 1; }
	@mv $@.new $@
$(ACTIVITY_DIR)/activity.rst: $(ACTIVITY_DIR)/sim.log scripts/activity_report.py $(wildcard $(POWER_DIR)/power.json)
	python3 scripts/activity_report.py $< --lanes $(POWER_LANES) $(if $(wildcard $(POWER_DIR)/power.json),--power $(POWER_DIR)/power.json) --output $@
activity: $(ACTIVITY_DIR)/activity.rst
