# Clock that reaches no sink

# Put a clock on a data input, whose loads are data pins only
create_clock -name idle -period 50.0 [get_ports {cs_smp_data[0]}]
