source flow/common.tcl
open_stage stitched.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage place max
report_checks -scene $setup_scene -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 > $reports/place.worst.rpt
report_worst_paths $reports/place.worst.tsv 200
save_stage place
write_def $flow_dir/place.def
