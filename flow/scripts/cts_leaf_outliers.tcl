# Clock leaf outliers

# The tree builder's sink clustering leaves a few registers of a leaf far
# from their leaf buffer: in the hub, 293 register clock pins lay over 25 um
# from their leaf's median (up to 80 um), and a leaf of a gated inbound FIFO
# entry spanned 88.6 um once routed, with a clock slew of 72.75 ps against the
# 60 ps limit at the typical corner (signoff-6). Neither a smaller cluster
# size nor a smaller cluster diameter removed them. Each such register is
# moved to the nearest leaf buffer of the same tree (the same net above the
# leaf buffers' chains of buffers, at the same depth), or, with no such leaf near, to a new twin
# of its leaf buffer placed among a group of such registers and fed from the
# same net as the nearest leaf buffer of that clock. The logical clock of
# every register stays the same, and no level is added.

set leaf_limit_um 25.0
set group_limit_um 20.0
set leaf_pin_cap 40

set block [ord::get_db_block]
set limit [ord::microns_to_dbu $leaf_limit_um]
set group_limit [ord::microns_to_dbu $group_limit_um]

# Return the output pin's instance on a net, or NULL at a port
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return the clock pins of the registers and clock gates on a net
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Find the leaf buffers: clock buffers that drive registers or clock gates.
# A leaf's clock is the first net above it that a buffer does not drive. The
# builder hangs the clock gates on a tree of their own with fewer levels
# beside the registers' tree under the same clock, so leaves are grouped by
# their clock, the first net of their chain of buffers below it, and the
# chain's length: only leaves of one group arrive together.
set clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {![llength [register_sinks $net]]} {
    continue
  }
  set chain [list [$net getName]]
  set upstream [[$driver findITerm A] getNet]
  while {[set above [leaf_driver $upstream]] ne "NULL" && [string match BUF* [[$above getMaster] getName]]} {
    set chain [linsert $chain 0 [$upstream getName]]
    set upstream [[$above findITerm A] getNet]
  }
  set clock [list [$upstream getName] [lindex $chain 0] [llength $chain]]
  dict lappend clock_leaves $clock $driver
}

# Return the leaf buffer of a clock nearest a point, other than one to skip,
# with its distance
proc nearest_leaf {leaves point skip} {
  set best NULL
  set best_distance ""
  foreach leaf $leaves {
    if {$leaf eq $skip} {
      continue
    }
    set distance [manhattan [inst_center $leaf] $point]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Move each far register to a near leaf of its clock, or set it aside
set far 0
set moved 0
set worst_before 0
set orphans {}
dict for {clock leaves} $clock_leaves {
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    set here [inst_center $leaf]
    foreach sink [register_sinks $net] {
      set point [inst_center [$sink getInst]]
      set distance [manhattan $here $point]
      if {$distance > $worst_before} {
        set worst_before $distance
      }
      if {$distance <= $limit} {
        continue
      }
      incr far
      lassign [nearest_leaf $leaves $point $leaf] other other_distance
      if {$other ne "NULL" && $other_distance <= $limit
          && [llength [[[$other findITerm Y] getNet] getITerms]] <= $leaf_pin_cap} {
        $sink disconnect
        $sink connect [[$other findITerm Y] getNet]
        incr moved
      } else {
        lappend orphans [list $clock $leaf $sink $point]
      }
    }
  }
}

# Return the centre of the instances of register clock pins
proc sinks_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [inst_center [$sink getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Create a twin of a leaf buffer fed from a net, move the given register
# clock pins to it and place it at a point
proc create_twin {leaf feed sinks center} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "clkbuf_leaf_twin_$index"] ne "NULL"} {
    incr index
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] "clkbuf_leaf_twin_$index"]
  set net [odb::dbNet_create $block "clknet_leaf_twin_$index"]
  $net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  $twin setLocation [lindex $center 0] [lindex $center 1]
  $twin setPlacementStatus PLACED
  return $twin
}

