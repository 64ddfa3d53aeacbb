# jojoba-dsc top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func_cs_on", "func_cs_off", "scan_shift", "scan_capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "s_beam_*"
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_pix_*"
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_cs_*"
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "enc_step"
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_sd*"
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_upd"
modes = ["func_cs_on", "func_cs_off", "scan_capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func_cs_on", "func_cs_off", "scan_shift", "scan_capture"]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "image_cycles_at_8_lanes"
value = "bench_image_cycles * bench_lanes / 8"
max = 25300

# Outline at RTL freeze: 3,045 x 2,030 um, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6181350
