# Top scan chains

set block [ord::get_db_block]
set core_chains $::env(SRF_SCAN_CHAINS)
set control_chain $core_chains

# Return the clock port that a flop's CLK pin traces back to, through
# buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Return the net on a port, creating it if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 851 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Return the net on an instance's output pin, creating it if the pin has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Return the net behind a scan input port's buffer. The flow buffers the
# ports before this hook runs, so a chain that starts on the port's own net
# would leave its first load unbuffered. A port that had no load, as the
# control chain's input in the RTL, gets a buffer here.
proc scan_input_net {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $block [$inst findITerm Y] "[$inst getName]_out"]
    }
  }
  set label [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${label}_buffer"]
  set pin [[$block findBTerm $name] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Connect a scan output port to a chain's last net through a buffer of its
# own beside the port. Moving the port itself onto the chain's net
# (connect_scan_out) left no buffer there, and the routed top drove
# scan_out[1] to scan_out[3] from wire buffers 187 um from their ports, at
# up to 388.6 ps against 320 ps (signoff-13; close-10). The chain's net up
# to the buffer is the design's own, which repair buffers. With timing-driven
# global placement the flow removes the synthesized buffers before it
# buffers the ports, and a port that a tie cell drives gets no buffer (the
# top at c8e3195, close-11), so the buffer is made here as the flow makes
# its port buffers; a buffer that the flow left is used as it is. The tie
# cell that held the port or the buffer's input is removed.
proc connect_scan_out_buffer {block name net} {
  set port_net [[$block findBTerm $name] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [llength [$port_net getITerms]] != 1} {
    utl::error FLW 855 "$name is not driven by a port buffer or a tie cell of its own"
  }
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    set label [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${label}_buffer"]
    set pin [[$block findBTerm $name] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    return
  }
  set buffer $driver
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 855 "$name is not driven by a port buffer or a tie cell of its own"
  }
  set input [$buffer findITerm A]
  set tied [$input getNet]
  $input disconnect
  $input connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}

# Find the partitions. The chains start at the hub in the foot and run east
# along the arm through the banks in order.
set banks {}
set hubs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "srf_bank"} {
    lappend banks $inst
  } elseif {$master eq "srf_hub"} {
    lappend hubs $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set partitions [concat $hubs $banks]
if {[llength $partitions] != 5} {
  utl::error FLW 852 "expected 4 banks and 1 hub, found [llength $banks] and [llength $hubs]"
}

# Sort the top's own scan flops by clock domain
set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk {
      lappend core_flops [list $inst $x $y]
    }
    ctl_clk {
      lappend control_flops [list $inst $x $y]
    }
    default {
      utl::error FLW 853 "scan flop [$inst getName] is clocked by '$port', not by a clock port"
    }
  }
}
puts "Top scan flops: [llength $core_flops] on core_clk, [llength $control_flops] on ctl_clk"

# Order flops from west to east, snaking north and south across bands of
# ten rows, and connect them behind a net. Returns the last output net.
proc stitch_flops {block previous flops} {
  set band [ord::microns_to_dbu 2.7]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / ($band * 4)}]
    set along [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }
  return $previous
}

# Run each core chain through the partitions in turn, then through an equal
# share of the top's own core flops, taken in stripes from west to east
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  foreach partition $partitions {
    set scan_in [$partition findITerm "scan_in\[$chain\]"]
    set scan_out [$partition findITerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 854 "[$partition getName] has no scan port for chain $chain"
    }
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $block $scan_out "[$partition getName]_scan_out_$chain"]
  }
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  set share [lrange $core_flops $first $last]
  set previous [stitch_flops $block $previous $share]
  connect_scan_out_buffer $block "scan_out\[$chain\]" $previous
  puts "Scan chain $chain: [llength $partitions] partitions, then [llength $share] top flops"
}

# Run the control chain through the top's control flops
set previous [scan_input_net $block "scan_in\[$control_chain\]"]
set previous [stitch_flops $block $previous $control_flops]
connect_scan_out_buffer $block "scan_out\[$control_chain\]" $previous
puts "Scan chain $control_chain: [llength $control_flops] control flops"
