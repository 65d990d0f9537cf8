source flow/common.tcl
source flow/hold.tcl
open_stage cts.odb 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_timing -setup
repair_hold_by_cause route $routed_hold_margin $routed_hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_hold_buffers
report_stage route_global
save_stage route_global
write_def $flow_dir/route_global.def
