# Scan chain stitching

source [file join [file dirname [info script]] scan_ports.tcl]

set block [ord::get_db_block]
set chain_count $::env(SRF_SCAN_CHAINS)
set band [ord::microns_to_dbu 2.7]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 831 "only $flop_count scan flops for $chain_count chains"
}

# Give each chain an equal share of the flops, in vertical stripes from west
# to east
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $flops $first $last]

  # Run down the west half of the stripe and back up the east half, so that
  # the chain starts and ends at the north edge. Each half snakes across
  # bands of 10 rows.
  set middle [expr {[llength $stripe] / 2}]
  set order {}
  foreach half [list [lrange $stripe 0 [expr {$middle - 1}]] [lrange $stripe $middle end]] \
          direction {down up} {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set row_band [expr {$y / $band}]
      if {$direction eq "down"} {
        set row_band [expr {-$row_band}]
      }
      set across [expr {($row_band % 2) ? -$x : $x}]
      lappend keyed [list $row_band $across $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # Connect scan_in to the first flop and each flop's QN to the next SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Move scan_out from its tie-off onto the last flop's output
  connect_scan_out $block "scan_out\[$chain\]" $previous
  puts "Scan chain $chain: [llength $order] flops"
}
