# Duqm-SRF build

FLOW_HOME ?= /opt/orfs/flow
BUILD = build
SIGNOFF = signoff
OPENROAD = openroad
CORES = 4
# Detailed routing, fill, final report and GDS run on more threads. The count
# is fixed, since the router's result depends on it.
ROUTE_CORES = 6
# The bank routes on 10 threads, which its recorded route used. The top
# routes on 12, since it runs after both partitions, alone on the machine.
ROUTE_CORES_srf_bank = 10
ROUTE_CORES_srf = 12
route_cores = $(or $(ROUTE_CORES_$(1)),$(ROUTE_CORES))
# Last pass of the detailed router, counted from 0, the stock 64 unless a run
# gives an earlier one. A run that stops early keeps its faults, which
# sign-off then reports.
ROUTE_LAST_PASS = 64

# The platform sets its own list, so the whole list goes on ORFS's command
# line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all bank hub model bench early signoff clean FORCE
all: bank hub

# Run ORFS on one level, in its own build folder. ORFS runs the goals of one
# call one at a time (-j1), here and in every other call of it: its do-
# targets name no order among themselves, so under make -j a later stage
# would start beside the one whose database it reads.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
	NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(DONT_USE)'

# Sign-off's extraction of a routed level: one SPEF a corner (SS, TT, FF) in
# $(BUILD)/signoff/LEVEL_rc/parasitics, from the parasitics check alone, in a
# folder of its own since a run empties its folder
signoff_rc = $(SIGNOFF) run signoff/$(1).toml --only parasitics --out $(BUILD)/signoff/$(1)_rc && \
	for corner in SS TT FF; do \
		test -s $(BUILD)/signoff/$(1)_rc/parasitics/$$corner.spef || \
			{ echo "$(1): sign-off's extraction wrote no $$corner.spef"; exit 1; }; \
	done
signoff_rc_dir = $(CURDIR)/$(BUILD)/signoff/$(1)_rc/parasitics

# Write a content hash of the inputs, and touch it only when it changes
stamp = mkdir -p $(dir $(1)) && \
	{ sha256sum $(sort $(2)); echo '$(DONT_USE) $(CORES)'; } | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi

# Partition inputs by stage
srf_bank_rtl = rtl/srf_pkg.sv rtl/srf_sram.sv rtl/srf_clock_gate.sv $(wildcard rtl/srf_bank*.sv)
srf_hub_rtl = rtl/srf_pkg.sv rtl/srf_clock_gate.sv $(wildcard rtl/srf_hub*.sv)
srf_bank_floorplan = flow/scripts/bank_macros.tcl
srf_bank_place = flow/scripts/bank_pins.tcl
srf_hub_place = flow/scripts/hub_pins.tcl flow/scripts/hub_junction.tcl flow/scripts/release_partial_blockages.tcl
floorplan_scripts = flow/scripts/scan_swap.tcl flow/scripts/partition_pdn.tcl
place_scripts = flow/scripts/supply_connect.tcl flow/scripts/place_io_scan.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/scan_ports.tcl flow/scripts/pin_util.tcl flow/scripts/partition_rc.tcl flow/scripts/layer_rc.tcl

# Synthesis, floorplan and placement of one partition. A stage runs again,
# with every later one, when the content of its inputs changes.
define partition
$(BUILD)/$(1)/synth.sha: FORCE
	@$$(call stamp,$$@,$$($(1)_rtl) flow/common.mk flow/$(1)/config.mk constraints/$(1).sdc)

$(BUILD)/$(1)/floorplan.sha: FORCE
	@$$(call stamp,$$@,$$(floorplan_scripts) $$($(1)_floorplan))

$(BUILD)/$(1)/place.sha: FORCE
	@$$(call stamp,$$@,$$(place_scripts) $$($(1)_place))

$(BUILD)/$(1)/report.sha: FORCE
	@$$(call stamp,$$@,flow/scripts/report_place.tcl flow/scripts/place_image.tcl)

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.sha
	@echo "$(1): synthesis"
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	touch $$@

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/synth.done $(BUILD)/$(1)/floorplan.sha
	@echo "$(1): floorplan"
	$$(call orfs,$(1)) clean_floorplan clean_place
	$$(call orfs,$(1)) do-floorplan
	touch $$@

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/floorplan.done $(BUILD)/$(1)/place.sha
	@echo "$(1): placement"
	$$(call orfs,$(1)) clean_place
	$$(call orfs,$(1)) do-place
	touch $$@

