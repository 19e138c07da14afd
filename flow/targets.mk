# Targets that the sign-off does not measure

TARGETS_SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
TARGETS_CPUS ?=
TARGETS_PIN = $(if $(TARGETS_CPUS),taskset -c $(TARGETS_CPUS))

.PHONY: targets

# Outline, utilization, region densities, chains, pin sides and stall accounting
targets:
	@mkdir -p build/$(DESIGN)/targets
	$(TARGETS_PIN) python3 scripts/check_targets.py $(FLOW)/final.def $(LAYOUT_SETTINGS:%=--settings %) \
		--floorplan-log $(LAYOUT_FLOW)/floorplan.log --signoff-report $(TARGETS_SIGNOFF_REPORT) --report build/$(DESIGN)/targets/targets.rpt
