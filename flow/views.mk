# Hand-off views

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-model views-check views-table

# Each level's views lie beside its flow folder, and their files and cell
# are named after the level, so that a chip can read the views of both
# levels together. The layout keeps the RTL's top module, and the views'
# own steps rename it.
VIEWS := $(patsubst %/flow,%/views,$(FLOW))
VIEW_WORK := $(VIEWS)/work
VIEW_LEVEL := $(DESIGN)
VIEW_CELL := $(VIEW_LEVEL)
VIEW_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RENAME_VIEW := python3 scripts/rename_view.py --top $(VIEW_TOP) --cell $(VIEW_CELL)
export VIEW_LEVEL VIEW_CELL
VIEW_STEM := $(VIEWS)/$(VIEW_LEVEL)
VIEW_CORNERS := slow fast typ
VIEW_MODES := func scan_shift
VIEW_SDC_func := $(FUNC_SDC)
VIEW_SDC_scan_shift := $(SHIFT_SDC)
VIEW_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef)
view_sdc = $(VIEW_STEM)_$(1)_$(2).sdc
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_sdc,$(mode),$(corner))))
TIME_PORTS = $(PIN_NARROW) sta -no_splash -threads $(VIEW_THREADS) -exit flow/views_ports.tcl
VIEW_PORT_SCRIPTS := flow/views_corner.tcl flow/views_ports.tcl

# Follow a built file's inputs by content, as the layout stages do. The stamp
# lies in the work folder and changes only when an input's content does.
define follow
$(VIEW_WORK)/$(notdir $(1)).inputs: $(2) FORCE
	$$(call stamp,$(2),$(3))
$(1): $(VIEW_WORK)/$(notdir $(1)).inputs
endef

# The finish stage writes its netlist, DEF and parasitics with the database
$(FLOW)/final.v $(FLOW)/final.def $(FLOW)/final.spef: $(FLOW)/final.odb ;

# Copy the merged GDS and the final netlist under the level's cell
$(eval $(call follow,$(VIEW_STEM).gds,$(FLOW)/final.gds scripts/rename_view.py,$(VIEW_TOP) $(VIEW_CELL)))
$(VIEW_STEM).gds:
	$(PIN_NARROW) $(RENAME_VIEW) gds $(FLOW)/final.gds $@
$(eval $(call follow,$(VIEW_STEM).v,$(FLOW)/final.v scripts/rename_view.py,$(VIEW_TOP) $(VIEW_CELL)))
$(VIEW_STEM).v:
	$(RENAME_VIEW) verilog $(FLOW)/final.v $@

# Scale the routed design's extraction to each corner. The sign-off's corners
# take the same rules with 12% more capacitance at slow and 12% less at fast.
CAPACITANCE_SCALE_slow := 1.12
CAPACITANCE_SCALE_fast := 0.88
CAPACITANCE_SCALE_typ := 1
$(foreach corner,$(VIEW_CORNERS),$(eval $(call follow,$(VIEW_STEM)_$(corner).spef,$(FLOW)/final.spef scripts/scale_spef.py \
	scripts/rename_view.py,$(CAPACITANCE_SCALE_$(corner)) $(VIEW_TOP) $(VIEW_CELL))))
$(VIEW_SPEFS): $(VIEW_STEM)_%.spef:
	python3 scripts/scale_spef.py $(FLOW)/final.spef $(VIEW_WORK)/scaled_$*.spef --capacitance $(CAPACITANCE_SCALE_$*)
	$(RENAME_VIEW) spef $(VIEW_WORK)/scaled_$*.spef $@
	rm $(VIEW_WORK)/scaled_$*.spef

# Write the abstract
$(eval $(call follow,$(VIEW_STEM).lef,$(FLOW)/final.odb flow/views_lef.tcl scripts/rename_view.py,$(VIEW_TOP) $(VIEW_CELL)))
$(VIEW_STEM).lef:
	@echo "views: abstract"
	VIEW_LEF=$(VIEW_WORK)/layout.lef $(WRITE_VIEW) flow/views_lef.tcl > $(VIEW_WORK)/lef.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/lef.log; exit 1; }
	$(LOG_CHECK) layout $(VIEW_WORK)/lef.log
	$(RENAME_VIEW) lef $(VIEW_WORK)/layout.lef $@

