# taps above their strips, heights below them, clk at the north centre, the rest on the west edge
proc place_pins_by_edge {} {
  global partitions west_pins pin_layers_vertical pin_layers_horizontal
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set index 0
  foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set span [um [$box xMin]]-[um [$box xMax]]
    set_io_pin_constraint -pin_names [port_names tap${index}_*] -region top:$span
    set_io_pin_constraint -pin_names [port_names hgt${index}_*] -region bottom:$span
    incr index
  }
  set middle [expr {[um [$die xMax]] / 2}]
  set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 10}]-[expr {$middle + 10}]
  set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}
