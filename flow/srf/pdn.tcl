# Top power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Check the partitions' supply pins
# The partitions bring their supplies out on M6 straps, which the top's M7 straps cross.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $partition_masters} {
    continue
  }
  lappend partition_masters [$master getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    puts "Power grid: [$master getName] [$mterm getName] pins on [join $layers {, }]"
    if {$layers ne "M6"} {
      utl::error FLW 821 "[$master getName] [$mterm getName] has pins on $layers, the top joins only M6"
    }
  }
}

# Build the top's own grid
# Rails on M1 and M2, straps on M5 and M6 where the top places cells, and M7 over the whole die.
# The partitions' abstracts block M1 to M6, so only M7 crosses them.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Join M6 to M7 with spread cuts
# pdngen packs V6 cuts 34 nm apart and the DRC deck wants 45 nm, so the cut pitch is set by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the partitions from M7
define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