# Write each corner's timing view in a session of its own, from the
# functional constraints without port drivers
$(eval $(call follow,$(VIEW_WORK)/model.sdc,$(FUNC_SDC) scripts/handoff_sdc.py))
$(VIEW_WORK)/model.sdc:
	python3 scripts/handoff_sdc.py model $(FUNC_SDC) $@
$(foreach corner,$(VIEW_CORNERS),$(eval $(call follow,$(VIEW_STEM)_$(corner).lib,$(FLOW)/final.odb \
	$(VIEW_STEM)_$(corner).spef $(VIEW_WORK)/model.sdc flow/views_corner.tcl flow/views_timing.tcl,$(VIEW_CELL))))
$(VIEW_LIBS): $(VIEW_STEM)_%.lib:
	@echo "views: $* timing view"
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_REPORT=$(VIEW_WORK)/timing_$*.rpt \
		$(WRITE_VIEW) flow/views_timing.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/timing_$*.log; exit 1; }
	$(LOG_CHECK) layout $(VIEW_WORK)/timing_$*.log
	head -2 $(VIEW_WORK)/timing_$*.rpt

# Time the netlist in each mode with the committed constraints, whose port
# delays count from the mean clock arrival at the registers, and note that
# arrival. Write the mode's constraints for the corner with those arrivals as
# numbers, and time the netlist with them in a session of their own.
define mode_corner
$(eval $(call follow,$(VIEW_WORK)/$(1)_$(2).arrivals,$(VIEW_STEM).v $(VIEW_STEM)_$(2).spef \
	$(VIEW_SDC_$(1)) $(VIEW_PORT_SCRIPTS)))
$(VIEW_WORK)/$(1)_$(2).arrivals:
	@echo "views: $(1) $(2) port timing, committed constraints"
	VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_SDC_$(1)) VIEW_ARRIVALS=$$@.new \
		VIEW_PORTS=$(VIEW_WORK)/$(1)_$(2)_helper.slacks $$(TIME_PORTS) > $(VIEW_WORK)/ports_helper_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/ports_helper_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
$(VIEW_WORK)/$(1)_$(2)_helper.slacks: $(VIEW_WORK)/$(1)_$(2).arrivals

$(eval $(call follow,$(call view_sdc,$(1),$(2)),$(VIEW_WORK)/$(1)_$(2).arrivals $(VIEW_SDC_$(1)) scripts/handoff_sdc.py,$(VIEW_CELL)))
$(call view_sdc,$(1),$(2)):
	python3 scripts/handoff_sdc.py literal $(VIEW_SDC_$(1)) $$@ --arrivals $(VIEW_WORK)/$(1)_$(2).arrivals --corner $(2) \
		--design $(VIEW_CELL)

$(eval $(call follow,$(VIEW_WORK)/$(1)_$(2)_literal.slacks,$(call view_sdc,$(1),$(2)) $(VIEW_STEM).v \
	$(VIEW_STEM)_$(2).spef $(VIEW_PORT_SCRIPTS)))
$(VIEW_WORK)/$(1)_$(2)_literal.slacks:
	@echo "views: $(1) $(2) port timing, hand-off constraints"
	VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS) VIEW_SDC=$(call view_sdc,$(1),$(2)) VIEW_PORTS=$$@ $$(TIME_PORTS) \
		> $(VIEW_WORK)/ports_literal_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_WORK)/ports_literal_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_corner,$(mode),$(corner)))))

# Time each timing view as a cell under the functional hand-off constraints,
# inside a wrapper
define view_ports
$(eval $(call follow,$(VIEW_WORK)/func_$(1)_wrapper.sdc,$(call view_sdc,func,$(1)) scripts/handoff_sdc.py))
$(VIEW_WORK)/func_$(1)_wrapper.sdc:
	python3 scripts/handoff_sdc.py wrapper $(call view_sdc,func,$(1)) $$@
$(eval $(call follow,$(VIEW_WORK)/$(1)_wrapper.v,$(VIEW_WORK)/$(1)_lib.json scripts/check_views.py))
$(VIEW_WORK)/$(1)_wrapper.v:
	python3 scripts/check_views.py wrapper $(VIEW_WORK)/$(1)_lib.json $$@ --cell $(VIEW_CELL)
