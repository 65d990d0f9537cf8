source flow/common.tcl
set start $::env(ECO_START)

read_libraries
read_db $start
apply_settings
define_scenes
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# the release as it stands, for the list of changes
proc physical {inst} {
    expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]}
}
set before [dict create]
foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set routed_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { dict set routed_before [$net getName] 1 }
}

# new netlist
# The design takes on the netlist that carries the release's scan chains, which only the router's own command
# can do on a routed database.
if {[info commands take_netlist] eq ""} { error "no command is set up to take a new netlist into a routed design" }
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
take_netlist $flow_dir/eco_scan.v
read_constraints

# scan chains, traced from each scan input through repeaters and hold buffers
proc scan_sink {net} {
    set front [list $net]
    set seen [dict create]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            if {[[$pin getMTerm] getName] eq "SI"} { return [$pin getInst] }
            if {[regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} {
                lappend front [[[$pin getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [[[$driver getInst] getMaster] getName]
        set input [expr {[string match ICG* $cell] ? "CLK" : "A"}]
        if {![regexp {^(ICG|BUF|HB|CKINV|INV)} $cell]} { return "" }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    expr {$net eq "NULL" ? "" : [[$net get1stBTerm] getName]}
}

proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set flops {}
        set flop [scan_sink [[$block findBTerm "scan_in\[$index\]"] getNet]]
        while {$flop ne "" && [llength $flops] <= 100000} {
            lappend flops $flop
            set flop [scan_sink [[$flop findITerm QN] getNet]]
        }
        lappend chains $flops
    }
    return $chains
}

# A flop that still shifts into itself is new. It goes into the shortest chain of its domain, just ahead of the
# nearest flop there, so that chains of a domain stay balanced.
set chains [trace_chains]
set chain_domain {}
foreach flops $chains { lappend chain_domain [clock_domain [lindex $flops 0]] }
set unchained {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        lappend unchained $inst
    }
}
if {[llength $unchained]} { global_route -start_incremental }
set spliced {}
foreach inst $unchained {
    set domain [clock_domain $inst]
    set shortest ""
    foreach flops $chains other $chain_domain {
        if {$other eq $domain && ($shortest eq "" || [llength $flops] < $shortest)} { set shortest [llength $flops] }
    }
    if {$shortest eq ""} { error "scan: no chain of domain $domain for [$inst getName]" }
    lassign [$inst getLocation] x y
    set best ""
    set index 0
    foreach flops $chains other $chain_domain {
        if {$other eq $domain && [llength $flops] == $shortest} {
            set position 0
            foreach flop $flops {
                lassign [$flop getLocation] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $position] }
                incr position
            }
        }
        incr index
    }
    lassign $best distance index position
    set next [lindex $chains $index $position]
    set feed [[$next findITerm SI] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $feed
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    lset chains $index [linsert [lindex $chains $index] $position $inst]
    lappend spliced $feed [[$inst findITerm QN] getNet]
    puts "scan: [$inst getName] joins chain $index of $domain ahead of [$next getName]"
}
if {[llength $spliced]} {
    foreach net [lsort -unique $spliced] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_update_congestion.rpt
}

# chain table of the result
set table [list [join {chain position instance domain inverted} \t]]
set chained 0
set index -1
foreach flops $chains {
    incr index
    set domain [clock_domain [lindex $flops 0]]
    set position 0
    foreach flop $flops {
        incr position
        lappend table [join [list $index $position [string map {\\ {}} [$flop getName]] $domain [expr {$position % 2}]] \t]
    }
    incr chained $position
    puts "scan: chain $index, $domain, $position flops"
}
set unscanned 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr unscanned }
}
set unscanned [expr {$unscanned - $chained}]
if {$unscanned} { error "scan: $unscanned scan flops are in no chain" }
set out [open $flow_dir/scan_chains.tsv w]
puts $out [join $table \n]
close $out

# hold buffers of the release that stay, for the report by cause
set out [open $reports/hold_buffers.tsv w]
set in [open [file dirname $start]/reports/hold_buffers.tsv]
foreach line [split [read $in] \n] {
    if {$line ne "" && [$block findInst [lindex [split $line \t] 0]] ne "NULL"} { puts $out $line }
}
close $in
close $out

# changes against the release
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { incr moved }
}
set removed [llength [lmap name [dict keys $before] { if {[dict exists $present $name]} continue; set name }]]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set out [open $reports/eco_update.changes w]
puts $out [format "cells added %d  removed %d  resized %d  moved %d  nets to route %d (of %d routed in the release)" \
    $added $removed $resized $moved $unrouted [dict size $routed_before]]
puts $out [format "scan flops chained %d  new flops spliced %d" $chained [expr {[llength $spliced] / 2}]]
close $out
puts [read [set in [open $reports/eco_update.changes]]]
close $in

# timing on global routes, setup in every scene
estimate_parasitics -global_routing
report_stage eco_update
set out [open $reports/eco_update.summary a]
foreach scene [dict keys $scenes] {
    if {$scene eq $setup_scene} continue
    dict for {group figures} [clock_slacks $scene max] {
        lassign $figures wns tns count
        puts $out [format "%-4s %-9s %-14s wns %8.1f  tns %10.1f  endpoints %d" max $scene $group $wns $tns $count]
    }
}
close $out

save_stage route_global
write_def $flow_dir/route_global.def
