# One step of the view OCV check, in OpenSTA: write the block's view, or time
# the top flat or on the view. Environment: VIEW_OCV_STEP (view, flat or
# model), VIEW_OCV_CORNER (SS or FF), VIEW_OCV_OUT (folder), VIEW_OCV_MARGINS
# (0 writes the view without the margins)

set root [file normalize [file join [file dirname [info script]] ..]]
set cases $root/tests/cases/view_ocv
set step $::env(VIEW_OCV_STEP)
set corner $::env(VIEW_OCV_CORNER)
set out $::env(VIEW_OCV_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates [dict create INVBUF 220122 SEQ 220123 SIMPLE 211120]
dict for {group date} $dates {
  set name asap7sc7p5t_${group}_RVT_${corner}_nldm_$date.lib
  if {[file exists $kit/$name]} {
    read_liberty $kit/$name
  } else {
    read_liberty $kit/$name.gz
  }
}

# Return the worst slack in ps of the paths that reach pin from r0 or db
proc worst_slack {delay pin to} {
  set option [expr {$to ? "-to" : "-through"}]
  set paths [find_timing_paths -path_delay $delay $option [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} {
    error "view OCV: no $delay path through $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

switch $step {
  view {
    read_verilog $cases/block.v
    link_design blk
    read_sdc $cases/constraints.sdc
    source $root/flow/scripts/view_ocv.tcl
    set view $out/blk_$corner.lib
    write_timing_model -library_name blk_$corner -cell_name blk $view
    if {$::env(VIEW_OCV_MARGINS)} {
      set tables [view_ocv_tables]
      dict for {port figures} $tables {
        puts "view OCV: $port setup and hold margins at ideal transitions, rise and fall: [join [lmap table $figures {format %.2f [lindex $table 0 0]}] { }] ps"
      }
      puts "view OCV: [view_ocv_apply $view $tables] check arcs written as tables"
    } else {
      puts "view OCV: view written without margins"
    }
  }
  flat - model {
    if {$step eq "model"} {
      read_liberty $out/blk_$corner.lib
      read_verilog $cases/top.v
    } else {
      read_verilog $cases/block.v
      read_verilog $cases/top.v
    }
    link_design top
    read_sdc $cases/constraints.sdc
    foreach pin {u_blk/din u_blk/db[0] u_blk/db[1]} {
      foreach delay {max min} {
        puts [format "SLACK %s %s %s %.3f" $corner $pin $delay [worst_slack $delay $pin [expr {$step eq "model"}]]]
      }
    }
  }
}
