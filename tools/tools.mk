# Tool commands of the flow

# Synthesis runs gatesyn on tools/synth.tcl
SYNTHESIZE = $(PIN_WIDE) gatesyn tools/synth.tcl

# Layout scripts run in laypnr, which takes OpenROAD's Tcl
RUN_LAYOUT = $(PIN_WIDE) laypnr -threads $(WIDE_THREADS) -exit

# Equivalence of the placed netlist with the RTL
REFERENCE = $(PIN_NARROW) gatesyn ref --top htd $(if $(LANES),-G LANES=$(LANES)) \
	--lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out
RUN_EQUIVALENCE = $(PIN_NARROW) eqcheck --config
EQUIVALENCE_JOB = tools/eqcheck/job.yaml
EQUIVALENCE_FILES = $(EQUIVALENCE_JOB) tools/eqcheck/netlist_copy.py

# Messages that stop a stage
LOG_CHECK = python3 tools/check_log.py

# Tool versions for the record
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Prove the placed netlist against the RTL. The scan outputs come off both
# sides, and the job holds scan_en at 0, so scan is compared in functional mode.
# The lockup latch stands only between two scan inputs, which scan_en at 0
# leaves unread; the copy replaces it by a wire, as the checker pairs latches.
define run_equivalence
	rm -rf $(FLOW)/eqcheck
	mkdir -p $(FLOW)/eqcheck/in
	$(REFERENCE) --findings $(FLOW)/eqcheck/in/findings.txt -o $(FLOW)/eqcheck/in/ref.v $(RTL_FILES) \
		> $(FLOW)/eqcheck/reference.log 2>&1 || { tail -20 $(FLOW)/eqcheck/reference.log; exit 1; }
	python3 tools/eqcheck/netlist_copy.py $(FLOW)/placed.v $(FLOW)/eqcheck/in/placed.v \
		--drop-port scan_out --bypass sg13g2_dllrq_1:D:Q
	cp -r $(FLOW)/synth_stages $(FLOW)/eqcheck/in/stages
	sed -e "s|@PDK_ROOT@|$(PDK_ROOT)|g" $(EQUIVALENCE_JOB) > $(FLOW)/eqcheck/job.yaml
	cd "$$(readlink -f $(FLOW)/eqcheck)" && $(RUN_EQUIVALENCE) job.yaml > eqcheck.log 2>&1 \
		|| { tail -40 eqcheck.log; echo "eqcheck: no proof of equivalence"; exit 1; }
	tail -5 $(FLOW)/eqcheck/eqcheck.log
	touch $@
endef
