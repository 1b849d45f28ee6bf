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
