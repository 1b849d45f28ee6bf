# Clock tree reading of one level at one corner

# The caller sets corner and level_odb and defines cannot_run. This leaves
# block, level, clocks, partitions (instance to master), top_level and
# clock_pin_slew (a partition's) set for the measurement.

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

# Find the partition instances, whose clock pins end the top's tree. A
# level that holds partitions is the top.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    dict set partitions [$inst getName] [$master getName]
  }
}
set top_level [expr {[dict size $partitions] > 0}]

# A partition's clock pins are driven by the top's feed buffers, whose delay
# the top's reading counts up to each pin. The partition's constraints give
# every input a driving cell, which on a clock port would count a second,
# virtual driver into the partition's figures (22 ps late at the slow corner
# on the bank). A partition is therefore read with no driving cell on its
# clock ports, and with a transition there that bounds what the top's feeds
# give at the partitions' pins (17.1 to 23.4 ps slow, 10.4 to 13.9 ps fast,
# on the routed top of close-15). The top's reading fails where a pin sees a
# slower transition than the partition's figures assume. SRF_CLOCK_PIN_SLEW
# replaces the bound, for the check's bad input.
set clock_pin_slew ""
if {!$top_level} {
  set clock_pin_slew [dict get {slow 25.0 fast 15.0 typ 20.0} $corner]
  if {[info exists ::env(SRF_CLOCK_PIN_SLEW)] && $::env(SRF_CLOCK_PIN_SLEW) ne ""} {
    set clock_pin_slew $::env(SRF_CLOCK_PIN_SLEW)
  }
  set ::srf_driven_ports {}
  rename set_driving_cell srf_sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set free [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set kept {}
    foreach port $ports {
      if {[get_full_name $port] in $free} {
        lappend kept $port
        lappend ::srf_driven_ports [get_full_name $port]
      }
    }
    if {[llength $kept]} {
      srf_sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
}
read_sdc $::env(SRF_SDC)
if {!$top_level} {
  rename set_driving_cell {}
  rename srf_sdc_set_driving_cell set_driving_cell
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {![llength [get_ports -quiet $name]]} {
        continue
      }
      if {$name in $::srf_driven_ports} {
        cannot_run "clock port $name was given a driving cell before its clock was created"
      }
      set_input_transition $clock_pin_slew [get_ports $name]
    }
  }
}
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

# Read the extracted parasitics, or estimate them from the placement. An
# @CORNER@ in the path stands for the corner's tag in sign-off's extraction.
if {[info exists ::env(SRF_SPEF)] && $::env(SRF_SPEF) ne ""} {
  set spef [string map [list @CORNER@ $tag] $::env(SRF_SPEF)]
  if {![file exists $spef]} {
    cannot_run "no parasitics $spef"
  }
  read_spef $spef
  puts "clock: $level at the $corner corner, parasitics from $spef"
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
