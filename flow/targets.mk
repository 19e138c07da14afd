# Targets that the sign-off does not measure

SIGNOFF_NAME ?= htd
TARGETS_SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
TARGETS_CPUS ?= 1-4

.PHONY: targets

# Outline, utilization, region densities, chains, pin sides and stall accounting
targets:
	@mkdir -p build/targets
	taskset -c $(TARGETS_CPUS) python3 scripts/check_targets.py $(FLOW)/final.def --settings $(LAYOUT_SETTINGS) \
		--floorplan-log $(FLOW)/floorplan.log --signoff-report $(TARGETS_SIGNOFF_REPORT) --report build/targets/targets.rpt
