# Register port

set register_inputs [get_ports {cs_reg_req cs_reg_write cs_reg_addr[*] cs_reg_wdata[*]}]
set_input_delay {*}$top_side -max $top_input_budget $register_inputs
set_input_delay {*}$top_side -min 0.0 $register_inputs

set register_outputs [get_ports {cso_reg_ack cso_reg_rdata[*]}]
set_output_delay {*}$top_side -max $top_output_budget $register_outputs
set_output_delay {*}$top_side -min 0.0 $register_outputs
