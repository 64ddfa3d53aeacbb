# Sample stream and encoder step from the top

set sample_inputs [get_ports {cs_smp_valid cs_smp_data[*] cs_smp_law[*] cs_smp_first cs_smp_last cs_step}]
set_input_delay {*}$top_side -max $top_input_budget $sample_inputs
set_input_delay {*}$top_side -min 0.0 $sample_inputs
