# Floorplan faults for the check's own test

read_db $::env(SRF_ODB)
set block [ord::get_db_block]

# Turn a west SRAM so that its pins face the die edge
set sram [$block findInst u_sram0_west.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0
puts "fault: u_sram0_west.u_macro turned to R0"

# Move a cluster port from the south edge to the west edge
set bterm [$block findBTerm {cl_rd_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set middle [expr {[[$block getDieArea] dy] / 2}]
odb::dbBox_create $bpin $layer 0 $middle $height [expr {$middle + $width}]
puts "fault: cl_rd_data\[0\] moved to the west edge"

# Break scan chain 2 at its first flop
set net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    puts "fault: scan_in\[2\] disconnected from [[$iterm getInst] getName]"
    break
  }
}

write_db $::env(SRF_BAD_ODB)
