# Final parasitics at each corner

# Read the extracted SPEF for each corner. The stock report reads it once,
# which leaves fast-corner hold a few ps off sign-off's figure.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] report_stage.tcl]
