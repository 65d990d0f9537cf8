source flow/common.tcl
open_stage place_initial.odb

unset_dont_touch [get_nets scan_en]
set ::env(SCAN_CHAIN_FILE) $flow_dir/scan_chains.tsv
source flow/scan_stitch.tcl

# The scan ports reach the chains only now, after the first placement buffered every other port, so each gets
# its port buffer here, placed on the port and legalized with the rest.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
    set outer [$bterm getNet]
    set label [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$label]
    set inner [odb::dbNet_create $block ${label}_port]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
}
global_connect

save_stage stitched
