# Detailed routing of the repaired design

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
set_thread_count $::env(NUM_CORES)
eco_progress "loading 5_4_eco_patched.odb"

# The repair session wrote the patched design with every net's global route:
# the changed nets have theirs from the incremental global route and no wire,
# the others keep their wires.
source_env_var_if_exists PLATFORM_TCL
read_db $::env(OBJECTS_DIR)/5_4_eco_patched.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set changed [eco_changed_nets]

# Remove the wires of the nets that an earlier run of this step added to the
# changed nets (pins without access point)
set unwired 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the patched design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
eco_progress "[dict size $changed] nets to route, $unwired of them unwired here"

# Route the whole design with the flow's router settings. The router then
# routes the nets without a wire and checks every new wire against every
# other net's wires as they are. Holding the other nets as special wires in
# a cropped design instead hid corner spacing and end-of-line faults against
# them (the hub's repair at signoff-3 and signoff-4). The router may move
# other nets' wires where it repairs a fault.
set settings {}
append_env_var settings dbProcessNode -db_process_node 1
append_env_var settings OR_SEED -or_seed 1
append_env_var settings OR_K -or_k 1
append_env_var settings VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var settings VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var settings DISABLE_VIA_GEN -disable_via_gen 0
append_env_var settings DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend settings -verbose 1
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt] $settings]

# Stop when the router finds a pin without access (DRT-1231), and route the
# pin's net again in the next run of this step
puts "detailed_route $arguments"
if {[catch {tee -variable route_log [list detailed_route {*}$arguments]} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins]} {
    error "ECO: detailed routing failed: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: detailed routing failed at $pin, which has no net"
    }
    lappend nets [[$iterm getNet] getName]
    puts "ECO: $pin has no access point, so [[$iterm getNet] getName] joins the changed nets"
  }
  eco_route_again [lsort -unique $nets] "pins without access point"
}
set faults [drt::detailed_route_num_drvs]
eco_progress "routed the design, $faults faults left"

# Every net with two pins or more must have a wire
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ECO: net [$net getName] has no wire"
    incr open
  }
}
if {$open} {
  error "ECO: $open nets have no wire after routing"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_progress "wrote 5_4_eco.odb"

puts "SUMMARY eco_route_nets [dict size $changed]"
puts "SUMMARY eco_route_faults $faults"
puts [format "SUMMARY eco_route_minutes %.1f" [expr {([clock seconds] - $::eco_started) / 60.0}]]
