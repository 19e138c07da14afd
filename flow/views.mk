# Hand-off views

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-check

VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := slow fast typ
VIEW_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/htd_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/htd_$(corner).spef)
view_sdc = $(VIEWS)/htd$(if $(filter-out slow,$(1)),_$(1)).sdc
VIEW_SDCS := $(foreach corner,$(VIEW_CORNERS),$(call view_sdc,$(corner)))
TIME_PORTS = $(PIN_NARROW) sta -no_splash -threads $(VIEW_THREADS) -exit flow/views_ports.tcl

# Copy the merged GDS and the final netlist
$(VIEWS)/htd.gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/htd.v: $(FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/final.v $@

# Scale the routed design's extraction to each corner. The sign-off's corners
# take the same rules with 12% more capacitance at slow and 12% less at fast.
CAPACITANCE_SCALE_slow := 1.12
CAPACITANCE_SCALE_fast := 0.88
CAPACITANCE_SCALE_typ := 1
$(VIEWS)/htd_%.spef: $(FLOW)/final.odb scripts/scale_spef.py
	@mkdir -p $(@D)
	python3 scripts/scale_spef.py $(FLOW)/final.spef $@ --capacitance $(CAPACITANCE_SCALE_$*)

# Write the abstract
$(VIEWS)/htd.lef: $(FLOW)/final.odb flow/views_lef.tcl
	@mkdir -p $(VIEW_WORK)
	@echo "views: abstract"
	VIEW_DIR=$(VIEWS) $(WRITE_VIEW) flow/views_lef.tcl > $(VIEW_WORK)/lef.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/lef.log; exit 1; }
	$(LOG_CHECK) layout $(VIEW_WORK)/lef.log

# Write each corner's timing view in a session of its own, from the
# functional constraints without port drivers
$(VIEW_WORK)/model.sdc: $(FUNC_SDC) scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py model $< $@
$(VIEWS)/htd_%.lib: $(FLOW)/final.odb $(VIEWS)/htd_%.spef $(VIEW_WORK)/model.sdc flow/views_corner.tcl \
		flow/views_timing.tcl
	@echo "views: $* timing view"
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_REPORT=$(VIEW_WORK)/timing_$*.rpt \
		$(WRITE_VIEW) flow/views_timing.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/timing_$*.log; exit 1; }
	$(LOG_CHECK) layout $(VIEW_WORK)/timing_$*.log
	head -2 $(VIEW_WORK)/timing_$*.rpt

# Time the netlist with the committed constraints, whose port delays count
# from the mean clock arrival at the registers, and note that arrival
$(VIEW_WORK)/%.arrivals $(VIEW_WORK)/%_helper.slacks: $(VIEWS)/htd.v $(VIEWS)/htd_%.spef $(FUNC_SDC) \
		flow/views_corner.tcl flow/views_ports.tcl
	@mkdir -p $(VIEW_WORK)
	@echo "views: $* port timing, committed constraints"
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) VIEW_SDC=$(FUNC_SDC) VIEW_ARRIVALS=$(VIEW_WORK)/$*.arrivals \
		VIEW_PORTS=$(VIEW_WORK)/$*_helper.slacks $(TIME_PORTS) > $(VIEW_WORK)/ports_helper_$*.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/ports_helper_$*.log; exit 1; }

# Write each corner's constraints with those arrivals as numbers, and time
# the netlist with them
define corner_constraints
$(call view_sdc,$(1)): $(VIEW_WORK)/$(1).arrivals $(FUNC_SDC) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py literal $(FUNC_SDC) $$@ --arrivals $$< --corner $(1)
$(VIEW_WORK)/$(1)_literal.slacks: $(call view_sdc,$(1)) $(VIEWS)/htd.v $(VIEWS)/htd_$(1).spef \
		flow/views_corner.tcl flow/views_ports.tcl
	@echo "views: $(1) port timing, literal constraints"
	VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS) VIEW_SDC=$$< VIEW_PORTS=$$@ $$(TIME_PORTS) \
		> $(VIEW_WORK)/ports_literal_$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/ports_literal_$(1).log; exit 1; }
$(VIEW_WORK)/$(1)_model.slacks: $(call view_sdc,$(1)) $(VIEWS)/htd_$(1).lib $(VIEW_WORK)/$(1)_wrapper.v \
		flow/views_corner.tcl flow/views_ports.tcl
	@echo "views: $(1) port timing of the timing view"
	VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS) VIEW_SDC=$$< VIEW_MODEL=$(VIEWS)/htd_$(1).lib \
		VIEW_NETLIST=$(VIEW_WORK)/$(1)_wrapper.v VIEW_PORTS=$$@ $$(TIME_PORTS) \
		> $(VIEW_WORK)/ports_model_$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/ports_model_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_constraints,$(corner))))

