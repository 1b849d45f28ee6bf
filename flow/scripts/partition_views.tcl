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

# Load the routed level and sign-off's extraction of this corner, so that a
# level above is timed on the parasitics that signed this one off
read_db $::env(RESULTS_DIR)/6_final.odb
if {![info exists ::env(SRF_SPEF_DIR)]} {
  error "Views: SRF_SPEF_DIR names no folder of sign-off's extraction"
}
set spef [file join $::env(SRF_SPEF_DIR) [dict get {slow SS typ TT fast FF} $corner].spef]
if {![file exists $spef]} {
  error "Views: no sign-off extraction at $spef"
}
read_spef $spef
puts "Views: parasitics from $spef"

# Read the constraints without the driving cell. scan_en stays free, so the
# view keeps the shift arcs for the top's scan mode.
set ::clock_tree_built 1
read_sdc $views/${level}_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view, then its check arcs again with the level's derates
# and over the transitions at its pins (view_ocv.tcl), and the abstract once
source [file join [file dirname [info script]] view_ocv.tcl]
set view $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view
set tables [view_ocv_tables]
set worst {0.0 0.0 0.0 0.0}
dict for {port table} $tables {
  set worst [lmap kept $worst rows $table {expr {max($kept, [lindex $rows 0 0])}}]
}
puts [format "Views: worst margin at ideal transitions: setup %.2f/%.2f ps, hold %.2f/%.2f ps (rise/fall)" {*}$worst]
puts "Views: [view_ocv_apply $view $tables] check arcs written with the level's derates"
puts "Views: wrote $view"
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Views: wrote $views/$level.lef"
}
