# Revision B ECO faults for the checks' own test

# Move a network pin and add a fourth repeater
source [file join [file dirname [info script]] revb_faults.tcl]

# Resize one clock tree buffer
set resized ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $resized ne ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUFx12_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx10_ASAP7_75t_SL]
      set resized [$inst getName]
      break
    }
  }
}
puts "fault: clock buffer $resized resized to BUFx10_ASAP7_75t_SL"

# Move one flop by a site
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    puts "fault: flop [$inst getName] moved by one site"
    break
  }
}
