# Partition clocks and timing repair after the tree

set block [ord::get_db_block]
source [file join [file dirname [info script]] partition_feeds.tcl]

# Release the hold delay cells, which the platform's list keeps out
unset_dont_use [get_lib_cells */HB*]

# Read the constraints again, so that port delays count from the mean
# clock arrival of the built tree
set ::clock_tree_built 1
source $::env(SRF_SDC)

# The flow leaves scan_en free, so that hold repair covers the shift mode.
# Setup from scan_en is timed in the shift mode only, at ten times the core
# period (the shift constraints), at every level; the top's functional
# constraints give it a hold budget alone. The false path states that rule
# for repair here, as eco_timing.tcl does after routing.
if {[info exists ::env(SRF_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}
estimate_parasitics -placement

# Return the loads of a net, leaving out the instances named in keep
proc net_loads {net keep} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $keep} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Lengthen a chain of buffers at the root of a tree until the lag that a
# command returns falls within half a stage. The first stage sits beside
# the port and takes the long wire off the port's weak driver, which can
# cost as much as the stage adds, so the stage delay is measured on the
# second and the bulk is then added at once. Return the stage delay.
proc delay_root {net keep prefix location lag} {
  set needed [{*}$lag]
  puts [format "%s: %.1f ps to fill at the slow corner" $prefix $needed]
  if {$needed <= 0} {
    return 0
  }
  insert_stage $net [net_loads $net $keep] ${prefix}_0 $location
  set needed [{*}$lag]
  insert_stage $net [net_loads $net $keep] ${prefix}_1 $location
  set remaining [{*}$lag]
  set stage_delay [expr {$needed - $remaining}]
  puts [format "%s: %.1f ps to fill after the first stage, %.1f after the second" $prefix $needed $remaining]
  if {$stage_delay <= 0} {
    utl::error FLW 866 "$prefix: a root stage made the registers no later"
  }
  set stages 2
  set bulk [expr {int(floor($remaining / $stage_delay))}]
  for {set index 0} {$index < $bulk} {incr index} {
    insert_stage $net [net_loads $net $keep] ${prefix}_$stages $location
    incr stages
  }
  set remaining [{*}$lag]
  while {$remaining > $stage_delay / 2} {
    if {$stages >= 40} {
      utl::error FLW 867 "$prefix: 40 root stages and still $remaining ps short"
    }
    insert_stage $net [net_loads $net $keep] ${prefix}_$stages $location
    incr stages
    set remaining [{*}$lag]
  }
  puts [format "%s: %d stages of %.1f ps, %+.1f ps left at the slow corner" $prefix $stages $stage_delay $remaining]
  return $stage_delay
}

# Return the largest slow offset over the partitions from their targets,
# which the register tree must make up
proc latest_partition {} {
  set latest ""
  foreach pin $::srf_partition_clocks {
    set offset [dict get [partition_offset $pin] slow]
    if {$latest eq "" || $offset > $latest} {
      set latest $offset
    }
  }
  return $latest
}

# Return the control registers' lag behind the core registers at the slow corner
proc control_lag {} {
  return [expr {[dict get [register_mean core_clk] slow] - [dict get [register_mean ctl_clk] slow]}]
}

# Balance the top's register groups before the partitions are fed
source [file join [file dirname [info script]] cts_leaves.tcl]

# Feed the partitions from the clock port through a buffer beside the port
# and a repeated line of their own. The line runs west or east along the
# spine's north edge, then south to the clock pin, with a buffer at least
# every 100 um. Unbuffered, the line to bank 3 was 220 ps slower than the
# one to the hub. Its last buffer sits beside the pin.
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
set port_location [box_centre $core_port]
set feed [odb::dbInst_create $block $::srf_clock_buffer clkbuf_partitions]
set feed_net [odb::dbNet_create $block clknet_partitions]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $core_net
[$feed findITerm Y] connect $feed_net
$feed setLocation {*}$port_location
$feed setPlacementStatus PLACED
set repeat [ord::microns_to_dbu 100]
lassign $port_location port_x port_y
foreach pin $::srf_partition_clocks {
  set inst [[$pin getInst] getName]
  lassign [box_centre $pin] pin_x pin_y
  set across [expr {abs($pin_x - $port_x)}]
  set length [expr {$across + abs($pin_y - $port_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $repeat)))}]
  set net $feed_net
  for {set index 1} {$index <= $stages} {incr index} {
    set along [expr {$length * $index / $stages}]
    if {$along <= $across} {
      set location [list [expr {$port_x + ($pin_x > $port_x ? $along : -$along)}] $port_y]
    } else {
      set location [list $pin_x [expr {$port_y + ($pin_y > $port_y ? 1 : -1) * ($along - $across)}]]
    }
    set name [expr {$index == $stages ? "clkbuf_$inst" : "clkbuf_${inst}_line_$index"}]
    set buffer [odb::dbInst_create $block $::srf_clock_buffer $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
  $pin connect $net
  puts [format "Partition %s fed through %d buffers over %.1f um" $inst $stages [ord::dbu_to_microns $length]]
}
detailed_placement
estimate_parasitics -placement

# Report the partitions against the top's registers before any delay
foreach pin $::srf_partition_clocks {
  set offsets [partition_offset $pin]
  puts [format "Partition %s before the root delay: %+.1f ps slow, %+.1f ps fast from its target" \
    [[$pin getInst] getName] [dict get $offsets slow] [dict get $offsets fast]]
}

# Delay the register tree's root until the latest partition's registers
# sit at their target from its mean at the slow corner
set stage_delay [delay_root $core_net clkbuf_partitions clkbuf_core_delay $port_location latest_partition]
detailed_placement
estimate_parasitics -placement

# Balance the control tree to the core registers at the slow corner
set control_port [$block findBTerm ctl_clk]
delay_root [$control_port getNet] {} clkbuf_control_delay [box_centre $control_port] control_lag
detailed_placement
estimate_parasitics -placement

# Pad each earlier partition with stages beside its clock pin, then size its
# pin buffer to the smallest offset over both corners
set pin_buffers {BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                 BUFx4f_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
foreach pin $::srf_partition_clocks {
  set inst [[$pin getInst] getName]
  set buffer [$block findInst clkbuf_$inst]
  set pads 0
  while {$stage_delay > 0 && [dict get [partition_offset $pin] slow] < -$stage_delay / 2} {
    set input [$buffer findITerm A]
    insert_stage [$input getNet] [list $input] clkbuf_${inst}_pad_$pads [$buffer getLocation]
    incr pads
  }
  set best ""
  foreach name $pin_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set offset [worst_offset $pin]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $name
      set best_offset $offset
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "Partition %s: %d pad stages and a %s, worst %+.1f ps from its target" \
    $inst $pads $best $best_offset]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold with its margin. Hold needs about one cell at
# every input port and scan input, more than the default cap of 20% of the
# instances.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_clocks.tcl]
