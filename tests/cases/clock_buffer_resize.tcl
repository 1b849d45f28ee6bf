# Resized clock buffer for the revision B clock comparison

read_db $::env(SRF_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Take the tree buffer that clocks the most registers
set buffer ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > $most} {
    set buffer $inst
    set most $registers
  }
}
if {$buffer eq ""} {
  puts "fault: no clock tree buffer in $::env(SRF_ODB)"
  exit 2
}

# Swap it for the drive strength of four in its own threshold voltage
set old [[$buffer getMaster] getName]
regsub {^BUFx[0-9]+f?_} $old {BUFx4_} new
set master [$db findMaster $new]
if {$master eq "NULL" || $new eq $old} {
  puts "fault: no smaller buffer for $old"
  exit 2
}
$buffer swapMaster $master
puts "fault: [$buffer getName] resized from $old to $new, clocking $most registers"

write_db $::env(SRF_BAD_ODB)
