# Port drivers, loads and budgets of the C-scan partition

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set top_side [at_mean_arrival clk]

# Share each 8.695 ns cycle with the top's registers. An input leaves a top register
# (0.5 ns clock-to-output at the slow corner) and crosses up to 1 mm to the partition's
# edge through repeaters (1.5 ns), so 4.0 ns leaves 2 ns for clock skew between the
# levels. An output passes its clamp and the same wire to a top register (2 ns with the
# setup time), so 4.0 ns leaves the same. The partition keeps 4.4 ns after uncertainty.
set top_input_budget 4.0
set top_output_budget 4.0
