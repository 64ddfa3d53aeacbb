# Pins of the partition

# Inputs on the west edge, facing the top's sample path and registers
set_io_pin_constraint -region left:* -pin_names [port_names [all_inputs]]

# Outputs on the north edge, facing the clamps
set_io_pin_constraint -region top:* -pin_names [port_names [all_outputs]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
