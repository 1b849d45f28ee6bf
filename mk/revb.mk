# Revision B clock comparison

BUILD ?= build
OPENROAD ?= openroad
CORES ?= 2
REVB_LEVELS ?= srf_bank srf_hub srf
REVB_STAGE ?= 6_final
REVB_CORNERS = slow fast
REVB_CLOCK = $(BUILD)/clock_revb
revb_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(CORES)

# Write the clock sinks of the levels ($(4)) of one revision ($(1), reva or
# revb) from the level folders under $(2) into $(3). The top's folder is
# srf_top_$(1), with the partition views of that revision in its views/.
# Without the extracted parasitics of 6_final, those of the placement are
# estimated with each level's own wire figures.
revb_sinks = \
	rm -rf $(3); mkdir -p $(3); \
	for corner in $(REVB_CORNERS); do \
		for level in $(4); do \
			if [ $$level = srf ]; then folder=$(2)/srf_top_$(1); else folder=$(2)/$${level}_$(1); fi; \
			if [ $$level = srf ]; then rc=; libs="$$folder/views/srf_bank_$$corner.lib $$folder/views/srf_hub_$$corner.lib"; \
			else rc=flow/scripts/partition_rc.tcl; libs=; fi; \
			echo "clock_revb: $(1) $$level at the $$corner corner from $$folder"; \
			SRF_ODB=$$folder/results/$(REVB_STAGE).odb SRF_SDC=$$folder/results/$(REVB_STAGE).sdc \
			SRF_SPEF="$(if $(filter 6_final,$(REVB_STAGE)),$$folder/results/6_final.spef)" \
			SRF_RC=$$rc SRF_LIBS="$$libs" SRF_CORNER=$$corner SRF_SINKS=$(3)/$${level}_$$corner.tsv \
				$(revb_openroad) scripts/clock_sinks.tcl > $(3)/$${level}_$$corner.log 2>&1 \
				|| { tail -3 $(3)/$${level}_$$corner.log; exit 2; }; \
			grep '^clock: .* sinks written' $(3)/$${level}_$$corner.log; \
		done; \
	done

# Compare the sinks under $(1) and $(2) for the levels $(3)
revb_compare = SRF_REVA_SINKS=$(1) SRF_REVB_SINKS=$(2) SRF_LEVELS="$(3)" SRF_CORNERS="$(REVB_CORNERS)" \
	tclsh scripts/clock_compare.tcl

.PHONY: clock-revb clock-revb-faults
clock-revb:
	@$(call revb_sinks,reva,$(BUILD),$(REVB_CLOCK)/reva,$(REVB_LEVELS))
	@$(call revb_sinks,revb,$(BUILD),$(REVB_CLOCK)/revb,$(REVB_LEVELS))
	@$(call revb_compare,$(REVB_CLOCK)/reva,$(REVB_CLOCK)/revb,$(REVB_LEVELS)) > $(REVB_CLOCK)/compare.log; \
		status=$$?; cat $(REVB_CLOCK)/compare.log; exit $$status

