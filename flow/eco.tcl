source flow/common.tcl
source flow/hold.tcl
open_stage route.odb 1

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.before.spef
foreach scene [dict keys $scenes] { read_spef -corner $scene $flow_dir/eco.before.spef }
report_stage eco_before

# repair on the routed design, with every touched net routed again
remove_fillers
global_route -start_incremental
# the netlist update places new gates on routed wires without slew repair
repair_design
repair_timing -setup
repair_hold_by_cause eco $routed_hold_margin $routed_hold_options
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
foreach scene [dict keys $scenes] { read_spef -corner $scene $flow_dir/eco.spef }
report_hold_buffers
report_stage eco
save_stage eco
