proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      error "pin placement: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the ports evenly from low to high (um) along one die edge, cycling through the layers.
proc place_edge_pins {ports edge low high layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set step [expr {double($high - $low) / [llength $ports]}]
  set pin_length 0.4

  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $along]
        set size [list $pin_length $width]
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $along]
        set size [list $pin_length $width]
      }
      south {
        set location [list $along [ord::dbu_to_microns [$die yMin]]]
        set size [list $width $pin_length]
      }
      north {
        set location [list $along [ord::dbu_to_microns [$die yMax]]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