$(BUILD)/$(1)/report.done: $(BUILD)/$(1)/place.done $(BUILD)/$(1)/report.sha
	@echo "$(1): placement summary"
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
		RUN_LOG_NAME_STEM=place_summary SRF_SDC=$(CURDIR)/constraints/$(1).sdc
	QT_QPA_PLATFORM=offscreen SRF_ODB=$(CURDIR)/$(BUILD)/$(1)/results/3_place.odb \
		SRF_IMAGE=$(CURDIR)/doc/figures/$(1)_place.png SRF_IMAGE_WIDTH=300 \
		$(OPENROAD) -gui -no_init -no_splash $(CURDIR)/flow/scripts/place_image.tcl
	touch $$@
endef

$(eval $(call partition,srf_bank))
$(eval $(call partition,srf_hub))

bank: $(BUILD)/srf_bank/report.done
hub: $(BUILD)/srf_hub/report.done

# Run ORFS from the clock tree on, with the back end settings added to the
# level's own. Repair may resize the scan flops from here on, since the
# smallest one drives req at the bank. SDFL stays out.
BACKEND_DONT_USE = $(subst SDF*,SDFL*,$(DONT_USE))
orfs_backend = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/backend.mk SRF_LEVEL=$(1) \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
	NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(BACKEND_DONT_USE)' \
	SRF_CTS_LEVEL_TCL=$(if $(cts_level_$(1)),$(CURDIR)/$(cts_level_$(1)))

# A level's own step in its clock tree stage, after the SRAM clocks: the
# bank's register tree has a leaf far from its branch buffer
cts_level_srf_bank = flow/scripts/cts_late_leaves.tcl

# Back end inputs by stage
cts_scripts = flow/backend.mk flow/scripts/partition_rc.tcl flow/scripts/layer_rc.tcl flow/scripts/cts_detach_srams.tcl \
	flow/scripts/cts_repair.tcl flow/scripts/cts_leaf_outliers.tcl flow/scripts/scan_reorder.tcl flow/scripts/report_stage.tcl
eco_scripts = flow/scripts/eco_timing.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_clock_leaves.tcl \
	flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl constraints/$(1).sdc $(eco_level_$(1))
# A level's own step in its repair after routing, on the routed clock tree:
# the top balances its partitions' clock feeds on the extracted parasitics
eco_level_srf = flow/srf/eco_partition_clocks.tcl flow/srf/partition_feeds.tcl flow/srf/clock_arrivals.tcl
final_scripts = flow/scripts/final_parasitics.tcl flow/scripts/route_image.tcl
# A level's own step before its final report, on the repaired and routed
# database: the bank's setup after its repair missed by 11.3 ps in sign-off
# (signoff-31), and its paths' cells take SLVT cells of the same size
# without a wire changed
final_level_srf_bank = flow/scripts/vt_swap.tcl
view_scripts = flow/scripts/partition_views.tcl flow/scripts/view_ocv.tcl

