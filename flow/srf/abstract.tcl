# Partition views for the top level

set partition $::env(SRF_PARTITION)
set corner $::env(SRF_CORNER)
set views $::env(SRF_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF typ TT} $corner]

puts "Views: $partition at the $corner corner from $::env(SRF_ODB)"
read_db $::env(SRF_ODB)
set block [ord::get_db_block]

# Read the Liberty of every threshold voltage in use
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavours $tag 1
  }
}
foreach tag [dict keys $flavours] {
  set vt [dict get {R RVT L LVT SL SLVT} $tag]
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
    if {[string match *FAKE* $lib]} {
      continue
    }
    read_liberty $lib
  }
}

# Read the SRAM model
# fakeram ships a typical view only, so every corner reads it, and the partition's constraints derate it.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && ![info exists sram_read($master)]} {
    read_liberty $lib_dir/$master.lib
    set sram_read($master) 1
  }
}

# Apply the partition's constraints
# Inputs lose the driving cell, because write_timing_model would count it into every arc.
read_sdc $::env(SRF_SDC)
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# Propagate the clocks once the partition has its tree
regexp {^([0-9])_} [file tail $::env(SRF_ODB)] -> stage
set has_tree [expr {$stage >= 4}]
if {$has_tree} {
  set_propagated_clock [all_clocks]
}

# Estimate wires from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the views
# Each corner runs in a session of its own. With several corners loaded, write_timing_model gives
# the fast view the slow corner's clock-to-output, which hides hold misses at the top.
file mkdir $views
set lib $views/${partition}_$corner.lib
write_timing_model -library_name ${partition}_$corner -cell_name $partition $lib
puts "Views: wrote $lib"

# Zero the clock tree delay of a view without a tree
# write_timing_model gives the delay of the unbuffered clock net as min_clock_tree_path and
# max_clock_tree_path, several hundred ps, and a top timed with ideal clocks subtracts it from arcs
# that leave it out. With zeros, both levels assume the same insertion delay until the trees exist.
if {!$has_tree} {
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set zeros 0
  set file [open $lib w]
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set zeros 2
    } elseif {$zeros > 0 && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
      incr zeros -1
    }
    puts $file $line
  }
  close $file
  puts "Views: zeroed the clock tree delay in $lib"
}
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
  puts "Views: wrote $views/$partition.lef"
}
