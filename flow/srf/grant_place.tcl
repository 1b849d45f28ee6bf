# Grant register placement

# Place the arbiter's grant registers at the mean of the banks' grant_slot
# pins, in the first rows north of the banks, and fix them there. Left to the
# placer they sit near the arbiter's own logic in the west of the spine, and
# the slot field then reaches bank 3 over 270 um of arm.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the banks' grant_slot pins
set pin_x {}
set banks_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srf_bank"} {
    continue
  }
  set banks_north [expr {max($banks_north, [[$inst getBBox] yMax])}]
  foreach iterm [$inst getITerms] {
    if {[string match {grant_slot*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $pin_x] != 12} {
  utl::error FLW 820 "Found [llength $pin_x] grant_slot pins on the banks, where 4 banks of 3 were due"
}
set centre [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]

# Collect the grant registers
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_arbiter\.grant_(valid|slot|row|write)} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 821 "No grant registers found in u_arbiter"
}

# Take the rows just north of the banks that span the centre
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $banks_north + $dbu && [$box xMin] < $centre - 10 * $dbu && [$box xMax] > $centre + 10 * $dbu} {
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$row getSite]]
  }
}
set rows [lrange [lsort -integer -index 0 $rows] 0 5]
if {[llength $rows] < 2} {
  utl::error FLW 822 "Only [llength $rows] rows north of the banks span x [expr {$centre / double($dbu)}] um"
}

# Stack the registers in columns of 2 um around the centre, one a row
set columns [expr {([llength $registers] + [llength $rows] - 1) / [llength $rows]}]
set west [expr {$centre - $columns * $dbu}]
set index 0
foreach inst $registers {
  lassign [lindex $rows [expr {$index % [llength $rows]}]] y orient row_west site
  set width [$site getWidth]
  set x [expr {$west + ($index / [llength $rows]) * 2 * $dbu}]
  set x [expr {$row_west + (($x - $row_west) / $width) * $width}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "Grant registers: %d fixed around x %.3f um, y %.3f to %.3f um" [llength $registers] \
  [expr {$centre / double($dbu)}] [expr {[lindex $rows 0 0] / double($dbu)}] [expr {[lindex $rows end 0] / double($dbu)}]]
