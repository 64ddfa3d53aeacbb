# Register ring (south edge)

set ring_inputs [get_ports {ring_sdi ring_upd}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs

set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_sdo]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_sdo]
