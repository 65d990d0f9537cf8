source flow/common.tcl
open_stage route_global.odb 1

set_routing_layers -signal $signal_layers -clock $clock_layers
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# a call that stops with violations left goes on from its wires in a further call, twice at most (an ECO's
# rerouted nets left 68 in ECO 6n)
for {set call 0} {$call < 2 && [file size $reports/route_drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

save_stage route
write_def $flow_dir/route.def
