# Functional mode with VDD_CS off

set clk_period 8.695

# Hold test_mode low, as the board does in functional use
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, since no chain shifts in functional use
set_case_analysis 0 [get_ports scan_en]

# Close the AND clamps, as the low power-good does, so that no path leaves the unpowered partition
set_case_analysis 0 [get_pins -hierarchical {u_clamp.*.u_and/B}]

# Close the OR clamp on the idle flag the same way
set_case_analysis 1 [get_pins -hierarchical {u_clamp.*.u_or/B}]
