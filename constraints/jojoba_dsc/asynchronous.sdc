# Asynchronous inputs and clock crossings

set asynchronous_inputs [get_ports {rst_n ring_rst_n cs_pwr_good}]

# Bound the resets and power-good to 8 ns
# Each enters through a synchroniser of the clock it meets. Power-good also reaches pg_capture and, through the
# partition's clamps, which it closes at once, the flops that take the clamped outputs.
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs

# Leave their hold unchecked, because no clock launches them
set_false_path -hold -from $asynchronous_inputs

# Bound the request toggle and held frame to 8 ns, since the core takes the toggle through a two-flop synchroniser and the frame only after it
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the acknowledge toggle, held response and isolated state to 8 ns, since the ring takes each through a two-flop synchroniser or after one
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Leave hold between the two clocks to the synchronisers, because the clocks are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Leave hold from clk to ring_clk to the synchronisers as well
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
