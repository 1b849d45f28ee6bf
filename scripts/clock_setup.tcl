# Clock tree reading of one level at one corner

# The caller sets corner and level_odb and defines cannot_run. This leaves
# block, level and clocks set for the measurement.

# Read the libraries of the corner, the same files as the flow's, then the
# level
if {![dict exists {slow SS fast FF typ TT} $corner]} {
  cannot_run "unknown corner $corner"
}
set tag [dict get {slow SS fast FF typ TT} $corner]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit/asap7sc7p5t_[format $family $vt $tag]
  }
}
read_liberty $kit/fakeram_256x128.lib
if {[info exists ::env(SRF_LIBS)]} {
  foreach file $::env(SRF_LIBS) {
    if {![file exists $file]} {
      cannot_run "no partition view $file"
    }
    read_liberty $file
  }
}
if {![file exists $level_odb]} {
  cannot_run "no database $level_odb"
}
read_db $level_odb
set block [ord::get_db_block]
set level [$block getName]
read_sdc $::env(SRF_SDC)
set_propagated_clock [all_clocks]

# Stop where a clock port still drives registers, gates or macros directly
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clocks $name
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        incr direct
      }
    }
    if {$direct} {
      puts "CLOCK ERROR $name drives $direct sinks straight from its port"
      cannot_run "$level has no clock tree"
    }
  }
}

# Read the extracted parasitics, or estimate them from the placement
if {[info exists ::env(SRF_SPEF)] && $::env(SRF_SPEF) ne ""} {
  if {![file exists $::env(SRF_SPEF)]} {
    cannot_run "no parasitics $::env(SRF_SPEF)"
  }
  read_spef $::env(SRF_SPEF)
  puts "clock: $level at the $corner corner, parasitics from $::env(SRF_SPEF)"
} else {
  # Estimate with the level's own wire settings where SRF_RC names them,
  # as the flow does
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  if {[info exists ::env(SRF_RC)] && $::env(SRF_RC) ne ""} {
    source $::env(SRF_RC)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
  puts "clock: $level at the $corner corner, parasitics estimated from the placement, so the figures are estimates"
}