$(eval $(call follow,$(VIEW_WORK)/func_$(1)_model.slacks,$(VIEW_WORK)/func_$(1)_wrapper.sdc $(VIEW_STEM)_$(1).lib \
	$(VIEW_WORK)/$(1)_wrapper.v $(VIEW_PORT_SCRIPTS)))
$(VIEW_WORK)/func_$(1)_model.slacks:
	@echo "views: $(1) port timing of the timing view"
	VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_WORK)/func_$(1)_wrapper.sdc VIEW_MODEL=$(VIEW_STEM)_$(1).lib \
		VIEW_NETLIST=$(VIEW_WORK)/$(1)_wrapper.v VIEW_PORTS=$$@ $$(TIME_PORTS) \
		> $(VIEW_WORK)/ports_model_$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/ports_model_$(1).log; exit 1; }

# Time it again without the derates, as a chip run that leaves the block's
# arcs without derates would
$(eval $(call follow,$(VIEW_WORK)/func_$(1)_no_derate.sdc,$(VIEW_WORK)/func_$(1)_wrapper.sdc scripts/handoff_sdc.py))
$(VIEW_WORK)/func_$(1)_no_derate.sdc:
	python3 scripts/handoff_sdc.py no_derate $(VIEW_WORK)/func_$(1)_wrapper.sdc $$@
$(eval $(call follow,$(VIEW_WORK)/func_$(1)_no_derate.slacks,$(VIEW_WORK)/func_$(1)_no_derate.sdc $(VIEW_STEM)_$(1).lib \
	$(VIEW_WORK)/$(1)_wrapper.v $(VIEW_PORT_SCRIPTS)))
$(VIEW_WORK)/func_$(1)_no_derate.slacks:
	@echo "views: $(1) port timing of the timing view without derates"
	VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_WORK)/func_$(1)_no_derate.sdc VIEW_MODEL=$(VIEW_STEM)_$(1).lib \
		VIEW_NETLIST=$(VIEW_WORK)/$(1)_wrapper.v VIEW_PORTS=$$@ $$(TIME_PORTS) \
		> $(VIEW_WORK)/ports_no_derate_$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/ports_no_derate_$(1).log; exit 1; }

# Read the timing view in OpenSTA and Yosys for its pins
$(eval $(call follow,$(VIEW_WORK)/$(1)_lib.pins,$(VIEW_STEM)_$(1).lib scripts/liberty_pins.tcl))
$(VIEW_WORK)/$(1)_lib.pins:
	VIEW_LIB=$(VIEW_STEM)_$(1).lib VIEW_PINS=$$@ $$(PIN_NARROW) sta -no_splash -exit scripts/liberty_pins.tcl \
		> $(VIEW_WORK)/lib_pins_$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/lib_pins_$(1).log; exit 1; }
$(eval $(call follow,$(VIEW_WORK)/$(1)_lib.json,$(VIEW_STEM)_$(1).lib))
$(VIEW_WORK)/$(1)_lib.json:
	$$(PIN_NARROW) yosys -q -p "read_liberty -lib $(VIEW_STEM)_$(1).lib; write_json $$@" \
		> $(VIEW_WORK)/lib_json_$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/lib_json_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_ports,$(corner))))

# Copy the model with its notes, and the generator of the testbench's cases
MODEL_HANDOFF := model/README.rst model/htd_model.py model/htd_arith.py model/htd_schedule.py model/gen_cases.py
$(eval $(call follow,$(VIEWS)/model/README.rst,$(MODEL_HANDOFF)))
$(VIEWS)/model/README.rst:
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(filter-out model/README.rst,$(MODEL_HANDOFF)) $(@D)
	cp model/README.rst $@

# Check the abstract against the layout and the GDS
$(eval $(call follow,$(VIEW_WORK)/abstract.pass,$(VIEW_STEM).lef $(VIEW_STEM).gds $(VIEW_STEM).v $(FLOW)/final.def \
	scripts/check_views.py $(LAYOUT_SETTINGS),$(VIEW_CELL)))
$(VIEW_WORK)/abstract.pass:
	python3 scripts/check_views.py abstract $(VIEW_STEM).lef $(FLOW)/final.def --cell $(VIEW_CELL) \
		--gds $(VIEW_STEM).gds --netlist $(VIEW_STEM).v --tech-lef $(VIEW_TECH_LEF) $(LAYOUT_SETTINGS:%=--settings %) \
		| tee $(VIEW_WORK)/abstract_check.rpt
	touch $@

