# C-scan stream (east edge) and encoder step (south edge)

set_input_delay {*}$core_outside -max 4.35 [get_ports m_cs_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_cs_tready]

set cscan_outputs [get_ports {m_cs_tdata[*] m_cs_tvalid m_cs_tlast m_cs_tuser[*]}]
set_output_delay {*}$core_outside -max 4.35 $cscan_outputs
set_output_delay {*}$core_outside -min 0.0 $cscan_outputs

set_input_delay {*}$core_outside -max 4.6 [get_ports enc_step]
set_input_delay {*}$core_outside -min 0.0 [get_ports enc_step]
