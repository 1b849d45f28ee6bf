# Hand-off views

# Collect GDS, abstract, Liberty at each corner, netlist, parasitics and the
# constraints of each mode for both revisions of every level, with a manifest.
# The plain constraints are written first, one OpenROAD session a level,
# mode and corner, HANDOFF_JOBS at a time on two threads each.
HANDOFF = $(BUILD)/handoff
HANDOFF_JOBS ?= 2

.PHONY: handoff handoff-faults handoff-sdc-faults
handoff: views $(srf_backend)/own_views.done revb
	rm -rf $(HANDOFF)
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --write-sdc \
		--jobs $(HANDOFF_JOBS) --threads 2 --openroad $(OPENROAD)

# Show that the collection fails on a missing and on an empty view, and on a
# stale and on a sourcing plain SDC
handoff-faults:
	bash tests/cases/handoff_faults.sh

# Show that the check of the plain constraints fails on a sourced script, a
# changed budget, a lost budget and a file read at the wrong corner, on a
# routed partition
HANDOFF_FAULT_LEVEL ?= $(BUILD)/srf_hub
handoff-sdc-faults:
	bash tests/cases/handoff_faults.sh --routed $(HANDOFF_FAULT_LEVEL)
