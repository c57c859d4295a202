# Pin placement

# Constrain each port to the edge that its prefix names, or to a stretch of it given in regions, then place them
proc place_pins_by_side {sides hor_layer ver_layer {regions {}}} {
  foreach {prefix edge} $sides {
    set names [lmap port [get_ports -quiet $prefix*] {get_full_name $port}]
    if {![llength $names]} {
      error "pins: no port starts with $prefix"
    }
    set region [expr {[dict exists $regions $prefix] ? [dict get $regions $prefix] : "$edge:*"}]
    set_io_pin_constraint -pin_names $names -region $region
    puts "pins: [llength $names] ports $prefix* at $region"
  }
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer -min_distance 2 -min_distance_in_tracks
}