# Resize one tree buffer in a copy of a partition of revision A. The
# comparison with revision A must then fail with exit status 1.
REVB_FAULT_LEVEL ?= srf_hub
revb_fault = $(REVB_CLOCK)/faults
revb_fault_from = $(BUILD)/$(REVB_FAULT_LEVEL)_reva/results
revb_fault_to = $(revb_fault)/$(REVB_FAULT_LEVEL)_revb/results
clock-revb-faults:
	@rm -rf $(revb_fault); mkdir -p $(revb_fault_to)
	@cp $(revb_fault_from)/$(REVB_STAGE).sdc $(revb_fault_to)/
	@if [ $(REVB_STAGE) = 6_final ]; then cp $(revb_fault_from)/6_final.spef $(revb_fault_to)/; fi
	@SRF_ODB=$(revb_fault_from)/$(REVB_STAGE).odb SRF_BAD_ODB=$(revb_fault_to)/$(REVB_STAGE).odb \
		$(revb_openroad) tests/cases/clock_buffer_resize.tcl > $(revb_fault)/resize.log 2>&1 \
		|| { tail -3 $(revb_fault)/resize.log; exit 2; }
	@grep '^fault:' $(revb_fault)/resize.log
	@$(call revb_sinks,reva,$(BUILD),$(revb_fault)/reva,$(REVB_FAULT_LEVEL))
	@$(call revb_sinks,revb,$(revb_fault),$(revb_fault)/revb,$(REVB_FAULT_LEVEL))
	@$(call revb_compare,$(revb_fault)/reva,$(revb_fault)/revb,$(REVB_FAULT_LEVEL)) > $(revb_fault)/compare.log; \
		status=$$?; cat $(revb_fault)/compare.log; \
		if [ $$status -eq 1 ]; then echo "faults: the clock comparison failed on a resized clock buffer, as it must"; \
		else echo "faults: the clock comparison MISSED a resized clock buffer, exit status $$status where 1 was due"; exit 1; fi

# Revision B ECO of the top

# The ECO starts from the routed revision A top in $(BUILD)/$(REVB_FROM)
# (results/6_final.odb and .spef) and writes revision B into
# $(BUILD)/$(REVB_TO), whose views/ must hold the revision B partitions'
# views. Each run empties the folder's results, logs, reports and objects.
REVB_FROM ?= srf_top_reva
REVB_TO ?= srf_top_revb
REVB_ECO_CORES ?= $(call route_cores,srf)
REVB_ROUTE_LAST_PASS ?= $(ROUTE_LAST_PASS)
revb_eco_from = $(CURDIR)/$(BUILD)/$(REVB_FROM)
revb_eco_to = $(CURDIR)/$(BUILD)/$(REVB_TO)
revb_eco_faults = $(CURDIR)/$(BUILD)/$(REVB_TO)_faults

# Run ORFS in a revision B folder ($(1)) with the top's back end settings,
# that folder's views and the revision B constraints
orfs_revb = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/srf/backend.mk \
	SRF_VIEWS=$(1)/views \
	SRF_SDC=$(1)/objects/srf_revb_func.sdc \
	SRF_REVA_DIR=$(revb_eco_from) \
	WORK_HOME=$(1) \
	RESULTS_DIR=$(1)/results \
	LOG_DIR=$(1)/logs \
	REPORTS_DIR=$(1)/reports \
	OBJECTS_DIR=$(1)/objects \
	NUM_CORES=$(REVB_ECO_CORES) 'DONT_USE_CELLS=$(BACKEND_DONT_USE)'

