source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $flow_dir/synth/$top.v
link_design $top

# The netlist that the routed release takes on must carry its scan flops and chains, or every flop loses its
# scan twin and every chain its wires.
source flow/scan_swap.tcl
set block [ord::get_db_block]

set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [string map {\\ {}} [$inst getName]] $inst }
}

# release chains, flop by flop
set in [open [file dirname $::env(ECO_START)]/scan_chains.tsv]
gets $in
set chains [dict create]
while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $in

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} $name]]
        $bterm connect $net
    }
    return $net
}

set kept 0
set dropped {}
set released {}
dict for {chain names} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach name $names {
        if {![dict exists $flops $name]} {
            lappend dropped $name
            continue
        }
        set inst [dict get $flops $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        dict unset flops $name
        incr kept
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    lappend released [[$out_port getNet] getName]
    $out_port disconnect
    $out_port connect $previous
}

# tie cells and repeaters that drove the scan outputs
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    if {[llength [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]]} continue
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver ne "NULL" && [regexp {^(TIE|BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend released [[$input getNet] getName] }
        odb::dbInst_destroy [$driver getInst]
    }
}

# Flops that the release lacks still shift into themselves. They join a chain once they are placed.
set out [open $reports/eco_scan.rpt w]
puts $out "flops kept in their release chains $kept"
puts $out "release flops gone [llength $dropped]"
foreach name $dropped { puts $out "  gone $name" }
puts $out "new flops to chain [dict size $flops]"
foreach name [dict keys $flops] { puts $out "  new $name" }
close $out
puts [read [set in [open $reports/eco_scan.rpt]]]
close $in

write_verilog $flow_dir/eco_scan.v
