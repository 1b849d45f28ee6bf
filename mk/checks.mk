# Project checks

CHECKS = $(BUILD)/checks
check_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(CORES)
check_partitions = srf_bank srf_hub
STA ?= sta

# Databases by stage. The clock tree exists from 4_cts on, and extracted
# parasitics only at 6_final, so earlier stages are timed on estimates.
CHECK_STAGE ?= 3_place
CLOCK_STAGE ?= 6_final
# The top's back end runs in a folder of its own from the clock tree on.
check_dir = $(BUILD)/$(if $(filter srf,$(1)),$(if $(filter 1_% 2_% 3_%,$(2)),srf,srf_top),$(1))
check_odb = $(call check_dir,$(1),$(2))/results/$(2).odb
check_spef = $(if $(filter 6_final,$(2)),$(call check_dir,$(1),$(2))/results/6_final.spef)

.PHONY: checks checks-xprop checks-xprop-netlist checks-scan checks-slvt checks-clock checks-flat checks-ir
# Run the targets $(2)-CASE for each case in $(1), whichever fails, then
# print $(3) with the failed cases and fail, or print $(4)
define each_case
@failed=""; \
for case in $(1); do \
	echo "$(2): $$case"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2)-$$case || failed="$$failed $$case"; \
done; \
if [ -n "$$failed" ]; then echo "$(3)$$failed"; exit 1; fi; \
echo "$(4)"
endef

# Every check runs, whichever fails, and the target fails if any did
check_cases = xprop xprop-netlist scan slvt clock port-reference flat ir
checks:
	$(call each_case,$(check_cases),checks,CHECKS FAIL:,CHECKS PASS every check)

# Four-state reset run on the RTL, and on netlists with the top's RTL
# around the partitions until the top has its own
checks-xprop:
	bash scripts/xprop_sim.sh --out $(CHECKS)/xprop/rtl

XPROP_LEVELS ?= $(check_partitions)
checks-xprop-netlist:
	bash scripts/xprop_sim.sh --out $(CHECKS)/xprop/$(CHECK_STAGE) \
		$(foreach level,$(XPROP_LEVELS),$(call check_odb,$(level),$(CHECK_STAGE)))

# Scan shift through every chain of each level. The top's run takes the
# partitions' databases as well.
SCAN_LEVELS ?= $(check_partitions)
checks-scan: $(addprefix checks-scan-,$(SCAN_LEVELS))

checks-scan-%:
	bash scripts/scan_shift.sh --out $(CHECKS)/scan/$* $(call check_odb,$*,$(CHECK_STAGE)) \
		$(if $(filter srf,$*),$(foreach level,$(check_partitions),$(call check_odb,$(level),$(CHECK_STAGE))))

# SLVT share of every level and of the whole. SLVT_SCOPE=levels leaves the
# whole out while the top has no database.
SLVT_SCOPE ?= whole
slvt_levels = $(if $(filter levels,$(SLVT_SCOPE)),$(check_partitions),srf $(check_partitions))
checks-slvt:
	SRF_SLVT_SCOPE=$(SLVT_SCOPE) \
	SRF_ODBS="$(foreach level,$(slvt_levels),$(call check_odb,$(level),$(CHECK_STAGE)))" \
		$(check_openroad) scripts/slvt_share.tcl

# Insertion delay and skew, the partitions first, since the top adds their
# figures to its own. A partition over its share still writes its figures,
# so the top is judged as well. Routed levels are read on sign-off's
# extraction (make's rc.done targets), as the views and the flat run are.
clock_corners = slow fast
clock_spef = $(if $(filter 6_final,$(CLOCK_STAGE)),$(call signoff_rc_dir,$(1))/@CORNER@.spef)
# One level's reading. Arguments: the partition (a shell variable in a
# loop), the corner, the figures' folder and a database in place of the
# partition's own; the top's takes the corner and the folder.
clock_partition_run = SRF_ODB=$(or $(4),$(BUILD)/$(1)/results/$(CLOCK_STAGE).odb) SRF_SPEF="$(call clock_spef,$(1))" \
	SRF_RC=flow/scripts/partition_rc.tcl SRF_SDC=constraints/$(1).sdc SRF_CORNER=$(2) SRF_CLOCK_DIR=$(3) \
	$(check_openroad) scripts/clock_tree.tcl
# A partition's reading that must write its figures, with its log beside
# them; its own verdict is not asked for. Arguments as clock_partition_run.
clock_partition_figures = $(call clock_partition_run,$(1),$(2),$(3),$(4)) > $(3)/$(1).log 2>&1; \
	grep 'port registers on' $(3)/$(1).log || { echo "faults: $(1) wrote no clock figures in $(3)"; exit 1; }
clock_top_run = SRF_ODB=$(call check_odb,srf,$(CLOCK_STAGE)) SRF_SPEF="$(call clock_spef,srf)" \
	SRF_LIBS="$(foreach level,$(check_partitions),$(BUILD)/$(level)/views/$(level)_$(1).lib)" \
	SRF_SDC=constraints/srf.sdc SRF_CORNER=$(1) SRF_CLOCK_DIR=$(2) \
	$(check_openroad) scripts/clock_tree.tcl
checks-clock:
	@failed=0; \
	for corner in $(clock_corners); do \
		for level in $(check_partitions); do \
			$(call clock_partition_run,$${level},$$corner,$(CHECKS)/clock) || failed=1; \
		done; \
		$(call clock_top_run,$$corner,$(CHECKS)/clock) || failed=1; \
	done; \
	exit $$failed

# Flat timing of the routed levels in each mode, setup and hold at both
# corners, on sign-off's extraction of each level (make's rc.done targets),
# the parasitics that the views and the top's sign-off read. In the shift
# mode scan_en must start timed paths.
flat_levels = srf $(check_partitions)
flat_modes = srf srf_shift
flat_run = SRF_LEVELS="$(foreach level,$(flat_levels),$(level)=$(call check_odb,$(level),6_final))" \
	SRF_SPEFS="$(foreach level,$(flat_levels),$(level)=$(call signoff_rc_dir,$(level))/@CORNER@.spef)" \
	$(STA) -no_init -exit -threads $(CORES) scripts/flat_timing.tcl
checks-flat:
	@failed=0; \
	for mode in $(flat_modes); do \
		for corner in slow fast; do \
			SRF_FLAT_TIMED="$$(test $$mode = srf_shift && echo scan_en)" SRF_SDC=constraints/$$mode.sdc SRF_CORNER=$$corner \
				SRF_FLAT_DIR=$(CHECKS)/flat/$${mode}_$$corner $(flat_run) || failed=1; \
		done; \
	done; \
	exit $$failed

# Port budgets as the flow reads them, in a session of both corners, as each
# stage from the clock tree on loads them, against sessions of one corner
# each, as sign-off reads them (scripts/port_reference.tcl and
# port_reference_compare.tcl). The late budgets at the slow corner and the
# early at the fast must agree at every port. The top is read at its clock
# tree stage by default, where its repair first times the ports against the
# tree.
PORT_REFERENCE_LEVEL ?= srf
PORT_REFERENCE_STAGE ?= 4_cts
PORT_REFERENCE_SDC ?= constraints/$(PORT_REFERENCE_LEVEL).sdc
PORT_REFERENCE_TOLERANCE ?= 0.05
port_reference_flow = $(if $(filter srf,$(PORT_REFERENCE_LEVEL)),$(orfs_top_backend),$(call orfs_backend,$(PORT_REFERENCE_LEVEL)))
# One session, whose table must be written, since ORFS's run target hides a
# script's failure. Arguments: the corners, the table and the constraints.
port_reference_run = rm -f $(2); \
	$(port_reference_flow) 'CORNERS=$(1)' run RUN_SCRIPT=$(CURDIR)/scripts/port_reference.tcl \
		RUN_LOG_NAME_STEM=port_reference_$(notdir $(basename $(2))) \
		SRF_ODB=$(abspath $(call check_odb,$(PORT_REFERENCE_LEVEL),$(PORT_REFERENCE_STAGE))) \
		SRF_PORT_SDC=$(abspath $(3)) SRF_PORT_TABLE=$(abspath $(2)); \
	test -s $(2) || { echo "PORT_REFERENCE FAIL no table from the session of $(1)"; exit 1; }
# The three sessions and the comparison. Arguments: the folder and the
# constraints.
port_reference_check = mkdir -p $(1); \
	$(call port_reference_run,slow fast,$(1)/both.txt,$(2)); \
	$(call port_reference_run,slow,$(1)/slow.txt,$(2)); \
	$(call port_reference_run,fast,$(1)/fast.txt,$(2)); \
	tclsh scripts/port_reference_compare.tcl $(1)/both.txt slow $(1)/slow.txt fast $(1)/fast.txt $(PORT_REFERENCE_TOLERANCE)
.PHONY: checks-port-reference faults-port-reference
checks-port-reference:
	@$(call port_reference_check,$(CHECKS)/port_reference/$(PORT_REFERENCE_LEVEL),$(PORT_REFERENCE_SDC))

# The same constraints with the reference register of at_mean_arrival over
# both corners and no offsets: must fail
faults-port-reference:
	mkdir -p $(CHECKS)/faults/port_reference
	@grep -q '^lassign .srf_port_reference' $(PORT_REFERENCE_SDC) || \
		{ echo "faults: $(PORT_REFERENCE_SDC) takes no budget from srf_port_reference"; exit 1; }
	sed -E 's/^lassign \[srf_port_reference ([a-z_]+)\] ([a-z_]+) ([a-z_]+) ([a-z_]+)$$/set \2 [at_mean_arrival \1]; set \3 0.0; set \4 0.0/' \
		$(PORT_REFERENCE_SDC) > $(CHECKS)/faults/port_reference/plain.sdc
	@! grep -q '^lassign .srf_port_reference' $(CHECKS)/faults/port_reference/plain.sdc || \
		{ echo "faults: the plain constraints still call srf_port_reference"; exit 1; }
	($(call port_reference_check,$(CHECKS)/faults/port_reference,$(CHECKS)/faults/port_reference/plain.sdc)) \
		> $(CHECKS)/faults/port_reference.log 2>&1; \
	$(call expect_exit,1,the port budgets of at_mean_arrival over both corners); \
	grep -q 'PORT_REFERENCE ERROR' $(CHECKS)/faults/port_reference.log || \
		{ echo "faults: the port budgets of at_mean_arrival over both corners MISSED: no port difference named"; exit 1; }

# The shift mode with scan_en held at 1: the flat run must find no path
# from scan_en and fail. Needs the routed levels.
.PHONY: faults-flat-scan-en
faults-flat-scan-en:
	mkdir -p $(CHECKS)/faults
	cat constraints/srf_shift.sdc tests/cases/shift_scan_en_held.sdc > $(CHECKS)/faults/shift_scan_en_held.sdc
	SRF_FLAT_TIMED=scan_en SRF_SDC=$(CHECKS)/faults/shift_scan_en_held.sdc SRF_CORNER=slow \
		SRF_FLAT_DIR=$(CHECKS)/faults/flat_scan_en $(flat_run) > $(CHECKS)/faults/flat_scan_en.log 2>&1; \
	$(call expect_exit,1,the shift mode with scan_en held); \
	grep 'FLAT ERROR scan_en starts no' $(CHECKS)/faults/flat_scan_en.log || \
		{ echo "faults: the shift mode with scan_en held MISSED: no path error for scan_en"; exit 1; }

# IR drop of every level added up from the sign-off reports
checks-ir:
	tclsh scripts/ir_split.tcl $(BUILD)/signoff

# Bad inputs. Every check must fail on its own with exit status 1, the
# status of a failed check, and the IR check also with status 2 on a level
# that has no measured drop.
expect_exit = status=$$?; \
	if [ $$status -eq $(1) ]; then echo "faults: $(2) gave exit status $(1), as it must"; \
	else echo "faults: $(2) MISSED, exit status $$status where $(1) was due"; exit 1; fi

fault_cases = xprop scan slvt clock clock-pin-slew clock-hierarchy port-reference ir
.PHONY: checks-faults $(addprefix faults-,$(fault_cases))
checks-faults:
	$(call each_case,$(fault_cases),faults,CHECKS_FAULTS FAIL not seen to fail:,CHECKS_FAULTS PASS every check failed on its bad input)

faults-xprop:
	bash scripts/xprop_sim.sh --patch tests/cases/xprop_bvalid_reset.patch \
		--out $(CHECKS)/faults/xprop; $(call expect_exit,1,the four-state run on the bvalid reset patch)

faults-scan:
	mkdir -p $(CHECKS)/faults
	SRF_ODB=$(call check_odb,srf_bank,$(CHECK_STAGE)) SRF_BAD_ODB=$(CHECKS)/faults/srf_bank_scan.odb \
		$(check_openroad) tests/cases/scan_faults.tcl
	bash scripts/scan_shift.sh --out $(CHECKS)/faults/scan $(CHECKS)/faults/srf_bank_scan.odb; \
		$(call expect_exit,1,the scan shift on broken chains)

faults-slvt:
	mkdir -p $(CHECKS)/faults
	SRF_ODB=$(call check_odb,srf_bank,$(CHECK_STAGE)) SRF_BAD_ODB=$(CHECKS)/faults/srf_bank_slvt.odb \
		$(check_openroad) tests/cases/slvt_swap.tcl
	SRF_SLVT_SCOPE=levels SRF_ODBS=$(CHECKS)/faults/srf_bank_slvt.odb \
		$(check_openroad) scripts/slvt_share.tcl; $(call expect_exit,1,the SLVT share just over the cap)

# The clock fault is judged against the same database without it, which
# must pass at that corner for the case to show anything
CLOCK_FAULT_CORNER ?= slow
clock_fault_run = SRF_ODB=$(1) SRF_SPEF="$(call clock_spef,srf_bank)" SRF_RC=flow/scripts/partition_rc.tcl \
	SRF_SDC=constraints/srf_bank.sdc SRF_CORNER=$(CLOCK_FAULT_CORNER) SRF_CLOCK_DIR=$(CHECKS)/faults/clock \
	$(check_openroad) scripts/clock_tree.tcl
faults-clock:
	mkdir -p $(CHECKS)/faults
	$(call clock_fault_run,$(call check_odb,srf_bank,$(CLOCK_STAGE))); \
		$(call expect_exit,0,the clock tree without the fault)
	SRF_ODB=$(call check_odb,srf_bank,$(CLOCK_STAGE)) SRF_BAD_ODB=$(CHECKS)/faults/srf_bank_clock.odb \
		$(check_openroad) tests/cases/clock_skew.tcl
	$(call clock_fault_run,$(CHECKS)/faults/srf_bank_clock.odb); \
		$(call expect_exit,1,the clock tree with a late branch)

