# Functional mode with VDD_CS on

set clk_period 8.695

# Hold test_mode low, as the board does in functional use
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, since no chain shifts in functional use
set_case_analysis 0 [get_ports scan_en]
