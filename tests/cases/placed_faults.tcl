# Placed-design faults for the check's own test

read_db $::env(SRF_ODB)
set block [ord::get_db_block]

# Unfix an SRAM and move it half over its neighbour
set sram [$block findInst u_sram1_east.u_macro]
set other [$block findInst u_sram0_east.u_macro]
lassign [$other getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + [[$other getMaster] getHeight] / 2}]
puts "fault: u_sram1_east.u_macro unfixed and moved over u_sram0_east.u_macro"

# Take one cell off its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    $supply disconnect
    puts "fault: [$inst getName]/VDD disconnected"
    break
  }
}

write_db $::env(SRF_BAD_ODB)
