# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flops, and refuse any that has no scan twin
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    utl::error FLW 801 "[$inst getName] is a $master_name, which has no scan twin"
  }
  lappend flops [list $inst $drive $vt]
}

# Replace each flop by an SDFH of the same drive and threshold. The pins D,
# CLK and QN keep their nets, and SE goes to scan_en. SI stays open until the
# chains are stitched after the first placement.
foreach flop $flops {
  lassign $flop inst drive vt
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "Scan swap: [llength $flops] flops replaced by SDFH"
