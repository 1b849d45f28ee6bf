# Hand-off views

# Collect GDS, abstract, Liberty at each corner, netlist, parasitics and the
# constraints of each mode for both revisions of every level, with a manifest
HANDOFF = $(BUILD)/handoff

.PHONY: handoff handoff-faults
handoff: views $(srf_backend)/own_views.done revb
	rm -rf $(HANDOFF)
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF)

# Show that the collection fails on a missing and on an empty view
handoff-faults:
	bash tests/cases/handoff_faults.sh
