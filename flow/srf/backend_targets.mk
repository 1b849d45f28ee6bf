# Top level back end

srf_routed_views = $(foreach p,$(srf_partitions),$(BUILD)/$(p)/views/$(p).lef \
	$(foreach c,$(srf_corners),$(BUILD)/$(p)/views/$(p)_$(c).lib))
srf_backend_scripts = flow/srf/backend.mk flow/srf/cts_partitions.tcl flow/srf/cts_repair.tcl flow/srf/cts_leaves.tcl \
	flow/srf/clock_arrivals.tcl flow/srf/partition_feeds.tcl flow/srf/report_clocks.tcl flow/scripts/partition_rc.tcl flow/scripts/layer_rc.tcl \
	flow/scripts/report_stage.tcl

orfs_top_backend = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/srf/backend.mk \
	SRF_VIEWS=$(CURDIR)/$(srf_backend_views) \
	WORK_HOME=$(CURDIR)/$(srf_backend) \
	RESULTS_DIR=$(CURDIR)/$(srf_backend)/results \
	LOG_DIR=$(CURDIR)/$(srf_backend)/logs \
	REPORTS_DIR=$(CURDIR)/$(srf_backend)/reports \
	OBJECTS_DIR=$(CURDIR)/$(srf_backend)/objects \
	NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(BACKEND_DONT_USE)' \
	SRF_ECO_LEVEL_TCL=$(CURDIR)/flow/srf/eco_partition_clocks.tcl

$(srf_backend)/views.sha: $(foreach p,$(srf_partitions),$(BUILD)/$(p)/views.done) FORCE
	@$(call stamp,$@,$(srf_routed_views))

$(srf_backend)/cts.sha: FORCE
	@$(call stamp,$@,$(srf_backend_scripts) constraints/srf.sdc)

$(srf_backend)/eco.sha: FORCE
	@$(call stamp,$@,$(call eco_scripts,srf))

$(srf_backend)/final.sha: FORCE
	@$(call stamp,$@,$(final_scripts) flow/srf/final_obstructions.tcl)

# Take the routed partitions' views, written by each partition's flow one
# corner a session from its extracted parasitics. Views of the clock tree
# databases carry a longer insertion delay than the routed partitions, and a
# top balanced to them misses hold on the final views.
$(srf_backend)/views.done: $(srf_backend)/views.sha
	@echo "srf: routed partition views"
	rm -rf $(srf_backend_views)
	mkdir -p $(srf_backend_views)
	cp $(srf_routed_views) $(srf_backend_views)/
	touch $@

# Build the clock tree from a copy of the placed top
$(srf_backend)/cts.done: $(BUILD)/srf/place.done $(srf_backend)/views.done $(srf_backend)/cts.sha
	@echo "srf: clock tree"
	rm -rf $(srf_backend)/results $(srf_backend)/logs $(srf_backend)/reports $(srf_backend)/objects
	mkdir -p $(srf_backend)/results
	cp $(BUILD)/srf/results/3_place.odb $(BUILD)/srf/results/3_place.sdc $(srf_backend)/results/
	$(call orfs_top_backend) do-cts
	@grep SUMMARY $(srf_backend)/logs/4_1_cts.log
	touch $@

# Route globally
$(srf_backend)/grt.done: $(srf_backend)/cts.done
	@echo "srf: global routing"
	$(call orfs_top_backend) do-5_1_grt
	@grep SUMMARY $(srf_backend)/logs/5_1_grt.log
	touch $@

# Route, fill, and write the final report and the GDS with the partitions'
# layouts merged in
$(srf_backend)/route.done: $(srf_backend)/grt.done
	@echo "srf: detailed routing and fill cells"
	$(call orfs_top_backend) NUM_CORES=$(call route_cores,srf) \
		DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair timing and slew after routing, as in the partitions: extract,
# repair in the sign-off modes with the clock tree held, and route the whole
# design again with the changed nets unwired
$(srf_backend)/eco.done: $(srf_backend)/route.done $(srf_backend)/eco.sha
	@echo "srf: repair after routing"
	$(call eco_steps,orfs_top_backend,srf,$(srf_backend),$(call route_cores,srf))
	touch $@

# Copy the partitions' GDS with their via cells renamed, since the merge adds
# the shapes of equally named cells together
srf_partition_gds = $(foreach p,$(srf_partitions),$(srf_backend)/partition_gds/$(p).gds)
$(srf_backend)/partition_gds/%.gds: $(BUILD)/%/final.done flow/scripts/gds_partition_copy.py
	mkdir -p $(dir $@)
	klayout -zz -r flow/scripts/gds_partition_copy.py \
		-rd input=$(BUILD)/$*/results/6_final.gds -rd output=$@ -rd prefix=$*

$(srf_backend)/final.done: $(srf_backend)/eco.done $(srf_backend)/final.sha $(srf_partition_gds)
	@echo "srf: final report and GDS"
	$(call orfs_top_backend) NUM_CORES=$(call route_cores,srf) do-finish
	$(call orfs_top_backend) NUM_CORES=$(call route_cores,srf) do-gds
	@grep SUMMARY $(srf_backend)/logs/6_report.log
	QT_QPA_PLATFORM=offscreen SRF_ODB=$(CURDIR)/$(srf_backend)/results/6_final.odb \
		SRF_IMAGE=$(CURDIR)/doc/figures/srf_route.png \
		$(OPENROAD) -gui -no_init -no_splash $(CURDIR)/flow/scripts/route_image.tcl
	touch $@

# Sign-off's extraction of the routed top, which its own views read
$(srf_backend)/rc.sha: FORCE
	@$(call stamp,$@,signoff/srf.toml signoff/srf.limits.toml)

$(srf_backend)/rc.done: $(srf_backend)/final.done $(srf_backend)/rc.sha
	@echo "srf: sign-off's extraction"
	$(call signoff_rc,srf)
	touch $@

# Write the top's own views for the chip, one corner a session, on sign-off's
# extraction
$(srf_backend)/own_views.done: $(srf_backend)/final.done $(srf_backend)/rc.done flow/scripts/partition_views.tcl flow/scripts/view_ocv.tcl constraints/srf.sdc
	@echo "srf: views"
	mkdir -p $(srf_backend)/own_views
	grep -v '^set_driving_cell' constraints/srf.sdc > $(srf_backend)/own_views/srf_views.sdc
	for corner in slow typ fast; do \
		$(call orfs_top_backend) NUM_CORES=$(call route_cores,srf) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner SRF_CORNER=$$corner SRF_SPEF_DIR=$(call signoff_rc_dir,srf) \
			SRF_VIEW_DIR=$(CURDIR)/$(srf_backend)/own_views || exit 1; \
	done
	touch $@

.PHONY: top-views-routed top-cts top-grt top-eco top-route
top-views-routed: $(srf_backend)/views.done
top-cts: $(srf_backend)/cts.done
top-grt: $(srf_backend)/grt.done
top-eco: $(srf_backend)/eco.done
top-route: $(srf_backend)/final.done
