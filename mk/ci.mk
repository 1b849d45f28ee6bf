# Continuous integration targets

.PHONY: ci check-placed-bank

ci:
	bash scripts/ci.sh

# Hold a placed partition to its constraints, macros and supplies
SRF_CHECK_ODB ?= $(BUILD)/srf_bank/results/3_3_place_gp.odb
SRF_CHECK_SDC ?= constraints/srf_bank.sdc
check-placed-bank:
	$(call orfs,srf_bank) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
		RUN_LOG_NAME_STEM=check_placed SRF_ODB=$(CURDIR)/$(SRF_CHECK_ODB) \
		SRF_SDC=$(CURDIR)/$(SRF_CHECK_SDC)
