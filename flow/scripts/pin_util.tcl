# Pin placement procedures

# Return the names of bits first to last of a bus
proc port_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Spread the ports in order over the interval from..to (um) of one die edge,
# on the routing tracks of the given layers, from south to north or from west
# to east. Vertical layers serve the north and south edges, horizontal layers
# the east and west edges.
proc place_edge_pins {ports edge from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]

  # Gather the free tracks of every layer in the interval
  set slots {}
  foreach layer_name $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$edge in {north south}} {
      set coordinates [$grid getGridX]
    } else {
      set coordinates [$grid getGridY]
    }
    foreach coordinate $coordinates {
      if {$coordinate >= $low && $coordinate <= $high} {
        lappend slots [list $coordinate $layer_name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $ports]
  set capacity [llength $slots]
  if {$count > $capacity} {
    utl::error FLW 821 "$count pins do not fit on $capacity tracks of the $edge edge from $from to $to um"
  }

  # Place each pin on every (capacity / count)th track
  set length 0.24
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $capacity / $count)}]] coordinate layer_name
    set width [ord::dbu_to_microns [[$tech findLayer $layer_name] getWidth]]
    set along [ord::dbu_to_microns $coordinate]
    switch $edge {
      north {
        set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]
        set size [list $width $length]
      }
      south {
        set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]]
        set size [list $width $length]
      }
      east {
        set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $along]
        set size [list $length $width]
      }
      west {
        set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}] $along]
        set size [list $length $width]
      }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
  puts "Placed $count pins on the $edge edge from $from to $to um ([join $layers {, }])"
}
