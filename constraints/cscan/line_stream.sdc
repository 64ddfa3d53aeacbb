# Line stream, status and control

set control_inputs [get_ports {cs_tready cs_isolate rst_n}]
set_input_delay {*}$top_side -max $top_input_budget $control_inputs
set_input_delay {*}$top_side -min 0.0 $control_inputs

set line_outputs [get_ports {cso_tvalid cso_tdata[*] cso_tuser[*] cso_idle cso_overrun}]
set_output_delay {*}$top_side -max $top_output_budget $line_outputs
set_output_delay {*}$top_side -min 0.0 $line_outputs
