# Beam stream (west edge)

set beam_inputs [get_ports {s_beam_tdata[*] s_beam_tvalid s_beam_tlast s_beam_tuser}]
set_input_delay {*}$core_outside -max 3.5 $beam_inputs
set_input_delay {*}$core_outside -min 0.0 $beam_inputs

set_output_delay {*}$core_outside -max 3.5 [get_ports s_beam_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_beam_tready]
