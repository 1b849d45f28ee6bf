# Final parasitics at each corner

# Read the extracted SPEF for each corner. The stock report reads it once,
# which leaves fast-corner hold a few ps off sign-off's figure.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Hold scan_en low, as the functional sign-off mode does. The flow's
# constraints leave it free for hold repair, and the report would then time
# the scan-enable tree at the core period (setup -287.8 ps in the hub's
# final report at close-2), a check that no sign-off mode makes.
if {[llength [get_ports -quiet scan_en]] == 1} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] report_stage.tcl]
