source flow/common.tcl
open_stage floorplan.odb

source flow/scan_swap.tcl
global_connect

save_stage scan
