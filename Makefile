# htd build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place image ci-flow equivalence early floorplan-check model-test signoff-function test versions FORCE

# The level to build: htd, released with four lanes, or htd8, the
# eight-lane derivative of the same RTL in an outline of its own
DESIGN ?= htd
ifeq ($(DESIGN),htd)
DESIGN_JSON := design.json
FLOW := build/flow
# The RTL's own LANES unless one is given here
LANES ?=
else ifeq ($(DESIGN),htd8)
DESIGN_JSON := designs/htd8.json
FLOW := build/htd8/flow
LANES := 8
else
$(error DESIGN is htd or htd8, not $(DESIGN))
endif
export DESIGN
# The derivative's own scripts read its netlist and build into its folder
ifneq ($(DESIGN),htd)
DESIGN_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))')
SCAN_NETLIST := $(FLOW)/final.v
SCAN_DIR := build/$(DESIGN)/scan
XCHECK_DIR := build/$(DESIGN)/xcheck
endif
# The final layout: full, the level's whole layout from the RTL, or metal, a
# change in metal alone on an earlier release's base layers (flow/metal.mk)
LAYOUT ?= full
ifeq ($(LAYOUT),metal)
LAYOUT_FLOW = $(BASE_FLOW)
else ifeq ($(LAYOUT),full)
LAYOUT_FLOW = $(FLOW)
else
$(error LAYOUT is metal or full, not $(LAYOUT))
endif
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_LIMITS := signoff/$(DESIGN).limits.toml
SIGNOFF_NAME := $(DESIGN)
# Thread counts are fixed, so that runs repeat on any machine. CPU sets are
# optional (WIDE_CPUS=0-7, say) and keep runs side by side from sharing cores.
WIDE_THREADS ?= 8
WIDE_CPUS ?=
NARROW_CPUS ?=
PIN_WIDE = $(if $(WIDE_CPUS),taskset -c $(WIDE_CPUS))
PIN_NARROW = $(if $(NARROW_CPUS),taskset -c $(NARROW_CPUS))
export FLOW_DIR := $(abspath $(FLOW))
export SIGNOFF_HOME ?= /opt/signoff
export LANES

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export RTL_FILES
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/scan_shift.sdc
LAYOUT_SETTINGS := flow/settings.tcl $(if $(filter-out htd,$(DESIGN)),flow/$(DESIGN).tcl)

