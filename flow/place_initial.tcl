source flow/common.tcl
open_stage scan.odb

# The scan enable tree is built by location after this placement, so repair keeps off its net.
set_dont_touch [get_nets scan_en]

# every switching port gets its own buffer
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
detailed_placement
global_connect

report_stage place_initial max
save_stage place_initial
write_def $flow_dir/place_initial.def
