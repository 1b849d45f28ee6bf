# Scan output ports

# Move a scan output port from its tie-off onto a net, and remove the cells
# behind the tie-off that drive nothing any more
proc connect_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set source NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $source
  }
}