include tools/tools.mk
include $(wildcard tb/*.mk) $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
include $(wildcard flow/*.mk)

all: place image

# Record the content of a stage's inputs; the stamp changes only when they do
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Synthesis
$(FLOW)/synth.inputs: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,LANES=$(LANES))
$(FLOW)/synth.v: $(FLOW)/synth.inputs
	@echo "synth: LANES=$(or $(LANES),as in the RTL), $(words $(RTL_FILES)) RTL files"
	rm -rf $(FLOW)/synth_stages
	SDC=$(FUNC_SDC) THREADS=$(WIDE_THREADS) $(SYNTHESIZE) > $(FLOW)/synth.log 2>&1 || { tail -20 $(FLOW)/synth.log; exit 1; }
	$(LOG_CHECK) synthesis $(FLOW)/synth.log
	python3 scripts/cell_counts.py $@ --liberty $(STDCELL_SLOW_LIB) --output $(FLOW)/synth_units.rpt
synth: $(FLOW)/synth.v

# Layout stages, each from the checkpoint before it. A stamp is taken once
# the stage before has been brought up to date, so that it sees the new file.
$(FLOW)/floorplan.inputs: $(FLOW)/synth.v FORCE
	$(call stamp,$(FLOW)/synth.v $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/pins-$(DESIGN).tcl flow/parasitics.tcl flow/floorplan.tcl \
		flow/check_macros.tcl)
$(FLOW)/scan.inputs: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(FLOW)/floorplan.odb $(LAYOUT_SETTINGS) flow/scan.tcl)
$(FLOW)/pdn.inputs: $(FLOW)/scan.odb FORCE
	$(call stamp,$(FLOW)/scan.odb $(LAYOUT_SETTINGS) flow/pdn.tcl flow/check_supply.tcl)
$(FLOW)/place.inputs: $(FLOW)/pdn.odb FORCE
	$(call stamp,$(FLOW)/pdn.odb $(FUNC_SDC) $(LAYOUT_SETTINGS) flow/parasitics.tcl flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/fanout.tcl \
		flow/check_macros.tcl flow/check_supply.tcl)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
$(FLOW)/scan.odb: $(FLOW)/scan.inputs
$(FLOW)/pdn.odb: $(FLOW)/pdn.inputs
$(FLOW)/placed.odb: $(FLOW)/place.inputs
$(FLOW)/floorplan.odb $(FLOW)/scan.odb $(FLOW)/pdn.odb $(FLOW)/placed.odb:
	@echo "layout: $(basename $(@F)) stage"
	$(RUN_LAYOUT) flow/$(patsubst placed,place,$(basename $(@F))).tcl > $(basename $@).log 2>&1 \
		|| { tail -20 $(basename $@).log; exit 1; }
	$(LOG_CHECK) layout $(basename $@).log

floorplan: $(FLOW)/floorplan.odb
scan: $(FLOW)/scan.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/placed.odb

# Picture of the placed layout, drawn by OpenROAD from the DEF
$(FLOW)/placed.png: $(FLOW)/placed.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/placed.def IMAGE_PNG=$@ \
		$(PIN_NARROW) openroad -exit -no_init flow/image.tcl > $(FLOW)/image.log 2>&1
image: $(FLOW)/placed.png

ci-flow: place

# Equivalence of the placed netlist with the RTL
$(FLOW)/equivalence.inputs: $(FLOW)/placed.odb FORCE
	$(call stamp,$(FLOW)/placed.odb $(RTL_FILES) $(EQUIVALENCE_FILES),LANES=$(LANES))
$(FLOW)/equivalence.pass: $(FLOW)/equivalence.inputs
	$(run_equivalence)
equivalence: $(FLOW)/equivalence.pass

# Constraints of every mode on the placed layout
$(FLOW)/early.inputs: $(FLOW)/placed.odb FORCE
	$(call stamp,$(FLOW)/placed.def $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) $(DESIGN_JSON))
$(FLOW)/early.pass: $(FLOW)/early.inputs
	$(PIN_NARROW) signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def 2>&1 | tee $(FLOW)/early.log
	touch $@
early: $(FLOW)/early.pass

# Floorplan and scan targets on the placed layout
$(FLOW)/floorplan-check.inputs: $(FLOW)/placed.odb FORCE
	$(call stamp,$(FLOW)/placed.def scripts/check_floorplan.py scripts/cell_counts.py $(LAYOUT_SETTINGS) $(SIGNOFF_LIMITS))
$(FLOW)/floorplan-check.pass: $(FLOW)/floorplan-check.inputs
	python3 scripts/check_floorplan.py $(FLOW)/placed.def $(LAYOUT_SETTINGS:%=--settings %) \
		--limits $(SIGNOFF_LIMITS) --report $(FLOW)/floorplan_check.rpt
	touch $@
floorplan-check: $(FLOW)/floorplan-check.pass

# Model tests
model-test:
	python3 -m pytest -q model

# Function checks of the sign-off that need only the sources; the testbench
# passes, so its mutants run too
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
signoff-function:
	$(PIN_WIDE) signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) -j $(WIDE_THREADS)

# Continuous integration: every step runs, and the count of passes and failures closes the log
TEST_STEPS := model-test signoff-function ci-flow equivalence early floorplan-check
# htd8's flow through placement, with its early sign-off and floorplan check
TEST_STEPS_HTD8 := ci-flow early floorplan-check
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		echo "test: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "test: $$step FAILED"; fi; \
	done; \
	for step in $(TEST_STEPS_HTD8); do \
		echo "test: htd8 $$step"; \
		if $(MAKE) --no-print-directory DESIGN=htd8 $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "test: htd8 $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS)

# Write the pin places that the floorplan keeps, from release 1.3's final
# layout as make base rebuilds it
.PHONY: pin-places
pin-places: base
	python3 scripts/pin_places.py $(BASE_FLOW)/final.def --release 1.3 --output flow/pins-$(DESIGN).tcl