# Prepare a revision B folder ($(1)) and run the change in it, with the
# faults of a test script ($(2)) when one is named
revb_eco_change = \
	test -f $(revb_eco_from)/results/6_final.odb && test -f $(revb_eco_from)/results/6_final.spef \
		|| { echo "srf: no routed revision A in $(revb_eco_from)/results"; exit 1; }; \
	for partition in srf_bank srf_hub; do \
		for view in $$partition.lef $${partition}_slow.lib $${partition}_fast.lib; do \
			test -f $(1)/views/$$view || { echo "srf: $(1)/views/$$view is missing"; exit 1; }; \
		done; \
	done; \
	rm -rf $(1)/results $(1)/logs $(1)/reports $(1)/objects; \
	mkdir -p $(1)/objects; \
	printf 'source %s\nsource %s\n' $(CURDIR)/constraints/srf.sdc $(CURDIR)/constraints/srf_revb.sdc \
		> $(1)/objects/srf_revb_func.sdc; \
	$(call orfs_revb,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/srf/revb_eco.tcl RUN_LOG_NAME_STEM=revb_eco \
		SRF_REVB_FAULTS=$(2) > /dev/null; \
	grep -h '^REVB \|^ECO: \|^fault:' $(1)/logs/revb_eco.log

# Move the network pins, place the bus repeaters, repair and route globally
# with the clock tree locked, route the changed nets alone, then extract and
# check. ORFS's run target hides a script's failure, so each step's output
# is tested for. The routing step runs again, up to three times, when the
# router found a pin without access, since the step then adds that pin's
# net to the changed nets.
.PHONY: top-revb top-revb-faults
top-revb:
	@echo "srf: revision B ECO from $(BUILD)/$(REVB_FROM) into $(BUILD)/$(REVB_TO)"
	@$(call revb_eco_change,$(revb_eco_to),)
	@grep -q '^REVB result pass' $(revb_eco_to)/logs/revb_eco.log
	@test -f $(revb_eco_to)/objects/5_4_eco_patched.def
	@echo "srf: routing the changed nets"
	@for attempt in 1 2 3 4 5; do \
		$(call orfs_revb,$(revb_eco_to)) DETAILED_ROUTE_END_ITERATION=$(REVB_ROUTE_LAST_PASS) \
			run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route > /dev/null; \
		if test -f $(revb_eco_to)/objects/5_4_eco_spliced.def; then \
			$(call orfs_revb,$(revb_eco_to)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_check.tcl \
				RUN_LOG_NAME_STEM=5_4_eco_check > /dev/null; \
			test -f $(revb_eco_to)/objects/5_4_eco_spliced.def && break; \
			grep -q 'run this stage again' $(revb_eco_to)/logs/5_4_eco_check.log || exit 1; \
		else \
			grep -q 'run this stage again' $(revb_eco_to)/logs/5_4_eco_route.log || exit 1; \
		fi; \
	done
	@test -f $(revb_eco_to)/objects/5_4_eco_spliced.def
	@grep -h '^ECO: \|^SUMMARY' $(revb_eco_to)/logs/5_4_eco_route.log $(revb_eco_to)/logs/5_4_eco_check.log
	@echo "srf: extracting the routed revision B"
	@$(call orfs_revb,$(revb_eco_to)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_after SRF_ECO_INPUT=5_4_eco_spliced.def \
		SRF_ECO_SPEF=$(revb_eco_to)/objects/5_4_eco_after.spef > /dev/null
	@test -f $(revb_eco_to)/results/5_4_eco.odb
	@grep -h '^SUMMARY' $(revb_eco_to)/logs/5_4_eco_after.log
	@echo "srf: checking the routed revision B"
	@$(call orfs_revb,$(revb_eco_to)) run RUN_SCRIPT=$(CURDIR)/flow/srf/revb_eco_check.tcl \
		RUN_LOG_NAME_STEM=revb_check > /dev/null
	@grep -h '^REVB ' $(revb_eco_to)/logs/revb_check.log
	@grep -q '^REVB result pass' $(revb_eco_to)/logs/revb_check.log

# Show that the change's checks fail on a pin off the east edge, a fourth
# repeater, and a resized and a moved clocked cell
REVB_ECO_FAULTS ?= tests/cases/revb_eco_faults.tcl
top-revb-faults:
	@echo "srf: revision B ECO with faults into $(BUILD)/$(REVB_TO)_faults"
	@mkdir -p $(revb_eco_faults)/views
	@cp $(revb_eco_to)/views/*.lef $(revb_eco_to)/views/*.lib $(revb_eco_faults)/views/
	@$(call revb_eco_change,$(revb_eco_faults),$(CURDIR)/$(REVB_ECO_FAULTS)) | grep '^REVB check\|^fault:'
	@if grep -q '^REVB result pass' $(revb_eco_faults)/logs/revb_eco.log; then \
		echo "srf: the ECO passed with faults"; exit 1; fi
	@grep -q '^REVB check east_pins FAIL' $(revb_eco_faults)/logs/revb_eco.log
	@grep -q '^REVB check repeaters FAIL' $(revb_eco_faults)/logs/revb_eco.log
	@grep -q '^REVB check clock_untouched FAIL' $(revb_eco_faults)/logs/revb_eco.log
	@test ! -f $(revb_eco_faults)/objects/5_4_eco_patched.def
	@echo "srf: the ECO failed on its faults, as it must"

# Revision folders

# Revision A is copied out of the flow's folders, so that a later run of the
# flow leaves the start of revision B and its sign-off intact. Each copy is
# redone only when the content of its sources changes.
revb_results = 6_final.odb 6_final.gds 6_final.spef 6_final.sdc 6_final.v
revb_views = $(1).lef $(foreach corner,$(srf_corners),$(1)_$(corner).lib)
revb_partition_files = $(addprefix $(BUILD)/$(1)/results/,$(revb_results) 1_2_yosys.v) \
	$(addprefix $(BUILD)/$(1)/views/,$(call revb_views,$(1)))
revb_top_views = $(foreach partition,$(srf_partitions),$(call revb_views,$(partition)))
revb_top_files = $(addprefix $(srf_backend)/results/,$(revb_results)) $(BUILD)/srf/results/1_2_yosys.v \
	$(addprefix $(srf_backend)/own_views/,$(call revb_views,srf)) $(addprefix $(srf_backend_views)/,$(revb_top_views))
revb_partition_views = $(foreach partition,$(srf_partitions),$(addprefix $(BUILD)/$(partition)_revb/views/,$(call revb_views,$(partition))))

# A partition's revision B is a copy of its revision A. A target named in
# REVB_ECO_srf_bank or REVB_ECO_srf_hub runs after the copy, and must rewrite
# the copy's results and views. The copy, and the target, run again when
# revision A or the name changes.
# Neither partition changes: the hub's revision A layout meets the revision
# B memory budgets on sign-off's own parasitics (setup +43.0 ps, its worst
# path not a memory path) and its repair under them found no setup
# violation at its 25 ps margin (close-11), as the plan's memory paths built
# for 555 ps intend. REVB_ECO_srf_hub=hub-revb-eco runs that repair.
REVB_ECO_srf_bank ?=
REVB_ECO_srf_hub ?=
revb_eco_inputs_srf_bank = constraints/srf_bank.sdc
revb_eco_inputs_srf_hub = $(call eco_scripts,srf_hub) constraints/srf_hub_revb.sdc $(final_scripts) $(view_scripts)

define revb_partition
$(BUILD)/$(1)_reva/copy.sha: $(BUILD)/$(1)/views.done FORCE
	@$$(call stamp,$$@,$$(call revb_partition_files,$(1)))

$(BUILD)/$(1)_reva/copy.done: $(BUILD)/$(1)_reva/copy.sha
	@echo "$(1): revision A into $(BUILD)/$(1)_reva"
	rm -rf $(BUILD)/$(1)_reva/results $(BUILD)/$(1)_reva/views
	mkdir -p $(BUILD)/$(1)_reva/results $(BUILD)/$(1)_reva/views
	cp $(addprefix $(BUILD)/$(1)/results/,$(revb_results) 1_2_yosys.v) $(BUILD)/$(1)_reva/results/
	cp $(addprefix $(BUILD)/$(1)/views/,$(call revb_views,$(1))) $(BUILD)/$(1)_reva/views/
	touch $$@

$(BUILD)/$(1)_revb/eco.name: FORCE
	@mkdir -p $$(dir $$@)
	@echo '$$(REVB_ECO_$(1))' | cmp -s - $$@ || echo '$$(REVB_ECO_$(1))' > $$@

$(BUILD)/$(1)_revb/eco.sha: FORCE
	@$$(call stamp,$$@,$$(revb_eco_inputs_$(1)))

$(BUILD)/$(1)_revb/revb.done: $(BUILD)/$(1)_reva/copy.done $(BUILD)/$(1)_revb/eco.name $(BUILD)/$(1)_revb/eco.sha
	@echo "$(1): revision B from revision A$$(if $$(REVB_ECO_$(1)), and $$(REVB_ECO_$(1)))"
	rm -rf $(BUILD)/$(1)_revb/results $(BUILD)/$(1)_revb/views
	cp -r $(BUILD)/$(1)_reva/results $(BUILD)/$(1)_reva/views $(BUILD)/$(1)_revb/
	$$(if $$(REVB_ECO_$(1)),$$(MAKE) --no-print-directory $$(REVB_ECO_$(1)))
	$$(if $$(REVB_ECO_$(1)),,$$(call signoff_rc,$(1)_revb))
	touch $$@
endef

$(foreach partition,$(srf_partitions),$(eval $(call revb_partition,$(partition))))

# A level whose revision B no ECO changes (REVB_ECO_<level> empty) keeps
# revision A's layout. signoff's frozen check refuses a start that is the
# final layout itself, so for such a level this check stands in: every file
# of its revision B folder equals revision A's, byte for byte.
REVB_SAME_LEVELS = $(foreach partition,$(srf_partitions),$(if $(REVB_ECO_$(partition)),,$(partition)))

.PHONY: revb-same revb-same-faults
revb-same: $(foreach level,$(REVB_SAME_LEVELS),$(BUILD)/$(level)_revb/revb.done)
	@failed=""; \
	for level in $(REVB_SAME_LEVELS); do \
		bash scripts/revb_same.sh $(BUILD)/$${level}_reva $(BUILD)/$${level}_revb || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "revb-same: failed:$$failed"; exit 1; fi

# Show that the check fails on a changed byte and an added view, and cannot
# run without a database
revb-same-faults:
	bash tests/cases/revb_same_faults.sh

# Repair the hub's copy of revision A under the revision B memory budgets,
# with the clock tree and the unchanged cells held as in revision A's own
# repair, then write its final report, GDS and views. Revision A's routed
# database is the start, and its constraints the stock report's.
hub_revb = $(BUILD)/srf_hub_revb
orfs_hub_revb = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/backend.mk SRF_LEVEL=srf_hub \
	SRF_SDC=$(CURDIR)/$(hub_revb)/objects/srf_hub_revb_func.sdc \
	WORK_HOME=$(CURDIR)/$(hub_revb) \
	RESULTS_DIR=$(CURDIR)/$(hub_revb)/results \
	LOG_DIR=$(CURDIR)/$(hub_revb)/logs \
	REPORTS_DIR=$(CURDIR)/$(hub_revb)/reports \
	OBJECTS_DIR=$(CURDIR)/$(hub_revb)/objects \
	NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(BACKEND_DONT_USE)' \
	SRF_ECO_CLOCK_LEAVES=0

.PHONY: hub-revb-eco
hub-revb-eco:
	@echo "srf_hub: revision B repair in $(hub_revb)"
	rm -rf $(hub_revb)/logs $(hub_revb)/reports $(hub_revb)/objects
	mkdir -p $(hub_revb)/objects
	printf 'source %s\nsource %s\n' $(CURDIR)/constraints/srf_hub.sdc $(CURDIR)/constraints/srf_hub_revb.sdc \
		> $(hub_revb)/objects/srf_hub_revb_func.sdc
	cp $(hub_revb)/results/6_final.odb $(hub_revb)/results/5_route_unrepaired.odb
	cp $(hub_revb)/results/6_final.sdc $(hub_revb)/results/5_route.sdc
	$(call eco_steps,orfs_hub_revb,srf_hub,$(hub_revb),$(call route_cores,srf_hub))
	$(call orfs_hub_revb) NUM_CORES=$(call route_cores,srf_hub) do-finish do-gds
	@grep SUMMARY $(hub_revb)/logs/6_report.log
	cat constraints/srf_hub.sdc constraints/srf_hub_revb.sdc | grep -v '^set_driving_cell' \
		> $(hub_revb)/views/srf_hub_views.sdc
	$(call signoff_rc,srf_hub_revb)
	for corner in slow typ fast; do \
		$(call orfs_hub_revb) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner SRF_CORNER=$$corner SRF_SPEF_DIR=$(call signoff_rc_dir,srf_hub_revb) \
			SRF_VIEWS=$(CURDIR)/$(hub_revb)/views || exit 1; \
	done

# Copy the routed top with its synthesized netlist, its own views and the
# partition views that it was built on
$(BUILD)/srf_top_reva/copy.sha: $(srf_backend)/own_views.done FORCE
	@$(call stamp,$@,$(revb_top_files))

$(BUILD)/srf_top_reva/copy.done: $(BUILD)/srf_top_reva/copy.sha
	@echo "srf: revision A into $(BUILD)/srf_top_reva"
	rm -rf $(BUILD)/srf_top_reva/results $(BUILD)/srf_top_reva/own_views $(BUILD)/srf_top_reva/views
	mkdir -p $(BUILD)/srf_top_reva/results $(BUILD)/srf_top_reva/own_views $(BUILD)/srf_top_reva/views
	cp $(addprefix $(srf_backend)/results/,$(revb_results)) $(BUILD)/srf/results/1_2_yosys.v $(BUILD)/srf_top_reva/results/
	cp $(addprefix $(srf_backend)/own_views/,$(call revb_views,srf)) $(BUILD)/srf_top_reva/own_views/
	cp $(addprefix $(srf_backend_views)/,$(revb_top_views)) $(BUILD)/srf_top_reva/views/
	touch $@

# Take the revision B partitions' views
$(BUILD)/srf_top_revb/views.done: $(foreach partition,$(srf_partitions),$(BUILD)/$(partition)_revb/revb.done)
	@echo "srf: revision B partition views"
	rm -rf $(BUILD)/srf_top_revb/views
	mkdir -p $(BUILD)/srf_top_revb/views
	cp $(revb_partition_views) $(BUILD)/srf_top_revb/views/
	touch $@

# Run the top's ECO when revision A, the revision B views, or the ECO's
# scripts and constraints change. A copy with the same content does not
# start it again, since it takes hours.
revb_eco_inputs = flow/srf/config.mk flow/srf/backend.mk flow/srf/revb_eco.tcl flow/srf/revb_network.tcl \
	flow/srf/revb_eco_check.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl \
	flow/scripts/eco_extract.tcl \
	flow/scripts/partition_rc.tcl flow/scripts/layer_rc.tcl constraints/srf.sdc constraints/srf_revb.sdc

$(BUILD)/srf_top_revb/eco.sha: $(BUILD)/srf_top_reva/copy.done $(BUILD)/srf_top_revb/views.done FORCE
	@$(call stamp,$@,$(revb_eco_inputs) $(BUILD)/srf_top_reva/results/6_final.odb \
		$(BUILD)/srf_top_reva/results/6_final.spef $(addprefix $(BUILD)/srf_top_revb/views/,$(revb_top_views)))

$(BUILD)/srf_top_revb/eco.done: $(BUILD)/srf_top_revb/eco.sha
	$(MAKE) --no-print-directory top-revb REVB_FROM=srf_top_reva REVB_TO=srf_top_revb
	touch $@

# Copy the revision B partitions' GDS with their via cells renamed, as for
# revision A
revb_partition_gds = $(foreach partition,$(srf_partitions),$(BUILD)/srf_top_revb/partition_gds/$(partition).gds)
$(BUILD)/srf_top_revb/partition_gds/%.gds: $(BUILD)/%_revb/revb.done flow/scripts/gds_partition_copy.py
	mkdir -p $(dir $@)
	klayout -zz -r flow/scripts/gds_partition_copy.py \
		-rd input=$(BUILD)/$*_revb/results/6_final.gds -rd output=$@ -rd prefix=$*

# Final report, merged GDS, picture and own views of the revision B top. The
# stock report times the revision A constraints, which the top's 6_final.sdc
# holds; sign-off reads revision B's.
$(BUILD)/srf_top_revb/final.sha: FORCE
	@$(call stamp,$@,$(final_scripts) flow/srf/final_obstructions.tcl flow/scripts/partition_views.tcl \
		constraints/srf.sdc constraints/srf_revb.sdc)

$(BUILD)/srf_top_revb/final.done: $(BUILD)/srf_top_revb/eco.done $(BUILD)/srf_top_revb/final.sha $(revb_partition_gds)
	@echo "srf: final report, GDS and views of revision B"
	cp $(BUILD)/srf_top_revb/results/5_4_eco.odb $(BUILD)/srf_top_revb/results/5_route.odb
	cp $(BUILD)/srf_top_reva/results/6_final.sdc $(BUILD)/srf_top_revb/results/5_route.sdc
	$(call orfs_revb,$(revb_eco_to)) NUM_CORES=$(call route_cores,srf) \
		'ADDITIONAL_GDS=$(addprefix $(CURDIR)/,$(revb_partition_gds))' do-finish do-gds
	@grep SUMMARY $(BUILD)/srf_top_revb/logs/6_report.log
	QT_QPA_PLATFORM=offscreen SRF_ODB=$(revb_eco_to)/results/6_final.odb \
		SRF_IMAGE=$(CURDIR)/doc/figures/srf_revb_route.png \
		$(OPENROAD) -gui -no_init -no_splash $(CURDIR)/flow/scripts/route_image.tcl
	rm -rf $(BUILD)/srf_top_revb/own_views
	mkdir -p $(BUILD)/srf_top_revb/own_views
	cat constraints/srf.sdc constraints/srf_revb.sdc | grep -v '^set_driving_cell' \
		> $(BUILD)/srf_top_revb/own_views/srf_views.sdc
	$(call signoff_rc,srf_revb)
	for corner in slow typ fast; do \
		$(call orfs_revb,$(revb_eco_to)) NUM_CORES=$(call route_cores,srf) \
			run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner SRF_CORNER=$$corner SRF_SPEF_DIR=$(call signoff_rc_dir,srf_revb) \
			SRF_VIEW_DIR=$(revb_eco_to)/own_views || exit 1; \
	done
	touch $@

# Revision B of every level
revb_levels = $(foreach partition,$(srf_partitions),$(BUILD)/$(partition)_revb/revb.done) $(BUILD)/srf_top_revb/final.done
revb_files = $(foreach partition,$(srf_partitions),$(addprefix $(BUILD)/$(partition)_revb/results/,$(revb_results))) \
	$(revb_partition_views) \
	$(addprefix $(BUILD)/srf_top_revb/results/,$(revb_results)) \
	$(addprefix $(BUILD)/srf_top_revb/own_views/,$(call revb_views,srf))

.PHONY: revb signoff-revb
revb: $(revb_levels)
	@missing=""; \
	for file in $(revb_files); do \
		test -s $$file || { echo "revb: $$file is missing or empty"; missing=yes; }; \
	done; \
	test -z "$$missing"
	@echo "revb: every level of revision B is in place"

# Sign off every level of revision B, compare the clock trees with
# revision A, and compare each unchanged level's files with revision A's.
# Every run goes on after a failed one, and the target fails if any did.
signoff-revb: $(revb_levels)
	@failed=""; \
	for level in $(REVB_LEVELS); do \
		$(SIGNOFF) run signoff/$${level}_revb.toml --out $(BUILD)/signoff/$${level}_revb || failed="$$failed $${level}_revb"; \
	done; \
	$(MAKE) --no-print-directory clock-revb || failed="$$failed clock-revb"; \
	$(MAKE) --no-print-directory revb-same || failed="$$failed revb-same"; \
	if [ -n "$$failed" ]; then echo "signoff-revb: failed:$$failed"; exit 1; fi