# Check the abstract against the layout and the GDS
$(VIEW_WORK)/abstract.pass: $(VIEWS)/htd.lef $(VIEWS)/htd.gds $(FLOW)/final.odb scripts/check_views.py
	python3 scripts/check_views.py abstract $(VIEWS)/htd.lef $(FLOW)/final.def --gds $(VIEWS)/htd.gds \
		--tech-lef $(VIEW_TECH_LEF) | tee $(VIEW_WORK)/abstract_check.rpt
	touch $@

# Read each timing view in OpenSTA and Yosys, and check its pins against the
# abstract and its clock-to-output against the other corners
$(VIEW_WORK)/%_lib.pins: $(VIEWS)/htd_%.lib scripts/liberty_pins.tcl
	VIEW_LIB=$< VIEW_PINS=$@ $(PIN_NARROW) sta -no_splash -exit scripts/liberty_pins.tcl \
		> $(VIEW_WORK)/lib_pins_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/lib_pins_$*.log; exit 1; }
$(VIEW_WORK)/%_lib.json: $(VIEWS)/htd_%.lib
	$(PIN_NARROW) yosys -q -p "read_liberty -lib $<; write_json $@" \
		> $(VIEW_WORK)/lib_json_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/lib_json_$*.log; exit 1; }
$(VIEW_WORK)/liberty.pass: $(VIEWS)/htd.lef $(VIEW_LIBS) $(VIEW_CORNERS:%=$(VIEW_WORK)/%_lib.pins) \
		$(VIEW_CORNERS:%=$(VIEW_WORK)/%_lib.json) scripts/check_views.py
	python3 scripts/check_views.py liberty $(VIEWS)/htd.lef \
		$(foreach corner,$(VIEW_CORNERS),--view $(corner):$(VIEWS)/htd_$(corner).lib:$(VIEW_WORK)/$(corner)_lib.pins:$(VIEW_WORK)/$(corner)_lib.json) \
		| tee $(VIEW_WORK)/liberty_check.rpt
	touch $@

# Check that the literal constraints time every port as the committed ones
# do, to the 1 ps that the delays are written to
$(VIEW_WORK)/constraints.pass: $(VIEW_CORNERS:%=$(VIEW_WORK)/%_helper.slacks) \
		$(VIEW_CORNERS:%=$(VIEW_WORK)/%_literal.slacks) scripts/check_views.py
	python3 scripts/check_views.py ports --names helper,literal --tolerance 0.002 \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(VIEW_WORK)/$(corner)_helper.slacks:$(VIEW_WORK)/$(corner)_literal.slacks) \
		| tee $(VIEW_WORK)/constraints_check.rpt
	touch $@

# Time each timing view as a cell under the same constraints, and compare its
# ports with the netlist's. The view's arcs carry no on-chip variation, and
# the top derates its delays but not its checks, so a port may move by 5% of
# the clock latency (0.1 ns at slow). Clock ports have no path of their own,
# and the resets are bounded with -ignore_clock_latency, which an arc from the
# clock pin can't express, so neither is compared.
MODEL_SLACK_TOLERANCE := 0.1
MODEL_UNCOMPARED := clk ring_clk rst_n ring_rst_n
$(VIEW_WORK)/%_wrapper.v: $(VIEW_WORK)/%_lib.json scripts/check_views.py
	python3 scripts/check_views.py wrapper $< $@
$(VIEW_WORK)/model.pass: $(VIEW_CORNERS:%=$(VIEW_WORK)/%_literal.slacks) $(VIEW_CORNERS:%=$(VIEW_WORK)/%_model.slacks) \
		scripts/check_views.py
	python3 scripts/check_views.py ports --names netlist,view --tolerance $(MODEL_SLACK_TOLERANCE) \
		--skip $(MODEL_UNCOMPARED) \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner):$(VIEW_WORK)/$(corner)_literal.slacks:$(VIEW_WORK)/$(corner)_model.slacks) \
		| tee $(VIEW_WORK)/model_check.rpt
	touch $@

views-gds: $(VIEWS)/htd.gds
views-lef: $(VIEWS)/htd.lef
views-lib: $(VIEW_LIBS)
views-netlist: $(VIEWS)/htd.v
views-spef: $(VIEW_SPEFS)
views-sdc: $(VIEW_SDCS)
views-check: $(VIEW_WORK)/abstract.pass $(VIEW_WORK)/liberty.pass $(VIEW_WORK)/constraints.pass $(VIEW_WORK)/model.pass
views: views-gds views-lef views-lib views-netlist views-spef views-sdc views-check
	@ls -l $(VIEWS)/htd*
