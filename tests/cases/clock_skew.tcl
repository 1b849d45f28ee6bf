# Late clock branch for the clock tree check

read_db $::env(SRF_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Take the first scan flop in the database
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}

# Put eight buffers between the flop's clock pin and its leaf net, which
# makes it late by more than the skew limit of any level
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "fault: eight buffers added on the clock of [$flop getName]"

write_db $::env(SRF_BAD_ODB)
