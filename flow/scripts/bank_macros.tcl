# Bank SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Find the four SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 811 "expected 4 fakeram_256x128 instances, found [llength $srams]"
}

# Put each pair in a column of its own, pair 0 at the west edge and pair 1 at
# the east edge, with bits 127:0 (the SRAMs named west) below bits 255:128.
# Every bit's write net and read mux join the same bit of both pairs, whose
# pins then face each other across the channel at the same height, so those
# wires run east-west. With the pairs stacked in one column they ran the
# 84 um between the pairs on M3 and M5, and global routing overflowed on the
# vertical layers across the channel. The west column is mirrored so that
# all pins face the datapath between the columns.
# Leave two rows between the SRAMs of a column. Abutted, the upper SRAM's
# lowest read pin lies 48 nm above the lower one's obstruction on M4, and
# the router cannot reach it without a spacing fault (close-2).
set seam 0.54

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {sram([01])_(west|east)} $name -> pair half]} {
    utl::error FLW 812 "$name is neither a west nor an east SRAM of pair 0 or 1"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$core_bottom + ($half eq "east" ? $height + $seam : 0.0)}]
  if {$pair == 0} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "Placed $name at ($x, $y) $orientation"
}
