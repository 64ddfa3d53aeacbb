# A constraint on a port that the partition does not have
create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports no_such_port]