# Repair timing and slew on a routed database: extract it, repair in the
# sign-off modes with the clock tree and unchanged cells held, route the
# whole design again with the changed nets unwired, extract and time it, and
# take the result as 5_route.odb. The routed database is kept as
# 5_route_unrepaired.odb, which a repeated repair starts from. ORFS's run
# target hides a script's failure, so each step's output is tested for. The
# routing step runs again, up to five attempts in all, when the router found
# a pin without access, since the step then adds that pin's net to the
# changed nets, or, when ECO_CHECK_ROUNDS asks for it, when the check of the
# routed design frees the nets that its faults name. The repair estimates
# the changed nets' delays from their global routes; where the routed result
# still misses timing or slew, a further pass can repair it again
# (ECO_PASSES). Each routing attempt writes logs of its own
# (5_4_eco_route_PASS_ATTEMPT). Arguments: the variable that runs ORFS on the
# level, the level, its build folder and the routing thread count.
# One pass: a second pass repairs on placement estimates that replace the
# extraction of every net, and on the bank it moved the worst endpoint by
# 2.7 ps, added 5 slew pins and cost another 51 minutes of routing (close-10).
ECO_PASSES = 1
# Rounds in which the check frees the unchanged nets that its faults name, each
# taking one more routing attempt of the five. None: with every wire a normal
# net, the bank's router ended at 0 faults where the check of the DEF it
# wrote named 322, 298 of them on unchanged nets alone, and a round costs
# another routing run of 50 minutes (close-6).
ECO_CHECK_ROUNDS = 0
define eco_steps
	rm -f $(3)/objects/5_4_eco_* $(3)/results/5_4_eco*.odb $(3)/logs/5_4_eco_*
	test -f $(3)/results/5_route_unrepaired.odb || \
		cp $(3)/results/5_route.odb $(3)/results/5_route_unrepaired.odb
	$(call $(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_extract SRF_ECO_INPUT=5_route_unrepaired.odb \
		SRF_ECO_SPEF=$(CURDIR)/$(3)/objects/5_4_eco_before.spef
	test -f $(3)/objects/5_4_eco_before.spef
	input=5_route_unrepaired.odb; spef=5_4_eco_before.spef; \
	for pass in $$(seq $(ECO_PASSES)); do \
		rm -f $(3)/objects/5_4_eco_patched.odb $(3)/results/5_4_eco.odb; \
		$(call $(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl \
			RUN_LOG_NAME_STEM=5_4_eco_repair_$$pass SRF_ECO_PASS=$$pass SRF_ECO_INPUT=$$input \
			SRF_ECO_SPEF=$(CURDIR)/$(3)/objects/$$spef; \
		test -f $(3)/objects/5_4_eco_patched.odb || exit 1; \
		rm -f $(3)/objects/5_4_eco_check_rounds; \
		for attempt in 1 2 3 4 5; do \
			rm -f $(3)/objects/5_4_eco_spliced.def; \
			$(call $(1),$(2)) NUM_CORES=$(4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
				RUN_LOG_NAME_STEM=5_4_eco_route_$${pass}_$$attempt; \
			if test -f $(3)/objects/5_4_eco_spliced.def; then \
				$(call $(1),$(2)) NUM_CORES=$(4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl \
					RUN_LOG_NAME_STEM=5_4_eco_check_$${pass}_$$attempt SRF_ECO_CHECK_ROUNDS=$(ECO_CHECK_ROUNDS); \
				test -f $(3)/objects/5_4_eco_spliced.def && break; \
				grep -q 'run this stage again' $(3)/logs/5_4_eco_check_$${pass}_$$attempt.log || exit 1; \
			else \
				grep -q 'run this stage again' $(3)/logs/5_4_eco_route_$${pass}_$$attempt.log || exit 1; \
			fi; \
		done; \
		test -f $(3)/objects/5_4_eco_spliced.def || exit 1; \
		$(call $(1),$(2)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
			RUN_LOG_NAME_STEM=5_4_eco_after_$$pass SRF_ECO_INPUT=5_4_eco_spliced.def \
			SRF_ECO_SPEF=$(CURDIR)/$(3)/objects/5_4_eco_after_$$pass.spef; \
		test -f $(3)/results/5_4_eco.odb || exit 1; \
		test -f $(3)/objects/5_4_eco_after_$$pass.spef || exit 1; \
		grep -h SUMMARY $(3)/logs/5_4_eco_repair_$$pass.log $(3)/logs/5_4_eco_route_$${pass}_$$attempt.log \
			$(3)/logs/5_4_eco_check_$${pass}_$$attempt.log $(3)/logs/5_4_eco_after_$$pass.log; \
		grep -q '^SUMMARY eco_5_4_eco_spliced_violations 0$$' $(3)/logs/5_4_eco_after_$$pass.log && break; \
		cp $(3)/results/5_4_eco.odb $(3)/results/5_4_eco_pass$$pass.odb; \
		input=5_4_eco_pass$$pass.odb; spef=5_4_eco_after_$$pass.spef; \
	done
	cp $(3)/results/5_4_eco.odb $(3)/results/5_route.odb
endef

# Clock tree, routing, GDS and views of one partition. Each stage leaves a
# summary in its log (lines that start with SUMMARY).
define backend
$(BUILD)/$(1)/cts.sha: FORCE
	@$$(call stamp,$$@,$$(cts_scripts) $$(cts_level_$(1)))

$(BUILD)/$(1)/grt.sha: FORCE
	@$$(call stamp,$$@,flow/scripts/partition_grt.tcl)

$(BUILD)/$(1)/eco.sha: FORCE
	@$$(call stamp,$$@,$$(call eco_scripts,$(1)))

$(BUILD)/$(1)/final.sha: FORCE
	@$$(call stamp,$$@,$$(final_scripts) $$(final_level_$(1)))

$(BUILD)/$(1)/views.sha: FORCE
	@$$(call stamp,$$@,$$(view_scripts) constraints/$(1).sdc)

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/place.done $(BUILD)/$(1)/cts.sha
	@echo "$(1): clock tree"
	$$(call orfs_backend,$(1)) clean_cts clean_route clean_finish
	$$(call orfs_backend,$(1)) do-cts
	@grep SUMMARY $(BUILD)/$(1)/logs/4_1_cts.log
	touch $$@

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/cts.done $(BUILD)/$(1)/grt.sha
	@echo "$(1): global routing"
	$$(call orfs_backend,$(1)) do-5_1_grt
	@grep SUMMARY $(BUILD)/$(1)/logs/5_1_grt.log
	touch $$@

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/grt.done
	@echo "$(1): detailed routing and fill cells"
	rm -f $(BUILD)/$(1)/results/5_route_unrepaired.odb
	$$(call orfs_backend,$(1)) NUM_CORES=$$(call route_cores,$(1)) \
		DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# Repair after routing, for a partition
$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/route.done $(BUILD)/$(1)/eco.sha
	@echo "$(1): repair after routing"
	$$(call eco_steps,orfs_backend,$(1),$(BUILD)/$(1),$$(call route_cores,$(1)))
	touch $$@

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/eco.done $(BUILD)/$(1)/final.sha
	@echo "$(1): final report and GDS"
	$$(if $$(final_level_$(1)),$$(call orfs_backend,$(1)) run RUN_SCRIPT=$(CURDIR)/$$(final_level_$(1)) \
		RUN_LOG_NAME_STEM=5_5_vt_swap && grep -q '^SUMMARY vt_swap_done 1$$$$' $(BUILD)/$(1)/logs/5_5_vt_swap.log)
	$$(call orfs_backend,$(1)) NUM_CORES=$$(call route_cores,$(1)) do-finish
	$$(call orfs_backend,$(1)) NUM_CORES=$$(call route_cores,$(1)) do-gds
	@grep SUMMARY $(BUILD)/$(1)/logs/6_report.log
	QT_QPA_PLATFORM=offscreen SRF_ODB=$(CURDIR)/$(BUILD)/$(1)/results/6_final.odb \
		SRF_IMAGE=$(CURDIR)/doc/figures/$(1)_route.png \
		$(OPENROAD) -gui -no_init -no_splash $(CURDIR)/flow/scripts/route_image.tcl
	touch $$@

# Sign-off's extraction of the routed partition, which its views read
$(BUILD)/$(1)/rc.sha: FORCE
	@$$(call stamp,$$@,signoff/$(1).toml signoff/$(1).limits.toml)

$(BUILD)/$(1)/rc.done: $(BUILD)/$(1)/final.done $(BUILD)/$(1)/rc.sha
	@echo "$(1): sign-off's extraction"
	$$(call signoff_rc,$(1))
	touch $$@

# Write the views for the top, one corner a session, from a copy of the
# constraints without the driving cell, which write_timing_model would count
# into every arc, on sign-off's extraction
$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/final.done $(BUILD)/$(1)/rc.done $(BUILD)/$(1)/views.sha
	@echo "$(1): views"
	mkdir -p $(BUILD)/$(1)/views
	grep -v '^set_driving_cell' constraints/$(1).sdc > $(BUILD)/$(1)/views/$(1)_views.sdc
	for corner in slow typ fast; do \
		$$(call orfs_backend,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl \
			RUN_LOG_NAME_STEM=views_$$$$corner SRF_CORNER=$$$$corner \
			SRF_SPEF_DIR=$$(call signoff_rc_dir,$(1)) \
			SRF_VIEWS=$(CURDIR)/$(BUILD)/$(1)/views || exit 1; \
	done
	touch $$@
endef

$(eval $(call backend,srf_bank))
$(eval $(call backend,srf_hub))

.PHONY: bank-route hub-route views
bank-route: $(BUILD)/srf_bank/final.done
hub-route: $(BUILD)/srf_hub/final.done
views: $(BUILD)/srf_bank/views.done $(BUILD)/srf_hub/views.done

# Top level, with the partitions as macros
include flow/srf/targets.mk
include flow/srf/backend_targets.mk
include mk/ci.mk
include mk/checks.mk
include mk/handoff.mk
include mk/layer_rc.mk
include mk/revb.mk

# Murphi models
model:
	$(MAKE) -C model

# Design checks and the top-level testbench
bench:
	$(SIGNOFF) run signoff/srf.toml --only design,bench --out $(BUILD)/signoff/bench

# Constraints and taps of each placed partition
early: bank hub
	$(SIGNOFF) run signoff/srf_bank.toml --early $(BUILD)/srf_bank/results/3_place.odb
	$(SIGNOFF) run signoff/srf_hub.toml --early $(BUILD)/srf_hub/results/3_place.odb

# Full sign-off of every level from its routed database and GDS, then the
# project's own checks on the routed levels. Every run goes on after a
# failed one, and the target fails if any did.
signoff_levels = srf_bank srf_hub srf
signoff: bank-route hub-route top-route views
	@failed=""; \
	for level in $(signoff_levels); do \
		$(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final SCAN_LEVELS="srf_bank srf_hub srf" \
		|| failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/srf_bank $(BUILD)/srf_hub $(BUILD)/signoff

FORCE:
