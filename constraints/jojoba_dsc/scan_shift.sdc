# Scan shift

# Shift at 20 MHz on both clocks
set clk_period 50.0

# Hold test_mode high, as the tester does for the whole test
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en high so that every flop takes its chain's scan input
set_case_analysis 1 [get_ports scan_en]
