# a hold exception on a register that the netlist does not have, which the read-back of the views must reject
set_false_path -hold -to [get_pins {u_egress.no_such_register/D}]
