# Late leaves of the register tree

# The tree builder hangs a leaf of three port registers in the bank's south
# (g_cluster[0] index) 87 um from its branch buffer, which sits among the
# other leaves in the north: after global routing those registers came
# +78.9 ps after the registers' mean, against the 53.3 ps from the mean that
# sign-off allows a port register (the bank's clock tree at f3c35aa and its
# global route). A leaf buffer of the register tree whose registers come
# more than 25 ps after the mean on the placement's estimate is fed instead
# from the net above its feed, skipping the branch buffer, where that brings
# it nearer the mean. Sourced by cts_repair.tcl, with its leaves, its
# registers' means and its procedures.

set late_limit_ps 25.0

# Return the offset from the mean, at the corner where it is largest, of
# the latest register behind a leaf buffer
proc leaf_offset {leaf means} {
  sta::worst_slack_cmd max
  set worst ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner mean} $means {
      set offset [expr {[dict get $arrivals core_clk $corner] - $mean}]
      if {$worst eq "" || abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

set fed_higher 0
dict for {name leaf} $leaves {
  set offset [leaf_offset $leaf $means]
  if {$offset eq "" || [sta::time_sta_ui $offset] <= $late_limit_ps} {
    continue
  }
  set feed [[$leaf findITerm A] getNet]
  set branch [clock_driver $feed]
  if {$branch eq "NULL" || ![string match BUF* [[$branch getMaster] getName]]} {
    continue
  }
  set above [[$branch findITerm A] getNet]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $above
  estimate_parasitics -placement
  set higher [leaf_offset $leaf $means]
  if {abs($higher) < abs($offset)} {
    incr fed_higher
    puts [format "Late leaf %s: fed from %s in place of %s, %+.1f ps from the mean, was %+.1f ps" \
      $name [$above getName] [$feed getName] [sta::time_sta_ui $higher] [sta::time_sta_ui $offset]]
  } else {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $feed
    estimate_parasitics -placement
    puts [format "Late leaf %s: kept on %s, %+.1f ps from the mean (%+.1f ps from %s)" \
      $name [$feed getName] [sta::time_sta_ui $offset] [sta::time_sta_ui $higher] [$above getName]]
  }
}
puts "Late leaves: $fed_higher of [dict size $leaves] register tree leaves fed from the net above their branch"
