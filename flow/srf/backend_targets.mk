# Top level back end

# The back end runs in a folder of its own, from a copy of the placed top
srf_backend = $(BUILD)/srf_top
srf_backend_views = $(srf_backend)/views
srf_backend_scripts = flow/srf/backend.mk flow/srf/cts_partitions.tcl flow/srf/cts_repair.tcl \
	flow/srf/clock_arrivals.tcl flow/srf/report_clocks.tcl flow/scripts/partition_rc.tcl flow/scripts/report_stage.tcl

orfs_top_backend = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/srf/backend.mk \
	SRF_VIEWS=$(CURDIR)/$(srf_backend_views) \
	WORK_HOME=$(CURDIR)/$(srf_backend) \
	RESULTS_DIR=$(CURDIR)/$(srf_backend)/results \
	LOG_DIR=$(CURDIR)/$(srf_backend)/logs \
	REPORTS_DIR=$(CURDIR)/$(srf_backend)/reports \
	OBJECTS_DIR=$(CURDIR)/$(srf_backend)/objects \
	NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(BACKEND_DONT_USE)'

$(srf_backend)/views.sha: $(foreach p,$(srf_partitions),$(BUILD)/$(p)/cts.done) FORCE
	@$(call stamp,$@,flow/srf/abstract.tcl \
		$(foreach p,$(srf_partitions),$(BUILD)/$(p)/results/4_cts.odb $(BUILD)/$(p)/results/4_cts.sdc))

$(srf_backend)/cts.sha: FORCE
	@$(call stamp,$@,$(srf_backend_scripts) constraints/srf.sdc)

# Write the partitions' views from their clock tree databases, so that they
# carry the partitions' own insertion delay
$(srf_backend)/views.done: $(srf_backend)/views.sha
	@echo "srf: partition views with clock trees"
	@$(call srf_write_views,4_cts,$(srf_backend_views))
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

.PHONY: top-views-cts top-cts top-grt
top-views-cts: $(srf_backend)/views.done
top-cts: $(srf_backend)/cts.done
top-grt: $(srf_backend)/grt.done
