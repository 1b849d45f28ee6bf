# On-chip variation and transitions in a level's timing view
#
# write_timing_model leaves every set_timing_derate out of the view, and
# writes each setup and hold arc as one figure, timed with ideal
# transitions at the input and at the clock pin. A level that reads the view
# applies its own derates to the view's delay arcs, but not to its check
# arcs, which hold the level's own clock tree and input paths; and it drives
# the inputs and the clock pins with real transitions. view_ocv_tables times
# every input with the derates over a grid of clock pin and input
# transitions, and view_ocv_apply writes each check arc as a table over
# both, from that timing. A level that reads the view with the same derates
# then times each input as flat timing does at the grid's points, and
# interpolates between them.

# Transitions in ps at which the check arcs are timed: at the clock pin,
# up to the limit that the view puts on it, and at the input, up to the
# transition limit of the nets between partitions (constraints/srf.sdc)
set view_ocv_clock_transitions {0 10 20 30 45 60 80}
set view_ocv_transitions {0 10 20 30 45 60 80 120 160 240 320}

# Return the worst setup and hold slack of each input, rise and fall, as a
# dict of port name to {setup_rise setup_fall hold_rise hold_fall} in ps
proc view_ocv_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set figures {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      # An input that reaches no check has an infinite slack
      if {[string match -nocase *inf* $slack] || abs($slack) > 1e20} {
        set slack ""
      }
      lappend figures $slack
    }
    dict set slacks [get_full_name $port] $figures
  }
  return $slacks
}

# Return the margin tables of each input, as a dict of port name to four
# tables {setup_rise setup_fall hold_rise hold_fall}, each a list of rows,
# one per clock transition, of one figure in ps per input transition: the
# slack with ideal transitions and no derate, which the written view's
# check arcs hold, less the slack with the derates at those transitions.
# The derates must be set; they are removed, and the input delays and
# transitions replaced, so the caller writes the view first.
proc view_ocv_tables {} {
  set clock_ports {}
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend clocks $clock
        lappend clock_ports [get_ports [get_full_name $source]]
      }
    }
  }
  if {![llength $clocks]} {
    error "view OCV: no clock enters at a port"
  }
  # Only the check arcs are measured: the inputs start at the clock edge,
  # and paths to the outputs end nowhere
  # An input delay that counts from a reference pin can be replaced only
  # under its own clock (the constraints' at_mean_arrival), so each input
  # takes its first zero delay under the first clock that its constraints
  # allow, and the other clocks' after it.
  set inputs [all_inputs -no_clocks]
  unset_input_delay $inputs
  unset_output_delay [all_outputs]
  set clocks [lsort -unique $clocks]
  foreach input $inputs {
    set first ""
    foreach clock $clocks {
      if {![catch {set_input_delay 0 -clock $clock $input}]} {
        set first $clock
        break
      }
    }
    if {$first eq ""} {
      error "view OCV: no clock takes an input delay at [get_full_name $input]"
    }
    foreach clock $clocks {
      if {$clock ne $first} {
        set_input_delay 0 -clock $clock -add_delay $input
      }
    }
  }

  set derated {}
  foreach clock_transition $::view_ocv_clock_transitions {
    set_input_transition $clock_transition $clock_ports
    foreach transition $::view_ocv_transitions {
      set_input_transition $transition $inputs
      dict set derated $clock_transition,$transition [view_ocv_slacks]
    }
  }

  # The written view's basis: no derate, ideal transitions
  unset_timing_derate
  set_input_transition 0 $inputs
  set_input_transition 0 $clock_ports
  set plain [view_ocv_slacks]

  set tables {}
  dict for {port base} $plain {
    set table {}
    foreach figure {0 1 2 3} {
      set rows {}
      foreach clock_transition $::view_ocv_clock_transitions {
        set row {}
        foreach transition $::view_ocv_transitions {
          set without [lindex $base $figure]
          set with [lindex [dict get $derated $clock_transition,$transition $port] $figure]
          lappend row [expr {$without eq "" || $with eq "" ? 0.0 : $without - $with}]
        }
        lappend rows $row
      }
      lappend table $rows
    }
    dict set tables $port $table
  }
  return $tables
}

# Write each check arc of a written view as a table over the clock pin's
# and the constrained input's transitions: the arc's own figure plus the
# input's margins, the setup margins on its setup and recovery arcs and the
# hold margins on its hold and removal arcs, rise and fall apart. Limit each
# clock input's transition to the last clock transition of the table.
# Return the number of check arcs written. Stop on a check arc that is not
# a single figure, or of a pin that has no margins.
proc view_ocv_apply {file tables} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set index_1 [join [lmap transition $::view_ocv_clock_transitions {format %.5f $transition}] ", "]
  set index_2 [join [lmap transition $::view_ocv_transitions {format %.5f $transition}] ", "]
  set clock_limit [lindex $::view_ocv_clock_transitions end]
  set pin ""
  set kind ""
  set changed 0
  set templates 0
  set out {}
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    # The template goes before the first cell
    if {!$templates && [regexp {^(\s*)cell\s*\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(view_ocv_constraint) \{"
      lappend out "${indent}  variable_1 : related_pin_transition;"
      lappend out "${indent}  variable_2 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$index_1\");"
      lappend out "${indent}  index_2(\"$index_2\");"
      lappend out "${indent}\}"
      set templates 1
    }
    if {[regexp {^(\s*)pin\(\"?([^\")]+)\"?\)} $line -> indent name]} {
      set pin $name
      set kind ""
      lappend out $line
      continue
    }
    if {[regexp {^(\s*)clock\s*:\s*true\s*;} $line -> indent]} {
      lappend out $line "${indent}max_transition : [format %.5f $clock_limit];"
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      switch -glob -- $type {
        setup_* - recovery_* {set kind setup}
        hold_* - removal_* {set kind hold}
        default {set kind ""}
      }
      if {$kind ne "" && ![dict exists $tables $pin]} {
        error "view OCV: no margins for the check arc of $pin in $file"
      }
      if {$kind ne ""} {
        incr changed
      }
    } elseif {$kind ne "" && [regexp {^(\s*)(rise|fall)_constraint\((\w*)\)} $line -> indent edge template]} {
      set values [lindex $lines [expr {$number + 1}]]
      set close [lindex $lines [expr {$number + 2}]]
      if {$template ne "scalar" || ![regexp {^\s*values\(\"([-+0-9.eE]+)\"\);\s*$} $values -> figure] ||
          ![regexp {^\s*\}\s*$} $close]} {
        error "view OCV: the $edge constraint of $pin in $file is not a single figure"
      }
      set margins [lindex [dict get $tables $pin] [expr {($kind eq "setup" ? 0 : 2) + ($edge eq "rise" ? 0 : 1)}]]
      set rows {}
      foreach row $margins {
        lappend rows "\"[join [lmap margin $row {format %.5f [expr {$figure + $margin}]}] {, }]\""
      }
      lappend out "$indent${edge}_constraint(view_ocv_constraint) \{"
      lappend out "$indent  index_1(\"$index_1\");"
      lappend out "$indent  index_2(\"$index_2\");"
      lappend out "$indent  values([join $rows ", \\\n$indent    "]);"
      lappend out "$indent\}"
      incr number 2
      continue
    }
    lappend out $line
  }
  if {!$templates} {
    error "view OCV: no cell in $file"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $changed
}
