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

# Stack pair 0 under pair 1 in a column at each side edge. The west SRAMs are
# mirrored so that the pins of all four face the datapath between the columns.
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {sram([01])_(west|east)} $name -> pair side]} {
    utl::error FLW 812 "$name is neither a west nor an east SRAM of pair 0 or 1"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$core_bottom + $pair * $height}]
  if {$side eq "west"} {
    set x $core_left
    set orientation MY
  } else {
    set x [expr {$core_right - $width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts "Placed $name at ($x, $y) $orientation"
}
