# Clock tree, routing and finish

.PHONY: cts route eco finish gds signoff signoff-layout drc-extra sram-drc density

# Each stage starts from the checkpoint before it
$(FLOW)/cts.inputs: $(FLOW)/placed.odb FORCE
	$(call stamp,$(FLOW)/placed.odb $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SETTINGS) flow/parasitics.tcl flow/scenes.tcl scripts/scale_spef.py flow/cts.tcl \
		flow/check_macros.tcl flow/check_supply.tcl)
$(FLOW)/route.inputs: $(FLOW)/cts.odb FORCE
	$(call stamp,$(FLOW)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SETTINGS) flow/parasitics.tcl flow/scenes.tcl scripts/scale_spef.py flow/route.tcl \
		flow/check_supply.tcl)
$(FLOW)/eco.inputs: $(FLOW)/routed.odb FORCE
	$(call stamp,$(FLOW)/routed.odb $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SETTINGS) flow/parasitics.tcl flow/scenes.tcl scripts/scale_spef.py flow/eco.tcl \
		flow/eco_nets.tcl tools/net_layers.tcl)
$(FLOW)/finish.inputs: $(FLOW)/eco.odb FORCE
	$(call stamp,$(FLOW)/eco.odb $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SETTINGS) flow/parasitics.tcl flow/scenes.tcl scripts/scale_spef.py flow/finish.tcl \
		flow/check_macros.tcl flow/check_supply.tcl)

$(FLOW)/cts.odb: $(FLOW)/cts.inputs
$(FLOW)/routed.odb: $(FLOW)/route.inputs
$(FLOW)/eco.odb: $(FLOW)/eco.inputs
FULL_STAGES := $(FLOW)/cts.odb $(FLOW)/routed.odb $(FLOW)/eco.odb
ifeq ($(LAYOUT),full)
$(FLOW)/final.odb: $(FLOW)/finish.inputs
FULL_STAGES += $(FLOW)/final.odb
endif
$(FULL_STAGES):
	@echo "layout: $(basename $(@F)) stage"
	$(RUN_LAYOUT) flow/$(patsubst routed,route,$(patsubst final,finish,$(basename $(@F)))).tcl \
		> $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	$(LOG_CHECK) layout $(basename $@).log

# Picture of each stage, drawn by OpenROAD from its DEF
$(FLOW)/cts.png $(FLOW)/routed.png $(FLOW)/final.png: $(FLOW)/%.png: $(FLOW)/%.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/$*.def IMAGE_PNG=$@ \
		$(PIN_NARROW) openroad -exit -no_init flow/image.tcl > $(FLOW)/$*_image.log 2>&1

cts: $(FLOW)/cts.odb $(FLOW)/cts.png
route: $(FLOW)/routed.odb $(FLOW)/routed.png
eco: $(FLOW)/eco.odb
finish: $(FLOW)/final.odb $(FLOW)/final.png

# GDS: the routed DEF streamed by KLayout, with the kit's layouts of the
# cells and of the SRAM in place of their abstracts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
STREAM_VIEWS := --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(KIT)/sg13g2_sram/lef/$(SRAM_NAME).lef \
	--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(KIT)/sg13g2_sram/gds/$(SRAM_NAME).gds
$(FLOW)/final.gds: $(FLOW)/final.odb flow/stream_gds.py
	@echo "layout: GDS"
	$(PIN_NARROW) $(PYTHON_EXE) flow/stream_gds.py --def $(FLOW)/final.def $(STREAM_VIEWS) \
		--output $@ > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }
	tail -1 $(FLOW)/gds.log
gds: $(FLOW)/final.gds

# Sign-off of the whole block, and of timing and limits alone between layouts.
# SIGNOFF_FLAGS=--release holds a release to the sign-off's release bars in
# the same run.
# The project's own sign-off scripts run after the command, on its report,
# and every one of them runs even when an earlier one fails
# htd8's sign-off bench already runs at eight lanes, and CI checks only
# htd's floorplan, so make signoff checks htd8's on a full layout. A metal
# change keeps the base layout's floorplan, which base-check shows to be the
# base release's, and metal-diff lists the change against it. A full layout
# has no cell that drives nothing, spares aside.
SIGNOFF_SCRIPTS := scan-sim targets xcheck rsqrt-test spares-check $(if $(filter htd,$(DESIGN)),bench-lanes8) \
	$(if $(filter metal,$(LAYOUT)),base-check metal-diff,unused-check $(if $(filter htd8,$(DESIGN)),floorplan-check))
# The sign-off's equivalence and size checks read the netlist of the RTL as
# it stands, which a metal change's layout does not build
# A metal change is signed off with the copy of the configuration that
# holds its base layers and upper metals (flow/metal.mk).
SIGNOFF_RUN_CONFIG = $(if $(filter metal,$(LAYOUT)),$(METAL_FROZEN_CONFIG),$(SIGNOFF_CONFIG))
signoff: $(FLOW)/final.gds $(FLOW)/synth.v $(if $(filter metal,$(LAYOUT)),metal-frozen-config)
	@status=0; \
	$(PIN_WIDE) signoff run $(SIGNOFF_RUN_CONFIG) $(SIGNOFF_FLAGS) -j $(WIDE_THREADS) || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
		echo "signoff: $$script"; \
		$(MAKE) --no-print-directory $$script || { echo "signoff: $$script FAILED"; status=1; }; \
	done; \
	exit $$status
SIGNOFF_LAYOUT ?= slack,electrical,clocks
signoff-layout: $(FLOW)/final.gds
	$(PIN_WIDE) signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT) --out build/signoff/$(DESIGN)_be -j $(WIDE_THREADS)

# The kit's extra DRC rules, which the sign-off leaves out above 10,000 cells
# and which run on one core: once on a final layout, with a copy of the
# configuration that turns them on. They took 88 minutes at htd and 222 at
# htd8, and ran into the check's time-out of 180 minutes on a loaded machine,
# so the copy multiplies the sign-off's time-outs.
DRC_PATIENCE ?= 4
drc-extra: $(FLOW)/final.gds
	mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1i patience = $(DRC_PATIENCE)' $(SIGNOFF_CONFIG) > build/drc_extra/$(DESIGN).toml
	grep -q '^extra_rules = true$$' build/drc_extra/$(DESIGN).toml
	$(PIN_NARROW) signoff run build/drc_extra/$(DESIGN).toml --only drc --out build/signoff/$(DESIGN)_drc_extra

# The kit's main and maximal decks on each SRAM and its surroundings, which
# the sign-off takes as black boxes: once on a final layout, a window a job
SRAM_DRC_JOBS ?= 6
SRAM_DRC_CPUS ?=
sram-drc: $(FLOW)/final.gds scripts/sram_drc.py
	mkdir -p build/sram_drc
	$(if $(SRAM_DRC_CPUS),taskset -c $(SRAM_DRC_CPUS)) $(PYTHON_EXE) scripts/sram_drc.py $(FLOW)/final.gds \
		--cell $(SRAM_NAME) --count 8 --out build/sram_drc/$(DESIGN) --jobs $(SRAM_DRC_JOBS) \
		--report build/sram_drc/$(DESIGN).rpt

# The kit's density rules, which the sign-off configuration leaves off: once
# on a final layout, with a copy of the configuration that turns them on. The
# block is handed over without fill, so the minimum densities fail there and
# the table gives what the chip's fill must add. The sign-off's own verdict is
# not taken, and the table fails instead on any other marker, on a layer over
# its maximum, or on a figure that it cannot read.
DENSITY_THREADS ?= 2
density: $(FLOW)/final.gds scripts/density_report.py
	mkdir -p build/density
	sed -e '/^\[decks\]$$/a density = true' $(SIGNOFF_CONFIG) > build/density/$(DESIGN).toml
	grep -q '^density = true$$' build/density/$(DESIGN).toml
	$(PIN_NARROW) signoff run build/density/$(DESIGN).toml --only drc --out build/signoff/$(DESIGN)_density \
		-j $(DENSITY_THREADS) || true
	python3 scripts/density_report.py build/signoff/$(DESIGN)_density --title "$(DESIGN): layer density" \
		| tee build/density/$(DESIGN).rst
