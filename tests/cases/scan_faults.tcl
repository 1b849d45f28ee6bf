# Scan chain faults for the scan shift test

read_db $::env(SRF_ODB)
set block [ord::get_db_block]

# Follow a chain from its scan_in port to each next SI pin, through any
# buffers that placement put on the way
proc chain_flops {block chain} {
  set flops {}
  set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $nets]} {
    set next {}
    set buffers {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next ne ""} {
      lappend flops $next
      set nets [list [[$next findITerm QN] getNet]]
    } else {
      set nets $buffers
    }
  }
  return $flops
}

# Leave the SI pin of the 200th flop of chain 2 open
set flops [chain_flops $block 2]
set flop [lindex $flops 199]
[$flop findITerm SI] disconnect
puts "fault: chain 2 opened at [$flop getName]/SI, flop 200 of [llength $flops]"

# Skip the 100th flop of chain 5, so that it is on no chain
set flops [chain_flops $block 5]
set skipped [lindex $flops 99]
set before [[[lindex $flops 98] findITerm QN] getNet]
set after [[lindex $flops 100] findITerm SI]
$after disconnect
$after connect $before
puts "fault: chain 5 bypasses [$skipped getName], flop 100 of [llength $flops]"

write_db $::env(SRF_BAD_ODB)
