# Power activity runs in Poppy

POWER_SIM_THREADS ?= 2

# Simulate the file list $(1) with the top $(2), and write the activity of the instance $(3) from
# $(4) ps on into $(5). The plusargs follow as $(6).
POWER_SIMULATE = poppy sim -f $(1) --top $(2) -nospecify --threads $(POWER_SIM_THREADS) \
	--build-threads $(POWER_SIM_THREADS) --cache $(dir $(1))cache \
	--activity $(5) --activity-scope $(3) --activity-from $(4) $(6)

# Simulate the file list $(1) with the top $(2) and the plusargs $(3), without activity
POWER_SIMULATE_RTL = poppy sim -f $(1) --top $(2) --threads 1 --build-threads $(POWER_SIM_THREADS) \
	--cache $(dir $(1))cache $(3)

# Lines of the simulator's own, left out when a run's last line is judged
POWER_SIM_LINES := ^poppy:
