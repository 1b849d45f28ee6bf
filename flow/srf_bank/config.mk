# Bank partition

export DESIGN_NAME = srf_bank
export DESIGN_NICKNAME = srf_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
export VERILOG_FILES = $(SRF_ROOT)/rtl/srf_pkg.sv \
                       $(SRF_ROOT)/rtl/srf_sram.sv \
                       $(SRF_ROOT)/rtl/srf_clock_gate.sv \
                       $(sort $(wildcard $(SRF_ROOT)/rtl/srf_bank*.sv))
export SDC_FILE = $(SRF_ROOT)/constraints/srf_bank.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
# The core starts 18 sites and 8 rows inside the die and holds 1908 sites
# by 673 rows. Its lower edge at 2.16 um lies on both the row and the M4
# track grid, so the SRAMs sit flush with it with their pins on track.
export DIE_AREA = 0 0 105 185
export CORE_AREA = 0.972 2.16 104.004 183.87
export MACRO_PLACEMENT_TCL = $(SRF_SCRIPTS)/bank_macros.tcl

# Placement
export SRF_PIN_TCL = $(SRF_SCRIPTS)/bank_pins.tcl
export PLACE_DENSITY = 0.55
