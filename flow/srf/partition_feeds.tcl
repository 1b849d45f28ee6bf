# Partition clock feeds: offsets against the top's registers and the
# buffer stages of the feed lines, for the clock tree stage and the repair
# after routing

# The clock arrival procedures come with the constraints, which a stage
# that loads a written SDC does not source
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
source [file join [file dirname [info script]] clock_arrivals.tcl]
set ::srf_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set ::srf_corners {slow fast}

# Target of each partition's internal registers against the top's mean, in
# ps at each corner. The top's clock paths to a partition's registers and to
# its own share only the clock port, so the 5% OCV applies to both whole
# paths on every path between them, and the port budgets of the partitions
# hold no allowance for it. The banks' inputs need the most setup of any
# interface (cl_wr_data through the bank's hold buffers into its slice
# entries, whose view asks 328 ps at the slow corner), while the banks'
# outputs and the hold of their inputs have margin, so the banks are clocked
# later than the top's registers. The offset adds to the insertion delay
# and the skew through the hierarchy, whose limits in the requirements
# (595 ps, 100 ps) bound it; scripts/clock_tree.tcl measures both. The fast
# target is the slow one scaled by the ratio of the top's insertion delays
# (about 0.7), since the same stages give both.
set ::srf_partition_targets {
  srf_bank {slow 25.0 fast 17.5}
  srf_hub {slow 0.0 fast 0.0}
}

# Return {corner ps} of a partition's internal registers against its target
# from the top's mean, through its clock pin
proc partition_offset {pin} {
  set inst [$pin getInst]
  set partition [[$inst getMaster] getName]
  set arrivals [pin_arrival core_clk [$inst getName]/core_clk]
  set means [register_mean core_clk]
  set targets [dict get $::srf_partition_targets $partition]
  set offsets {}
  foreach corner $::srf_corners {
    dict set offsets $corner [expr {[dict get $arrivals $corner] + [internal_delay $partition $corner] \
      - [dict get $means $corner] - [dict get $targets $corner]}]
  }
  return $offsets
}

# Return the centre of a pin's or a port's box
proc box_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a new buffer between a net and some of its loads, and return it. A
# caller that inserts many stages estimates the parasitics once afterwards.
proc insert_stage {net loads name location {estimate 1}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::srf_clock_buffer $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $buffer
}

# Return the worst offset of a partition over both corners
proc worst_offset {pin} {
  set worst 0
  dict for {corner offset} [partition_offset $pin] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Return the partitions' clock pins
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm core_clk]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 871 "partition [$inst getName] has no connected core_clk pin"
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 872 "no partition clock pin found"
  }
  return $pins
}

# Return the pad stages that drive a partition's pin buffer in a row, the
# nearest first. The clock tree stage names them clkbuf_<inst>_pad_<n>,
# the repair after routing clkbuf_<inst>_eco_pad_<n>.
proc pad_stages {inst} {
  set block [ord::get_db_block]
  set stages {}
  set current [$block findInst clkbuf_$inst]
  if {$current eq "NULL"} {
    utl::error FLW 873 "partition $inst has no pin buffer clkbuf_$inst"
  }
  while 1 {
    set driver [[[$current findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set stage [$driver getInst]
    if {![string match "clkbuf_${inst}_pad_*" [$stage getName]] &&
        ![string match "clkbuf_${inst}_eco_pad_*" [$stage getName]]} {
      break
    }
    lappend stages $stage
    set current $stage
  }
  return $stages
}

# Take a stage out of its line: its loads move to its input net
proc remove_stage {stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# Return a free name for a new pad stage of a partition
proc new_pad_name {inst} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clkbuf_${inst}_eco_pad_$index] ne "NULL"} {
    incr index
  }
  return clkbuf_${inst}_eco_pad_$index
}
