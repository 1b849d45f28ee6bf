# Partition views for the top

set level $::env(DESIGN_NAME)
set corner $::env(SRF_CORNER)
# The top writes its own views into a folder apart from the partitions' views
# that it reads
set views [expr {[info exists ::env(SRF_VIEW_DIR)] ? $::env(SRF_VIEW_DIR) : $::env(SRF_VIEWS)}]
puts "Views: $level at the $corner corner"

# Read the Liberty of this corner alone. With several corners loaded, the
# fast view would get the slow clock-to-output. The SRAM has a typical view
# only, which every corner reads. At the top, the partitions' views of this
# corner replace their slow ones.
set libraries [dict get [list slow $::env(WC_NLDM_LIB_FILES) typ $::env(TC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES)] $corner]
if {[info exists ::env(ADDITIONAL_LIBS)]} {
  foreach library $::env(ADDITIONAL_LIBS) {
    regsub {_slow\.lib$} $library "_$corner.lib" library
    lappend libraries $library
  }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

# Load the routed partition and its extracted parasitics
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without the driving cell. scan_en stays free, so the
# view keeps the shift arcs for the top's scan mode.
set ::clock_tree_built 1
read_sdc $views/${level}_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view, and the abstract once
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "Views: wrote $views/${level}_$corner.lib"
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Views: wrote $views/$level.lef"
}
