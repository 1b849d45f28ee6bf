# Hub partition

export DESIGN_NAME = srf_hub
export DESIGN_NICKNAME = srf_hub
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
export VERILOG_FILES = $(SRF_ROOT)/rtl/srf_pkg.sv \
                       $(SRF_ROOT)/rtl/srf_clock_gate.sv \
                       $(sort $(wildcard $(SRF_ROOT)/rtl/srf_hub*.sv))
export SDC_FILE = $(SRF_ROOT)/constraints/srf_hub.sdc

# Floorplan
# The core starts 18 sites and 4 rows inside the die and holds 1371 sites
# by 603 rows.
export DIE_AREA = 0 0 76 165
export CORE_AREA = 0.972 1.08 75.006 163.89

# Placement
export SRF_PIN_TCL = $(SRF_SCRIPTS)/hub_pins.tcl
export PLACE_DENSITY = 0.60
