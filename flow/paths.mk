# Worst paths of each group, in both modes at both corners

.PHONY: paths

PATHS_DIR := $(FLOW)/paths
PATHS_THREADS ?= 4
paths: $(FLOW)/final.odb flow/paths.tcl scripts/path_table.py
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	for mode in func scan_shift; do \
		for corner in slow fast; do \
			PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DIR=$(PATHS_DIR) \
				$(PIN_NARROW) sta -no_splash -threads $(PATHS_THREADS) -exit flow/paths.tcl \
				> $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 || { tail -20 $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	python3 scripts/path_table.py $(PATHS_DIR) | tee $(PATHS_DIR)/table.txt

# Worst path between each pair of units on the placed layout, at the slow corner
.PHONY: unit-paths
unit-paths: $(FLOW)/placed.odb flow/unit_paths.tcl
	$(RUN_LAYOUT) flow/unit_paths.tcl > $(FLOW)/unit_paths.log 2>&1 || { tail -20 $(FLOW)/unit_paths.log; exit 1; }
	cat $(FLOW)/unit_paths.rpt

# Power of the tree of clk at the typical corner, on the clock tree stage's
# placement estimates or on the final layout's extracted wires
.PHONY: clock-power
CLOCK_POWER_STAGE ?= final
clock-power: $(FLOW)/$(CLOCK_POWER_STAGE).odb flow/clock_power.tcl
	POWER_DEF=$(FLOW)/$(CLOCK_POWER_STAGE).def POWER_SPEF=$(if $(filter cts,$(CLOCK_POWER_STAGE)),,$(FLOW)/$(CLOCK_POWER_STAGE).spef) \
		POWER_REPORT=$(FLOW)/clock_power_$(CLOCK_POWER_STAGE).rpt \
		$(PIN_NARROW) openroad -no_init -exit flow/clock_power.tcl > $(FLOW)/clock_power_$(CLOCK_POWER_STAGE).log 2>&1 \
		|| { tail -20 $(FLOW)/clock_power_$(CLOCK_POWER_STAGE).log; exit 1; }
	grep -E '^(Clock|Total) ' $(FLOW)/clock_power_$(CLOCK_POWER_STAGE).log
	grep -E '^(tree|trunk|gated) all' $(FLOW)/clock_power_$(CLOCK_POWER_STAGE).rpt

# Delay cells of a layout by the endpoints that they serve, on the final
# layout or on another DEF (DELAY_DEF=...)
.PHONY: delay-cells
DELAY_DEF ?= $(FLOW)/final.def
DELAY_LIST ?= $(FLOW)/delay_cells.tsv
delay-cells: $(DELAY_DEF) flow/delay_cells.tcl scripts/delay_cells.py
	DELAY_DEF=$(DELAY_DEF) DELAY_LIST=$(DELAY_LIST) $(PIN_NARROW) openroad -no_init -exit flow/delay_cells.tcl \
		> $(DELAY_LIST:.tsv=.log) 2>&1 || { tail -20 $(DELAY_LIST:.tsv=.log); exit 1; }
	grep '^delay cells:' $(DELAY_LIST:.tsv=.log)
	python3 scripts/delay_cells.py $(DELAY_LIST) | tee $(DELAY_LIST:.tsv=.rpt)

# Shortest core period and worst setup paths of a sign-off run, from its
# func-mode setup report at the slow corner (SPEED_REPORTS=<its out folder>)
.PHONY: speed speed-paths
SPEED_REPORTS ?= build/signoff/$(DESIGN)
SPEED_DIR := build/speed/$(DESIGN)
speed: scripts/speed_report.py
	mkdir -p $(SPEED_DIR)
	python3 scripts/speed_report.py $(SPEED_REPORTS) --title "$(DESIGN): core clock reach" | tee $(SPEED_DIR)/speed.rst

# The sign-off prints five paths a group and no input pins, so this times the
# sign-off's own database and extraction again for more paths and their nets
SPEED_COUNT ?= 20
SPEED_PATHS_DIR := $(SPEED_DIR)/timing/func/slow_1p08V_125C
speed-paths: flow/speed_paths.tcl scripts/speed_report.py
	mkdir -p $(SPEED_PATHS_DIR)
	SPEED_SIGNOFF=$(SPEED_REPORTS) SPEED_DIR=$(SPEED_PATHS_DIR) SPEED_COUNT=$(SPEED_COUNT) \
		$(PIN_NARROW) openroad -no_init -threads 1 -exit flow/speed_paths.tcl > $(SPEED_DIR)/paths.log 2>&1 \
		|| { tail -20 $(SPEED_DIR)/paths.log; exit 1; }
	python3 scripts/speed_report.py $(SPEED_DIR) --title "$(DESIGN): core clock reach, $(SPEED_COUNT) paths a group" \
		| tee $(SPEED_DIR)/speed_paths.rst
