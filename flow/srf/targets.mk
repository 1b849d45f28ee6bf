# Top level flow

srf_rtl = $(wildcard rtl/*.sv)
srf_partitions = srf_bank srf_hub
srf_corners = slow fast typ
srf_views = $(BUILD)/srf/views
# The back end runs in a folder of its own, from a copy of the placed top
srf_backend = $(BUILD)/srf_top
srf_backend_views = $(srf_backend)/views

# Inputs of each stage
srf_view_inputs = flow/srf/abstract.tcl \
	$(foreach p,$(srf_partitions),$(BUILD)/$(p)/results/3_place.odb $(BUILD)/$(p)/results/3_place.sdc)
srf_floorplan_inputs = flow/srf/floorplan.tcl flow/srf/pins.tcl flow/srf/pdn.tcl flow/scripts/scan_swap.tcl flow/srf/grant_place.tcl \
	flow/srf/post_pdn.tcl flow/srf/pdn_junction.tcl
srf_place_inputs = flow/srf/global_place_hook.tcl flow/srf/scan_stitch.tcl flow/scripts/scan_ports.tcl \
	flow/scripts/supply_connect.tcl flow/scripts/partition_rc.tcl flow/scripts/layer_rc.tcl
srf_report_inputs = flow/srf/report_place.tcl

$(BUILD)/srf/synth.sha: FORCE
	@$(call stamp,$@,$(srf_rtl) flow/srf/config.mk constraints/srf.sdc)

$(BUILD)/srf/views.sha: $(foreach p,$(srf_partitions),$(BUILD)/$(p)/place.done) FORCE
	@$(call stamp,$@,$(srf_view_inputs))

$(BUILD)/srf/floorplan.sha: FORCE
	@$(call stamp,$@,$(srf_floorplan_inputs))

$(BUILD)/srf/place.sha: FORCE
	@$(call stamp,$@,$(srf_place_inputs))

$(BUILD)/srf/report.sha: FORCE
	@$(call stamp,$@,$(srf_report_inputs))

# Write views of the partitions' databases of one stage ($(1)) into a folder
# ($(2)), one corner per session, the sessions side by side. Only the typical
# session writes the LEF. A '#' would start a comment here, so the shell's
# prefix removal takes it from srf_hash.
srf_hash := \#
srf_write_views = \
	mkdir -p $(2)/logs; \
	pids=""; \
	for p in $(srf_partitions); do \
		for c in $(srf_corners); do \
			SRF_PARTITION=$$p SRF_CORNER=$$c SRF_VIEWS=$(CURDIR)/$(2) \
			SRF_ODB=$(CURDIR)/$(BUILD)/$$p/results/$(1).odb \
			SRF_SDC=$(CURDIR)/$(BUILD)/$$p/results/$(1).sdc \
			FLOW_HOME=$(FLOW_HOME) \
			$(OPENROAD) -exit -no_splash -threads 1 flow/srf/abstract.tcl \
			> $(2)/logs/$${p}_$$c.log 2>&1 & \
			pids="$$pids $$!:$${p}_$$c"; \
		done; \
	done; \
	failed=0; \
	for entry in $$pids; do \
		if ! wait $${entry%%:*}; then \
			tail -20 $(2)/logs/$${entry$(srf_hash)*:}.log; \
			echo "srf: view $${entry$(srf_hash)*:} failed"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Write the placed partitions' views
$(BUILD)/srf/views.done: $(BUILD)/srf/views.sha
	@echo "srf: partition views"
	@$(call srf_write_views,3_place,$(srf_views))
	touch $@

# Synthesize the top with the partitions as black boxes from their views
$(BUILD)/srf/synth.done: $(BUILD)/srf/synth.sha $(BUILD)/srf/views.done
	@echo "srf: synthesis"
	rm -rf $(BUILD)/srf/results $(BUILD)/srf/logs $(BUILD)/srf/reports $(BUILD)/srf/objects
	$(call orfs,srf) do-yosys-canonicalize do-yosys
	touch $@

# Build the database on the routed partitions' abstracts, then floorplan
srf_place_flow = $(call orfs,srf) SRF_LEF_VIEWS=$(CURDIR)/$(srf_backend_views)
$(BUILD)/srf/floorplan.done: $(BUILD)/srf/synth.done $(BUILD)/srf/floorplan.sha $(srf_backend)/views.done
	@echo "srf: floorplan"
	$(srf_place_flow) clean_floorplan clean_place
	$(srf_place_flow) do-1_synth do-floorplan
	touch $@

$(BUILD)/srf/place.done: $(BUILD)/srf/floorplan.done $(BUILD)/srf/place.sha
	@echo "srf: placement"
	$(srf_place_flow) clean_place
	$(srf_place_flow) do-place
	touch $@

$(BUILD)/srf/report.done: $(BUILD)/srf/place.done $(BUILD)/srf/report.sha
	@echo "srf: placement report"
	$(srf_place_flow) SRF_REPORT=$(CURDIR)/$(BUILD)/srf/reports/place_summary.txt \
		run RUN_SCRIPT=$(CURDIR)/flow/srf/report_place.tcl
	touch $@

# Draw the placed layout
srf_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach p,$(srf_partitions),$(CURDIR)/$(srf_views)/$(p).lef)

doc/figures/srf_place.png: $(BUILD)/srf/report.done flow/srf/layout_image.py
	mkdir -p $(dir $@)
	klayout -zz -r flow/srf/layout_image.py \
		-rd def_file=$(CURDIR)/$(BUILD)/srf/results/3_place.def \
		-rd "lefs=$(srf_lefs)" -rd out=$@ -rd width=690 -rd height=555

.PHONY: top top-views top-synth top-image
top: $(BUILD)/srf/report.done
top-synth: $(BUILD)/srf/synth.done
top-views: $(BUILD)/srf/views.done
top-image: doc/figures/srf_place.png

# Judge the constraints and taps of the placed top
.PHONY: top-early
top-early: $(BUILD)/srf/report.done
	$(SIGNOFF) run signoff/srf.toml --early $(BUILD)/srf/results/3_place.odb
