# Partition back end settings

# The partition's own settings up to placement come first. Make passes the
# partition's name as SRF_LEVEL.
include $(dir $(lastword $(MAKEFILE_LIST)))$(SRF_LEVEL)/config.mk

# Constraints, under a name that outlives the stages that unset SDC_FILE
export SRF_SDC := $(SDC_FILE)

# Clock tree
# The tree is built of SLVT BUFx12 alone, which keeps the insertion delay
# under 280 ps at the slow corner (LVT gave 292). The tree builder puts the
# clock gates on a tree of their own, and by default clusters them across
# 168 um, which spread their arrivals over 41 ps. Their clusters are kept
# within 20 um. Timing repair runs in the partition's own hook, once the
# constraints have been read again against the built tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 20
# The hub's gated FIFO entries each clock 256 registers in a column 110 um
# tall along the west edge. With the builder's own choice of cluster
# diameter (50) one leaf of entry 6 spanned 80 um and its routed slew was
# 63.2 ps against the 60 ps limit (signoff-4). Its leaves are kept within
# 30 um.
ifeq ($(SRF_LEVEL),srf_hub)
CTS_ARGS += -sink_clustering_max_diameter 30
endif
export PRE_CTS_TCL = $(SRF_SCRIPTS)/cts_detach_srams.tcl
export POST_CTS_TCL = $(SRF_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins, in ps. Hold keeps 10 ps, for the 4 to 6 ps by which a
# partition timed flat in the top is worse than alone, and for extraction.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(SRF_SCRIPTS)/partition_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(SRF_SCRIPTS)/report_stage.tcl

# Detailed routing
# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export POST_FINAL_REPORT_TCL = $(SRF_SCRIPTS)/final_parasitics.tcl