# Check each timing view's pins against the abstract, and its clock-to-output
# against the other corners
$(eval $(call follow,$(VIEW_WORK)/liberty.pass,$(VIEW_STEM).lef $(VIEW_LIBS) $(VIEW_CORNERS:%=$(VIEW_WORK)/%_lib.pins) \
	$(VIEW_CORNERS:%=$(VIEW_WORK)/%_lib.json) scripts/check_views.py,$(VIEW_CELL)))
$(VIEW_WORK)/liberty.pass:
	python3 scripts/check_views.py liberty $(VIEW_STEM).lef --cell $(VIEW_CELL) \
		$(foreach corner,$(VIEW_CORNERS),--view $(corner):$(VIEW_STEM)_$(corner).lib:$(VIEW_WORK)/$(corner)_lib.pins:$(VIEW_WORK)/$(corner)_lib.json) \
		| tee $(VIEW_WORK)/liberty_check.rpt
	touch $@

# Check that each mode's hand-off constraints read without a warning and time
# every port as the committed ones do, to the 1 ps that delays are written to
CONSTRAINT_SLACKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEW_WORK)/$(mode)_$(corner)_helper.slacks $(VIEW_WORK)/$(mode)_$(corner)_literal.slacks))
$(eval $(call follow,$(VIEW_WORK)/constraints.pass,$(CONSTRAINT_SLACKS) scripts/check_views.py))
$(VIEW_WORK)/constraints.pass:
	python3 scripts/check_views.py logs \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/ports_literal_$(mode)_$(corner).log)) \
		| tee $(VIEW_WORK)/constraints_check.rpt
	python3 scripts/check_views.py ports --names helper,literal --tolerance 0.002 \
		$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		--corner $(mode)_$(corner):$(VIEW_WORK)/$(mode)_$(corner)_helper.slacks:$(VIEW_WORK)/$(mode)_$(corner)_literal.slacks)) \
		| tee -a $(VIEW_WORK)/constraints_check.rpt
	touch $@

# Compare each timing view's port slack with the netlist's, both under the
# hand-off constraints and their 5% derates. The view's setup and hold arcs
# carry the block's derates, while its clock-to-output arcs and insertion
# delays carry none and take the constraints' derates as a cell would. No
# compared port moved by more than 0.044 ns in run 18 (smp_valid hold at slow).
# Clock ports have no path of their own, and the resets are bounded with
# -ignore_clock_latency, which an arc from the clock pin can't express, so
# neither is compared.
MODEL_SLACK_TOLERANCE := 0.05
MODEL_UNCOMPARED := clk ring_clk rst_n ring_rst_n
$(eval $(call follow,$(VIEW_WORK)/model.pass,$(VIEW_CORNERS:%=$(VIEW_WORK)/func_%_literal.slacks) \
	$(VIEW_CORNERS:%=$(VIEW_WORK)/func_%_model.slacks) scripts/check_views.py,$(MODEL_SLACK_TOLERANCE) $(MODEL_UNCOMPARED)))
$(VIEW_WORK)/model.pass:
	python3 scripts/check_views.py ports --names netlist,view --tolerance $(MODEL_SLACK_TOLERANCE) \
		--skip $(MODEL_UNCOMPARED) \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(VIEW_WORK)/func_$(corner)_literal.slacks:$(VIEW_WORK)/func_$(corner)_model.slacks) \
		| tee $(VIEW_WORK)/model_check.rpt
	python3 scripts/check_views.py logs $(VIEW_CORNERS:%=$(VIEW_WORK)/ports_model_%.log) \
		| tee -a $(VIEW_WORK)/model_check.rpt
	touch $@

# Compare each timing view, timed without the derates, with the netlist under
# them. A chip run that leaves the block's arcs without derates gains this
# slack at the ports, mostly at the outputs, so the integration notes give
# these margins to take off, and every port is held to them.
OCV_MARGIN_slow := 0.35
OCV_MARGIN_typ := 0.22
OCV_MARGIN_fast := 0.14
OCV_MARGINS := $(foreach corner,$(VIEW_CORNERS),$(corner):$(OCV_MARGIN_$(corner)))
$(eval $(call follow,$(VIEW_WORK)/ocv.pass,$(VIEW_CORNERS:%=$(VIEW_WORK)/func_%_literal.slacks) \
	$(VIEW_CORNERS:%=$(VIEW_WORK)/func_%_no_derate.slacks) scripts/check_views.py,$(OCV_MARGINS) $(MODEL_UNCOMPARED)))
