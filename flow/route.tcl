source flow/common.tcl
open_stage route_global.odb 1

set_routing_layers -signal $signal_layers -clock $clock_layers
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

save_stage route
write_def $flow_dir/route.def
