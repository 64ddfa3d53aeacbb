# Scan capture of the C-scan partition

set clk_period 8.695

# Hold test_mode high, as the tester does for the whole test
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en low so that every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
