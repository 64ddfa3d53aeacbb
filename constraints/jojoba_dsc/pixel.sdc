# Pixel stream (east edge)

set_input_delay {*}$core_outside -max 4.35 [get_ports m_pix_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_pix_tready]

set pixel_outputs [get_ports {m_pix_tdata[*] m_pix_tvalid m_pix_tlast m_pix_tuser[*]}]
set_output_delay {*}$core_outside -max 4.35 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs
