# the pins take the parts of the north and south edges that no sram covers
proc place_pins_by_edge {} {
  global north_pins south_pins pin_layers halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set north [list [um [$core xMin]] [um [$core xMax]]]
  set south $north
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} { lset north 0 [expr {[um [$box xMax]] + $halo}] }
    if {[$box yMin] == [$core yMin]} { lset south 1 [expr {[um [$box xMin]] - $halo}] }
  }

  set_io_pin_constraint -pin_names [port_names $north_pins] -region top:[join $north -]
  set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:[join $south -]
  place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}
