# a constraint on a port that the design lacks
set_input_delay 100 -clock core_clk [get_ports map_request_valid]
