# Compare the port budgets of a session with several corners loaded, as the
# flow's stages load them, with those of sessions of one corner each, as
# sign-off reads them (tables of scripts/port_reference.tcl): the arrival at
# each input port and the required time at each output port. The late paths
# at the latest corner (setup) and the early paths at the earliest (hold)
# must agree at every port within the tolerance; the other two are printed
# only.
# Arguments: the several corners' table, the latest corner and its own
# table, the earliest corner and its own table, the tolerance in ps.
if {$argc != 6} {
  puts "usage: tclsh port_reference_compare.tcl BOTH LATE LATE_TABLE EARLY EARLY_TABLE TOLERANCE_PS"
  exit 2
}
lassign $argv both late late_table early early_table tolerance

proc read_table {file} {
  set table {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
      puts "PORT_REFERENCE FAIL unparsed line in $file: $line"
      exit 1
    }
    lassign $line corner delay side port time
    dict set table [list $corner $delay $side] $port $time
  }
  close $in
  if {![dict size $table]} {
    puts "PORT_REFERENCE FAIL $file holds no port"
    exit 1
  }
  return $table
}
set several [read_table $both]
set alone [dict merge [read_table $late_table] [read_table $early_table]]

set failed 0
foreach corner [list $late $early] {
  foreach delay {max min} {
    set binding [expr {($delay eq "max" && $corner eq $late) || ($delay eq "min" && $corner eq $early)}]
    foreach side {in out} {
      set key [list $corner $delay $side]
      foreach name {several alone} {
        if {![dict exists [set $name] $key]} {
          puts "PORT_REFERENCE FAIL no $delay paths at the $side ports at the $corner corner in the $name table"
          exit 1
        }
      }
      set ours [dict get $several $key]
      set theirs [dict get $alone $key]
      set largest 0.0
      set where ""
      dict for {port time} $theirs {
        if {[dict exists $ours $port]} {
          set difference [expr {[dict get $ours $port] - $time}]
          if {abs($difference) > abs($largest)} {
            set largest $difference
            set where " at $port"
          }
        }
      }
      set apart [llength [lmap port [concat [dict keys $ours] [dict keys $theirs]] {
        if {[dict exists $ours $port] && [dict exists $theirs $port]} continue
        set port
      }]]
      set what [expr {$side eq "in" ? "arrival" : "required time"}]
      set line [format "%s %s, %s ports, %s: %d ports, largest difference %+.2f ps%s" \
        $corner $delay $side $what [dict size $theirs] $largest $where]
      if {!$binding} {
        puts "port_reference: $line (not binding, printed only)"
      } elseif {$apart || abs($largest) > $tolerance} {
        puts "PORT_REFERENCE ERROR $line, $apart ports in one table only, against $tolerance ps"
        set failed 1
      } else {
        puts "port_reference: $line"
      }
    }
  }
}
if {$failed} {
  puts "PORT_REFERENCE FAIL a session of both corners reads the port budgets otherwise than a session of one corner"
  exit 1
}
puts "PORT_REFERENCE PASS the late budgets at $late and the early at $early agree within $tolerance ps at every port"