# The partitions' figures written for a transition at their clock pins
# below what the top's feeds give: the top's reading must stop on it. Needs
# the routed levels. A partition's own reading fails on the plan's shares,
# so only its written figures are asked for.
CLOCK_PIN_FAULT = $(CHECKS)/faults/clock_pin
faults-clock-pin-slew:
	mkdir -p $(CLOCK_PIN_FAULT)
	@for level in $(check_partitions); do \
		SRF_CLOCK_PIN_SLEW=10 $(call clock_partition_figures,$${level},slow,$(CLOCK_PIN_FAULT)); \
	done
	$(call clock_top_run,slow,$(CLOCK_PIN_FAULT)) > $(CLOCK_PIN_FAULT)/srf.log 2>&1; \
		$(call expect_exit,1,the top's clock reading on figures for a 10 ps pin transition)
	grep 'slower than the' $(CLOCK_PIN_FAULT)/srf.log || \
		{ echo "faults: the top's clock reading MISSED: no pin transition error"; exit 1; }

# The bank with a late branch (the clock fault's database), read through
# the hierarchy: the top's reading must name the insertion delay or the
# skew over all levels, which it does not name without the fault. Needs the
# routed levels. Each reading fails on the plan's shares as well, so only
# the lines of the targets through the hierarchy are judged.
CLOCK_HIER_FAULT = $(CHECKS)/faults/clock_hierarchy
clock_hier_errors = CLOCK ERROR core_clk: (insertion delay .* through the hierarchy|skew .* over all levels)
faults-clock-hierarchy:
	rm -rf $(CLOCK_HIER_FAULT); mkdir -p $(CLOCK_HIER_FAULT)/good $(CLOCK_HIER_FAULT)/bad
	SRF_ODB=$(call check_odb,srf_bank,$(CLOCK_STAGE)) SRF_BAD_ODB=$(CLOCK_HIER_FAULT)/srf_bank_clock.odb \
		$(check_openroad) tests/cases/clock_skew.tcl
	@for level in $(check_partitions); do \
		$(call clock_partition_figures,$${level},slow,$(CLOCK_HIER_FAULT)/good); \
	done
	@$(call clock_partition_figures,srf_bank,slow,$(CLOCK_HIER_FAULT)/bad,$(CLOCK_HIER_FAULT)/srf_bank_clock.odb)
	cp $(CLOCK_HIER_FAULT)/good/srf_hub_slow.tcl $(CLOCK_HIER_FAULT)/bad/
	@$(call clock_top_run,slow,$(CLOCK_HIER_FAULT)/good) > $(CLOCK_HIER_FAULT)/good/srf.log 2>&1; \
	grep '^clock: whole' $(CLOCK_HIER_FAULT)/good/srf.log || \
		{ echo "faults: the top's clock reading without the fault did not run"; exit 1; }; \
	if grep -E '$(clock_hier_errors)' $(CLOCK_HIER_FAULT)/good/srf.log; then \
		echo "faults: the top's clock reading without the fault already misses the targets"; exit 1; fi
	@$(call clock_top_run,slow,$(CLOCK_HIER_FAULT)/bad) > $(CLOCK_HIER_FAULT)/bad/srf.log 2>&1; \
		$(call expect_exit,1,the top's clock reading with the bank's late branch)
	@grep '^clock: whole' $(CLOCK_HIER_FAULT)/bad/srf.log
	@grep -E '$(clock_hier_errors)' $(CLOCK_HIER_FAULT)/bad/srf.log || \
		{ echo "faults: the top's clock reading with the bank's late branch MISSED: no error through the hierarchy"; exit 1; }

faults-ir:
	tclsh scripts/ir_split.tcl tests/cases/ir_split/over; $(call expect_exit,1,the IR split over 2%)
	tclsh scripts/ir_split.tcl tests/cases/ir_split/unmeasured; $(call expect_exit,2,the IR split with a level unmeasured)

# Reorder the placed bank's scan chains with the mended reorder, with the
# chain end that it took before close-3, and with the sink count that it had
# before close-6. The first must keep every functional input and every scan
# output's driver; the reorder's own check must stop the second (FLW-0852),
# since that chain end moves functional inputs, and the third (FLW-0853),
# since it moves the scan outputs off their port buffers.
SCAN_REORDER_FAULT = $(BUILD)/scan_reorder_fault
scan_reorder_run = printf 'read_db %s\nset ::env(SRF_SCAN_CHAINS) 8\nsource %s\n' \
	$(BUILD)/srf_bank/results/3_place.odb $(1) > $(SCAN_REORDER_FAULT)/$(2).tcl && \
	$(OPENROAD) -exit -no_init -no_splash -threads $(CORES) $(SCAN_REORDER_FAULT)/$(2).tcl > $(SCAN_REORDER_FAULT)/$(2).log 2>&1
# Run a faulty reorder and expect its own check to stop it. Arguments: the
# fault case, its log's name, what it is, the check's line and its message
define scan_reorder_stopped
@if $(call scan_reorder_run,$(1),$(2)); then \
	echo "faults: $(3) passed its check"; exit 1; fi
@grep '$(4)' $(SCAN_REORDER_FAULT)/$(2).log | head -3
@grep -q '$(5)' $(SCAN_REORDER_FAULT)/$(2).log
@echo "faults: the scan reorder's check stopped $(3), as it must"
endef
.PHONY: scan-reorder-faults
scan-reorder-faults:
	rm -rf $(SCAN_REORDER_FAULT)
	mkdir -p $(SCAN_REORDER_FAULT)
	$(call scan_reorder_run,flow/scripts/scan_reorder.tcl,mended) || { tail -5 $(SCAN_REORDER_FAULT)/mended.log; exit 1; }
	@grep 'Scan reorder kept the driver of every functional input' $(SCAN_REORDER_FAULT)/mended.log
	$(call scan_reorder_stopped,tests/cases/scan_reorder_fault.tcl,faulty,the faulty reorder,Scan reorder moved,FLW-0852)
	@grep 'Scan reorder kept the driver of every scan output' $(SCAN_REORDER_FAULT)/mended.log
	$(call scan_reorder_stopped,tests/cases/scan_reorder_port_fault.tcl,port_faulty,the reorder that loses port buffers,Scan reorder moved scan_out,FLW-0853)
