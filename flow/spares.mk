# Spare cell list

.PHONY: spares spares-check

# Write the list of the level's spare cells from its final layout, with the
# unit of the nearest synthesized cell, and check it against the plan
SPARE_LIST := doc/spares-$(DESIGN).csv
spares: $(FLOW)/final.odb
	python3 scripts/spare_list.py $(FLOW)/final.def --synth $(LAYOUT_FLOW)/synth.v $(LAYOUT_SETTINGS:%=--settings %) \
		--design $(DESIGN) --output $(SPARE_LIST) --report $(FLOW)/spares_check.rpt

# Check the committed list against the final layout and the plan
spares-check: $(FLOW)/final.odb
	python3 scripts/spare_list.py $(FLOW)/final.def --synth $(LAYOUT_FLOW)/synth.v $(LAYOUT_SETTINGS:%=--settings %) \
		--design $(DESIGN) --check $(SPARE_LIST) --report $(FLOW)/spares_check.rpt

# Fail on a cell, spares aside, whose outputs drive nothing
.PHONY: unused-check
UNUSED_DEF ?= $(FLOW)/final.def
unused-check: $(UNUSED_DEF) flow/unused_outputs.tcl
	UNUSED_DEF=$(UNUSED_DEF) $(PIN_NARROW) openroad -no_init -exit flow/unused_outputs.tcl > $(FLOW)/unused.log 2>&1 \
		|| { grep '^unused:' $(FLOW)/unused.log; tail -5 $(FLOW)/unused.log; exit 1; }
	grep '^unused:' $(FLOW)/unused.log