$(VIEW_WORK)/ocv.pass:
	python3 scripts/check_views.py ports --names netlist,no_derate --skip $(MODEL_UNCOMPARED) \
		$(foreach corner,$(VIEW_CORNERS),\
		--corner $(corner):$(VIEW_WORK)/func_$(corner)_literal.slacks:$(VIEW_WORK)/func_$(corner)_no_derate.slacks:$(OCV_MARGIN_$(corner))) \
		| tee $(VIEW_WORK)/ocv_check.rpt
	python3 scripts/check_views.py logs $(VIEW_CORNERS:%=$(VIEW_WORK)/ports_no_derate_%.log) \
		| tee -a $(VIEW_WORK)/ocv_check.rpt
	touch $@

# Check that the parasitics and the constraints name the level's cell
$(eval $(call follow,$(VIEW_WORK)/names.pass,$(VIEW_SPEFS) $(VIEW_SDCS) scripts/check_views.py,$(VIEW_CELL)))
$(VIEW_WORK)/names.pass:
	python3 scripts/check_views.py names --cell $(VIEW_CELL) $(VIEW_SPEFS) $(VIEW_SDCS) | tee $(VIEW_WORK)/names_check.rpt
	touch $@

# Run the hand-off copy of the model alone, outside the checkout, and check
# that it writes the testbench's cases exactly as they are committed
MODEL_CASES := $(filter-out tests/cases/rsqrt.hex,$(wildcard tests/cases/*.hex))
$(eval $(call follow,$(VIEW_WORK)/handoff_model.pass,$(VIEWS)/model/README.rst $(MODEL_CASES) scripts/check_views.py))
$(VIEW_WORK)/handoff_model.pass:
	rm -rf $(VIEW_WORK)/model_cases
	cd $(VIEWS)/model && env -u PYTHONPATH $(PIN_NARROW) python3 gen_cases.py $(abspath $(VIEW_WORK))/model_cases \
		> $(abspath $(VIEW_WORK))/model_cases.log 2>&1 || { tail -20 $(abspath $(VIEW_WORK))/model_cases.log; exit 1; }
	python3 scripts/check_views.py cases $(VIEW_WORK)/model_cases tests/cases $(notdir $(MODEL_CASES)) \
		| tee $(VIEW_WORK)/handoff_model_check.rpt
	touch $@

# Print what the views give at each port group beside its budget
$(eval $(call follow,$(VIEW_WORK)/ports_table.rpt,$(VIEW_LIBS) $(VIEW_CORNERS:%=$(VIEW_WORK)/func_%_model.slacks) \
	$(VIEW_CORNERS:%=$(VIEW_WORK)/func_%_literal.slacks) $(VIEW_CORNERS:%=$(VIEW_WORK)/func_%_no_derate.slacks) \
	scripts/views_table.py scripts/check_views.py))
$(VIEW_WORK)/ports_table.rpt:
	python3 scripts/views_table.py --views $(VIEWS) --level $(VIEW_LEVEL) --cell $(VIEW_CELL) | tee $@

views-gds: $(VIEW_STEM).gds
views-lef: $(VIEW_STEM).lef
views-lib: $(VIEW_LIBS)
views-netlist: $(VIEW_STEM).v
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)
views-model: $(VIEWS)/model/README.rst
views-check: $(VIEW_WORK)/abstract.pass $(VIEW_WORK)/liberty.pass $(VIEW_WORK)/names.pass $(VIEW_WORK)/constraints.pass \
	$(VIEW_WORK)/model.pass $(VIEW_WORK)/ocv.pass $(VIEW_WORK)/handoff_model.pass
views-table: $(VIEW_WORK)/ports_table.rpt
views: views-gds views-lef views-lib views-netlist views-spef views-sdc views-model views-check views-table
	@ls -l $(VIEW_STEM)* $(VIEWS)/model
