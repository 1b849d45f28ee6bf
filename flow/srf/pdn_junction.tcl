# Free the bus crossing east of the hub from the power grid's via stacks
#
# The hub's lanes cross the corridor east of the hub towards the spine and
# bank 0's north edge. Each M5 strap pair of the top's grid drops a stack of
# vias (M2 to M5, with an M3 landing piece) onto the rails at every row,
# which takes horizontal tracks on M2 to M4 in its grid column. In the strap
# pair's column at x = 82.2 to 82.5 um the top's global route overflowed by
# one track in five to ten cells between y = 192 and 214 um, after 60 extra
# iterations, in that column alone at every report (close-11; close-8's
# route cleared the same column last). The stacks of that strap pair in the
# rows from y = 191 to 216 um are removed; the straps themselves, their vias
# to M6 and the rails stay, and those rails keep their feeds at the strap
# pairs 5.4 um west and east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [list [expr {round(82.1 * $dbu)}] [expr {round(191.0 * $dbu)}] \
  [expr {round(82.6 * $dbu)}] [expr {round(216.0 * $dbu)}]]
lassign $window wx0 wy0 wx1 wy1

# Return the layers that a special via joins, or the wire's own layer
proc junction_box_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return [list [[$box getTechLayer] getName]]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 861 "no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $wx0 || [$box xMax] > $wx1 || [$box yMin] < $wy0 || [$box yMax] > $wy1} {
        continue
      }
      set layers [junction_box_layers $box]
      if {[lsearch -exact $layers M6] >= 0 || [lsearch -exact $layers M1] >= 0 ||
          ([llength $layers] == 1 && [lindex $layers 0] ni {M3 M4})} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
# Each of about 46 rows in the window has a stack of three vias and an M3
# piece on one of the two nets
if {$removed < 100} {
  utl::error FLW 862 "only $removed via stack shapes found in the junction window, the grid has moved"
}
puts [format "Power grid: %d via stack shapes removed at x %.1f to %.1f um, y %.1f to %.1f um" $removed \
  [expr {$wx0 / double($dbu)}] [expr {$wx1 / double($dbu)}] [expr {$wy0 / double($dbu)}] [expr {$wy1 / double($dbu)}]]
