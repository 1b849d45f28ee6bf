# Routing of the ECO's changed nets

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
set_thread_count $::env(NUM_CORES)
eco_progress "loading the patched design"

# Read the patched design from DEF
eco_read_def $::env(OBJECTS_DIR)/5_4_eco_patched.def

# Hold the router to the level's layers. A design read from DEF has lost the
# range that the floorplan stored, and the router then took M7 (hub, close-2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set changed [eco_changed_nets]
eco_progress "read the design, [dict size $changed] nets to route"

# The router works on the whole patched design. Every unchanged net keeps
# its wire as a normal net, and the router leaves such a wire as it is
# unless a fault lies on it, while it checks every rule against it. The
# changed nets are unwired and routed anew.
# An earlier form held the unchanged wires as special wires in a routing
# session of their own and spliced the result back: the router does not
# check corner spacing, end-of-line keep-out and end-of-line spacing against
# special wires, and the hub's check of the spliced design found 412 such
# faults at changed nets, 375 of them corner spacing (close-6).

# Read every net's global route, as the flow's detailed route has them. With
# only the changed nets' global routes read, the router stopped twice in the
# hub on a pin without access point (DRT-1231) of an unchanged scan-enable
# net, which had no global route in the session (close-6). A net whose wire
# has no fault keeps that wire (checked on the flow's small example design
# in close-6).
read_guides $::env(OBJECTS_DIR)/5_4_eco.guide

# Unwire the changed nets, the nets that an earlier attempt added among them
# too. Each must have a global route, which bounds where the router puts it.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the patched design"
  }
  if {![llength [$net getGuides]]} {
    error "ECO: changed net $name has no global route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets with the flow's router settings
set settings {}
append_env_var settings dbProcessNode -db_process_node 1
append_env_var settings OR_SEED -or_seed 1
append_env_var settings OR_K -or_k 1
append_env_var settings VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var settings VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var settings DISABLE_VIA_GEN -disable_via_gen 0
# Stop after 24 passes at most; the check of the routed design that follows
# reports the faults that are left (and frees the nets they name for another
# attempt when ECO_CHECK_ROUNDS asks for it).
set last_pass 24
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  set last_pass [expr {min($last_pass, $::env(DETAILED_ROUTE_END_ITERATION))}]
}
lappend settings -droute_end_iter $last_pass
lappend settings -verbose 1
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt] $settings]

# Stop when the router finds a pin without access (DRT-1231), and route the
# pin's net again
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
  eco_route_again $nets "pins without access point"
}
set faults [drt::detailed_route_num_drvs]

eco_progress "routed [dict size $changed] nets in detail, $faults faults left"

# Hand the routed design to the check and the extraction under the name that
# they read
write_def $::env(OBJECTS_DIR)/5_4_eco_spliced.def
eco_progress "wrote 5_4_eco_spliced.def"

puts "SUMMARY eco_route_nets [dict size $changed]"
puts "SUMMARY eco_route_faults $faults"
puts [format "SUMMARY eco_route_minutes %.1f" [expr {([clock seconds] - $::eco_started) / 60.0}]]
