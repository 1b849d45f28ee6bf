# Duqm-SRF top level

SRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRF_FLOW := $(SRF_ROOT)/flow/srf
SRF_VIEWS ?= $(SRF_ROOT)/build/srf/views
SRF_LEF_VIEWS ?= $(SRF_VIEWS)

export PLATFORM = asap7
export DESIGN_NAME = srf
export DESIGN_NICKNAME = srf

# Sources
# The partitions' RTL stays out. Synthesis takes srf_bank and srf_hub from their Liberty views, so
# they remain black boxes with exactly the ports of their layouts.
export VERILOG_FILES = $(SRF_ROOT)/rtl/srf_pkg.sv \
                       $(filter-out %/srf_pkg.sv %/srf_sram.sv $(SRF_ROOT)/rtl/srf_bank% $(SRF_ROOT)/rtl/srf_hub%, \
                         $(sort $(wildcard $(SRF_ROOT)/rtl/*.sv)))
export SDC_FILE = $(SRF_ROOT)/constraints/srf.sdc
export SYNTH_HDL_FRONTEND = slang

# Partitions as hardened blocks
# The views are abstracts of the partitions' own databases, with one Liberty file per corner.
# Synthesis and placement time the partitions on their placement views, whose clock tree delay
# is zero, but the database takes its outlines and obstructions from the routed partitions'
# abstracts, since the routed metal reaches closer to the partitions' edges.
export ADDITIONAL_LEFS = $(SRF_LEF_VIEWS)/srf_bank.lef \
                         $(SRF_LEF_VIEWS)/srf_hub.lef
export ADDITIONAL_LIBS = $(SRF_VIEWS)/srf_bank_slow.lib \
                         $(SRF_VIEWS)/srf_hub_slow.lib

# Libraries and corners
# The same threshold voltages as the partitions, LVT first for flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(SRF_VIEWS)/srf_bank_slow.lib \
                        $(SRF_VIEWS)/srf_hub_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(SRF_VIEWS)/srf_bank_fast.lib \
                        $(SRF_VIEWS)/srf_hub_fast.lib

# Synthesis
# As in the partitions, the stock adder map and ABC give slower logic at this clock.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1066

# Floorplan
# The outline is an L: the arm along y 0 to 320 and the foot at its west end up to y 370. The arm is
# 6 + 4 x 101 + 3 x 8 + 10 = 444 um long, the port ring, four banks, three channels and the east end.
# The foot is 6 + 63.6 + 20 = 89.6 um wide, the port ring, the hub and the corridor east of it. The
# floorplan script stops if the partitions' views no longer give these edges.
export DIE_AREA = 0 0 444 0 444 320 89.6 320 89.6 370 0 370
# The core stays 18 sites and 4 rows inside every edge, so the outer rails lie within the die.
export CORE_AREA = 0.972 1.08 443.028 1.08 443.028 318.92 88.628 318.92 88.628 368.92 0.972 368.92
export FOOTPRINT_TCL = $(SRF_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SRF_FLOW)/pdn.tcl
# Fix the grant registers at the banks' grant pins once the rows are cut
export POST_PDN_TCL = $(SRF_FLOW)/post_pdn.tcl

# Scan
# The top's own flops become scan flops after the floorplan. After global
# placement each core chain runs through the hub and the four banks in turn,
# then through the top's core flops. The control flops make a chain of their own.
export POST_FLOORPLAN_TCL = $(SRF_ROOT)/flow/scripts/scan_swap.tcl
export SRF_SCAN_CHAINS = 8
# The constraints hold scan_en low unless this is set. Left free, its net to
# every scan flop gets buffers, and hold repair covers the shift paths.
export SRF_SCAN_FREE = 1

# Parasitics
# Every stage estimates wires with the layer figures fitted to extraction.
export LAYER_PARASITICS_FILE = $(SRF_ROOT)/flow/scripts/partition_rc.tcl

# Placement
# Cells fill about 2% of the top's rows, and its wiring crowds where the partitions' buses meet, which
# inflating cells cannot relieve. Routability-driven placement took 17 minutes here, against 3 without.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(SRF_FLOW)/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(SRF_ROOT)/flow/scripts/supply_connect.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
