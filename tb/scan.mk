# Scan shift simulation of the routed netlist

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= build/flow/final.v
SCAN_LIST ?= $(SCAN_DIR)/chains.dat
SCAN_SEED ?= 1
SCAN_CPUS ?=
SCAN_JOBS ?= 4
SCAN_PIN := $(if $(SCAN_CPUS),taskset -c $(SCAN_CPUS))
SCAN_TB := tb/htd_scan_tb.sv
SCAN_BINARY := $(SCAN_DIR)/obj/htd_scan_tb

# The kit's cell models stay at 0 in Verilator, so the cells are modelled
# from the kit's Liberty at build time. The SRAM keeps the kit's own model.
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
SCAN_SRAM_MODELS := $(SCAN_KIT)/sg13g2_sram/verilog/$(SCAN_SRAM).v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-sim scan-chains

# List the chains of the netlist
$(SCAN_DIR)/chains.dat: $(SCAN_NETLIST) scripts/scan_chains.py scripts/check_floorplan.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --settings flow/settings.tcl \
		--list $(SCAN_DIR)/chains.rpt --lengths $@
scan-chains: $(SCAN_DIR)/chains.dat

# Model the netlist's cells
$(SCAN_DIR)/cells.v: $(SCAN_NETLIST) scripts/liberty_models.py scripts/cell_counts.py
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py $(SCAN_LIBERTY) --netlist $(SCAN_NETLIST) --external $(SCAN_SRAM) --output $@

# Build the testbench with the netlist
$(SCAN_BINARY): $(SCAN_TB) $(SCAN_NETLIST) $(SCAN_DIR)/cells.v tb/scan.mk
	@echo "scan-sim: building $(SCAN_NETLIST) with Verilator"
	@start=$$(date +%s); \
	$(SCAN_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module htd_scan_tb \
		-Mdir $(SCAN_DIR)/obj --build-jobs $(SCAN_JOBS) -o htd_scan_tb \
		$(SCAN_TB) $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_SRAM_MODELS) > $(SCAN_DIR)/build.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/build.log; echo "scan-sim: FAIL, the build stopped"; exit 1; }; \
	echo "scan-sim: built in $$(( $$(date +%s) - start )) s"

# Shift through every chain; pass only on exit 0 with the pass line last
scan-sim: $(SCAN_LIST) $(SCAN_BINARY)
	@start=$$(date +%s.%N); \
	$(SCAN_PIN) ./$(SCAN_BINARY) +chains=$(SCAN_LIST) +seed=$(SCAN_SEED) +verilator+rand+reset+2 \
		+verilator+seed+$(SCAN_SEED) 2>&1 | tee $(SCAN_DIR)/sim.log | grep -v '^- '; \
	status=$${PIPESTATUS[0]}; \
	last=$$(grep -v '^- ' $(SCAN_DIR)/sim.log | tail -n 1); \
	if [ $$status -eq 0 ] && [[ "$$last" == "SCAN PASS"* ]] && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/sim.log; then \
		awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "scan-sim: PASS in %.1f s\n", end - start }'; \
	else \
		echo "scan-sim: FAIL, see $(SCAN_DIR)/sim.log"; exit 1; \
	fi
