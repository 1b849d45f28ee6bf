# SLVT just over the cap

read_db $::env(SRF_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Count the cells as the SLVT check does, and collect the RVT ones
set cells 0
set slvt 0
set rvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_R [$master getName]]} {
    lappend rvt $inst
  }
}

# Swap RVT cells for their SLVT twins until one cell more than a quarter is
# SLVT, so that the check fails by the smallest step
set needed [expr {$cells / 4 + 1 - $slvt}]
set swapped 0
foreach inst $rvt {
  if {$swapped >= $needed} {
    break
  }
  regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
if {$swapped < $needed} {
  puts "fault: only $swapped of $needed RVT cells could be swapped"
  exit 1
}
puts "fault: $swapped RVT cells swapped, [expr {$slvt + $swapped}] of $cells cells now SLVT"

write_db $::env(SRF_BAD_ODB)