# Give each group of at least three remaining far registers of one clock a
# twin leaf buffer, at most two twins on one feed net. Each twin loads its
# feed with a wire to the group, which delays every leaf on that feed: with
# a twin for each group of one or more the bank's tree took 90 twins.
set twin_min_group 3
set twin_per_feed 2
set feed_twins {}
set twins 0
set nearer 0
set kept 0
while {[llength $orphans]} {
  lassign [lindex $orphans 0] clock leaf seed_sink seed_point
  set group {}
  set rest {}
  foreach orphan $orphans {
    lassign $orphan other_clock other_leaf sink point
    if {$other_clock eq $clock && [manhattan $point $seed_point] <= $group_limit} {
      lappend group $orphan
    } else {
      lappend rest $orphan
    }
  }
  set orphans $rest
  set group_sinks [lmap orphan $group {lindex $orphan 2}]
  set center [sinks_center $group_sinks]
  set feed_leaf [lindex [nearest_leaf [dict get $clock_leaves $clock] $center NULL] 0]
  set feed [[[$feed_leaf findITerm A] getNet] getName]
  if {[llength $group] < $twin_min_group
      || ([dict exists $feed_twins $feed] && [dict get $feed_twins $feed] >= $twin_per_feed)} {
    # Too few registers for a buffer of their own, or a feed that carries
    # enough twins: take each to the nearest other leaf of its tree, where
    # that is nearer than its own
    foreach orphan $group {
      lassign $orphan other_clock other_leaf sink point
      set own [manhattan [inst_center $other_leaf] $point]
      lassign [nearest_leaf [dict get $clock_leaves $clock] $point $other_leaf] other other_distance
      if {$other ne "NULL" && $other_distance < $own} {
        $sink disconnect
        $sink connect [[$other findITerm Y] getNet]
        incr nearer
      } else {
        incr kept
      }
    }
    continue
  }
  dict incr feed_twins $feed
  set twin [create_twin $leaf [[$feed_leaf findITerm A] getNet] $group_sinks $center]
  dict lappend clock_leaves $clock $twin
  incr twins
}

# Split each leaf that now holds more than 30 registers in two, along its
# longer side: the second half goes to a twin of its leaf buffer on the
# same feed, and each buffer sits at its half's centre. A leaf of the
# hub's inbound FIFO that took moved registers up to 35 over 42 um in y
# missed the clock slew limit (71.92 ps against 60 ps, signoff-8). Splitting
# the bank's leaves over 45 um as well (73 of them) put its registers' mean
# 38.8 ps later at global route and its port registers 55.5 ps off the mean
# (a scratch run, close-7), so a leaf's span alone splits none.
set split_pin_limit 30
set splits 0
dict for {clock leaves} $clock_leaves {
  foreach leaf $leaves {
    set sinks [register_sinks [[$leaf findITerm Y] getNet]]
    if {[llength $sinks] <= $split_pin_limit} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [inst_center [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dy > $dx ? 1 : 0}]
    set ordered [lsort -integer -command [list apply {{axis a b} {
      expr {[lindex [inst_center [$a getInst]] $axis] - [lindex [inst_center [$b getInst]] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $ordered] / 2}]
    set first [lrange $ordered 0 [expr {$half - 1}]]
    set second [lrange $ordered $half end]
    dict lappend clock_leaves $clock [create_twin $leaf [[$leaf findITerm A] getNet] $second [sinks_center $second]]
    $leaf setLocation {*}[sinks_center $first]
    $leaf setPlacementStatus PLACED
    incr splits
  }
}
puts "Clock leaves: $splits leaves split in two"

if {$twins || $splits} {
  detailed_placement
  global_connect
}

# Report the farthest register from its leaf buffer now
set worst_after 0
dict for {clock leaves} $clock_leaves {
  foreach leaf $leaves {
    set here [inst_center $leaf]
    foreach sink [register_sinks [[$leaf findITerm Y] getNet]] {
      set distance [manhattan $here [inst_center [$sink getInst]]]
      if {$distance > $worst_after} {
        set worst_after $distance
      }
    }
  }
}
puts [format "Clock leaves: %d register clock pins over %.0f um from their leaf buffer, %d moved to a leaf of the same tree within that, %d to %d new leaf buffers, %d to a nearer leaf beyond it, %d kept" \
  $far $leaf_limit_um $moved [expr {$far - $moved - $nearer - $kept}] $twins $nearer $kept]
puts [format "Clock leaves: farthest register clock pin from its leaf buffer %.1f um before, %.1f um after" \
  [ord::dbu_to_microns $worst_before] [ord::dbu_to_microns $worst_after]]
