source flow/common.tcl
open_stage place_initial.odb

unset_dont_touch [get_nets scan_en]
set ::env(SCAN_CHAIN_FILE) $flow_dir/scan_chains.tsv
source flow/scan_stitch.tcl
global_connect

save_stage stitched
