# Partition clock feeds balanced on the routed parasitics, in the top's
# repair after routing
#
# The clock tree stage lines each partition's clock pin up with the top's
# registers on placement estimates, whose clock wire figure is that of leaf
# wires (37 ohm/um). The feed lines to the partitions run 135 to 357 um on
# M4 to M6, and once routed and extracted they are faster than estimated,
# the longer the faster: bank 3's pin came 48 ps earlier than at global
# route, the hub's 14.5 ps, the top's registers about 35 ps. The partitions
# then sat between -38.5 ps (bank 3) and +29.9 ps (hub) from the top's mean
# at the slow corner, the spread over all levels was 135.0 ps against the
# requirements' 100, and bank 3's early clock made cl3_wr_valid[1] miss
# setup by 33.4 ps (close-9). Here each partition gains or loses pad stages
# beside its pin buffer, to the count that brings it nearest its target
# over both corners on the extracted parasitics, before any timing repair.
# The stage delay is measured on the routed pad stages themselves. The nets
# that this changes join eco_clock_leaf_nets, which the repair's check that
# no other clock net changed leaves out.
# Sourced by eco_repair.tcl through SRF_ECO_LEVEL_TCL, after the clock
# leaves and before the clock tree is held.

source [file join [file dirname [info script]] partition_feeds.tcl]
set block [ord::get_db_block]
set pins [partition_clock_pins]

# Measure a pad stage's delay at each corner on the routed stages
set measured {}
foreach pin $pins {
  foreach stage [pad_stages [[$pin getInst] getName]] {
    set input [pin_arrival core_clk [$stage getName]/A]
    set output [pin_arrival core_clk [$stage getName]/Y]
    foreach corner $::srf_corners {
      dict lappend measured $corner [expr {[dict get $output $corner] - [dict get $input $corner]}]
    }
  }
}
if {![dict size $measured]} {
  utl::error FLW 874 "no pad stage to measure its delay on"
}
set stage_delay {}
foreach corner $::srf_corners {
  set values [dict get $measured $corner]
  dict set stage_delay $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "ECO partition clocks: pad stage %.1f ps slow, %.1f ps fast (mean of %d routed stages)" \
  [dict get $stage_delay slow] [dict get $stage_delay fast] [llength [dict get $measured slow]]]

# Choose each partition's change before touching any, since the top's
# register mean does not depend on the partitions' feeds
set changes {}
foreach pin $pins {
  set inst [[$pin getInst] getName]
  set offsets [partition_offset $pin]
  set stages [pad_stages $inst]
  set best 0
  set best_worst ""
  for {set count [expr {-[llength $stages]}]} {$count <= 8} {incr count} {
    set worst 0
    foreach corner $::srf_corners {
      set offset [expr {[dict get $offsets $corner] + $count * [dict get $stage_delay $corner]}]
      set worst [expr {max($worst, abs($offset))}]
    }
    if {$best_worst eq "" || $worst < $best_worst - 0.05 ||
        (abs($worst - $best_worst) <= 0.05 && abs($count) < abs($best))} {
      set best $count
      set best_worst $worst
    }
  }
  dict set changes $inst $best
  puts [format "ECO partition clocks: %s %+.1f ps slow, %+.1f ps fast from its target, %d pad stages, change %+d (expected worst %.1f ps)" \
    $inst [dict get $offsets slow] [dict get $offsets fast] [llength $stages] $best $best_worst]
}

# Apply the changes and route the changed nets globally
set added_pads 0
set removed_pads 0
global_route -start_incremental
dict for {inst count} $changes {
  set buffer [$block findInst clkbuf_$inst]
  if {$count > 0} {
    for {set index 0} {$index < $count} {incr index} {
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set pad [insert_stage $feed [list $input] [new_pad_name $inst] [$buffer getLocation] 0]
      lappend eco_clock_leaf_nets [$feed getName] [[[$pad findITerm Y] getNet] getName]
      incr added_pads
    }
  } elseif {$count < 0} {
    foreach stage [lrange [pad_stages $inst] 0 [expr {-$count - 1}]] {
      set feed [[$stage findITerm A] getNet]
      remove_stage $stage
      lappend eco_clock_leaf_nets [$feed getName]
      incr removed_pads
    }
  }
}
global_route -end_incremental
set eco_clock_leaf_nets [lsort -unique $eco_clock_leaf_nets]
puts "ECO partition clocks: $added_pads pad stages added, $removed_pads removed"
puts "SUMMARY eco_partition_pads_added $added_pads"
puts "SUMMARY eco_partition_pads_removed $removed_pads"
