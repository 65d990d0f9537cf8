source flow/settings.tcl
set stage $::env(EQUIV_STAGE)
set out $::env(EQUIV_NETLIST)
read_db $flow_dir/$stage.odb

# the chains are no part of the function, so the scan outputs leave the compared netlist
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out\[*} [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out
