# Extraction and timing of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
set_thread_count $::env(NUM_CORES)
eco_progress "loading $::env(SRF_ECO_INPUT)"

# Extract the routed wires. The database is not written afterwards, because
# extraction encodes every wire afresh and the router would then read them
# back as faults all over the die.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[file extension $::env(SRF_ECO_INPUT)] eq ".def"} {
  # Take the spliced design from the routing session as the repaired
  # database, with every net's global route as the repair left it, which a
  # further repair pass needs (vias included, which read_guides loses)
  eco_read_def $::env(OBJECTS_DIR)/$::env(SRF_ECO_INPUT)
  set guides [eco_read_global_routes [ord::get_db_block] $::env(OBJECTS_DIR)/5_4_eco_global_routes.txt]
  puts "ECO: $guides global route boxes read with their vias"

  # Restore the level's routing layers and the pins' access points, which a
  # design read from DEF has lost. The global router puts each pin of a
  # routed net at an access point that its route covers; without them
  # 15,351 of the bank's 86,658 pins sat in another grid cell than in the
  # routed database before repair, and the next pass's repair stopped on a
  # net that its route did not reach (RSZ-0074). With them 13 differed, all
  # on nets that the repair had changed (close-10).
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  eco_pin_access

  # Restore the supply connection rules that every level's power grid stage
  # sets, which a design read from DEF has lost too: without them the next
  # pass's global_connect left its new cells and fill without supplies
  # (116,506 supply pins on the bank, signoff-16; close-10)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  # Restore the technology's stored parasitics from the routed database
  source $::env(OBJECTS_DIR)/5_4_eco_technology.tcl
  set vias {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend vias [$layer getName]=[$layer getResistance]
    }
  }
  puts "ECO: via resistance restored, $vias"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  eco_progress "wrote 5_4_eco.odb"
} else {
  read_db $::env(RESULTS_DIR)/$::env(SRF_ECO_INPUT)
  eco_write_technology $::env(OBJECTS_DIR)/5_4_eco_technology.tcl
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SRF_ECO_SPEF)
eco_progress "wrote $::env(SRF_ECO_SPEF)"

# Time it as sign-off does
eco_read_constraints $::env(SRF_ECO_SPEF)
set figures [eco_report [file rootname $::env(SRF_ECO_INPUT)]]
eco_progress "timed $::env(SRF_ECO_INPUT)"

# Compare the clock arrivals with those of the routed database before repair
set when [file rootname $::env(SRF_ECO_INPUT)]
if {[file exists $::env(REPORTS_DIR)/5_4_eco_clock_5_route_unrepaired.txt] && $when ne "5_route_unrepaired"} {
  dict set figures clock_change [eco_clock_change 5_route_unrepaired $when]
}

eco_summary $when $figures

# Count the checks that the database misses: setup and hold at each corner
# in both modes, and slew and capacitance. None left ends the repair.
set violations 0
dict for {name value} $figures {
  if {([regexp {_wns_} $name] && $value < 0) || ([string match *_pins $name] && $value > 0)} {
    puts "ECO: $when misses $name ($value)"
    incr violations
  }
}
puts "SUMMARY eco_${when}_violations $violations"

# Count the router's markers. A design read from DEF carries none, and the
# routing session reports the faults of its new wires itself.
if {[file extension $::env(SRF_ECO_INPUT)] ne ".def"} {
  set faults 0
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category ne "NULL"} {
    set faults [$category getMarkerCount]
  }
  puts "SUMMARY eco_faults_recorded $faults"
}
