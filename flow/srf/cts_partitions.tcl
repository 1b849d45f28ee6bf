# Partition clock pins off the tree

# Take the partitions' clock pins off the core clock before the tree is
# built. The tree builder would balance them against the top's registers,
# which must instead be clocked one partition insertion delay later.
# cts_repair.tcl feeds them again.
set ::srf_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm core_clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 861 "partition [$inst getName] has no connected core_clk pin"
  }
  lappend ::srf_partition_clocks $pin
  $pin disconnect
}
if {![llength $::srf_partition_clocks]} {
  utl::error FLW 862 "no partition clock pin found"
}
puts "Detached [llength $::srf_partition_clocks] partition clock pins from the tree"
