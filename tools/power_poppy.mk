# Power activity runs in Poppy

POWER_SIM_THREADS ?= 2

# Run the design in two states from a random start, as silicon starts. In four states the
# registers without a reset and the unwritten SRAM words hold nets unknown for about a fifth of
# a gate-level run, and the activity counts no toggle while a net is unknown.
POWER_TWO_STATE := --two-state=random:1 --two-state-module htd

# Simulate the file list $(1) with the top $(2), and write the activity of the instance $(3) from
# $(4) ps on into $(5). The plusargs follow as $(6).
POWER_SIMULATE = poppy sim -f $(1) --top $(2) -nospecify $(POWER_TWO_STATE) --threads $(POWER_SIM_THREADS) \
	--build-threads $(POWER_SIM_THREADS) --cache $(dir $(1))cache \
	--activity $(5) --activity-scope $(3) --activity-from $(4) $(6)

# Simulate the file list $(1) with the top $(2) and the plusargs $(3), without activity
# The RTL starts from zeros instead, so that the synchronized core reset holds until the reset
# port acts: from a random start it can read released at the first edges, and the design's own
# assertions then fire on random state.
POWER_SIMULATE_RTL = poppy sim -f $(1) --top $(2) --two-state=0 --two-state-module htd --threads 1 \
	--build-threads $(POWER_SIM_THREADS) \
	--cache $(dir $(1))cache $(3)

# Lines of the simulator's own, left out when a run's last line is judged
POWER_SIM_LINES := ^poppy:
