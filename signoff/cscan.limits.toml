# C-scan partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 8000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func_cs_on", "scan_capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Outline at RTL freeze: 1,100 x 435 um, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 478500
