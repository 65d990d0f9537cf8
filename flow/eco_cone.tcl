source flow/common.tcl
set start $::env(ECO_START)
# the patch's own cells carry this prefix, which differs from that of any earlier ECO in the start
set ::eco_prefix $::env(ECO_PREFIX)

read_libraries
read_db $start
apply_settings
define_scenes
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# the start as it stands, for the list of changes
proc physical {inst} {
    expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]}
}
set before [dict create]
foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# names in the netlist that the patch was computed from carry no escapes
set insts_by_name [dict create]
foreach inst [$block getInsts] { dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst }
proc instance {name} {
    global insts_by_name
    if {![dict exists $insts_by_name $name]} { error "eco: no instance $name in the start" }
    dict get $insts_by_name $name
}

# edits that the generated patch calls
set nets [dict create]
set gates [dict create]
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc eco_find {name kind args} {
    global nets block
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} { error "eco: no port [lindex $args 0]" }
        set net [$bterm getNet]
    } else {
        lassign $args inst_name pin
        set iterm [[instance $inst_name] findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} { error "eco: $kind $args has no net" }
    dict set nets $name $net
}

proc eco_gate {name master_name output} {
    global block gates
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $output] connect $net
    touch $net
    dict set gates $name [list $inst $net]
}

proc source_net {kind name} {
    global nets gates
    if {$kind eq "gate"} { return [lindex [dict get $gates $name] 1] }
    dict get $nets $name
}

proc eco_input {gate pin kind name} {
    global gates
    set net [source_net $kind $name]
    [[lindex [dict get $gates $gate] 0] findITerm $pin] connect $net
    touch $net
}

# every load of a rectified net but the patch's own gates moves to its new source
proc eco_redrive {name kind source} {
    global nets gates
    set net [dict get $nets $name]
    set target [source_net $kind $source]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match ${::eco_prefix}_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $target
    }
    touch $net
    touch $target
}

proc eco_move {inst_name pin kind source} {
    set iterm [[instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    touch [$iterm getNet]
    $iterm disconnect
    set target [source_net $kind $source]
    $iterm connect $target
    touch $target
}

# a new flop takes the clock net of an old register of its cone; that net is routed again but not repaired
set clock_touched [dict create]
proc eco_clock {gate pin neighbour} {
    global gates clock_touched
    set net [[[instance $neighbour] findITerm CLK] getNet]
    if {$net eq "NULL"} { error "eco: $neighbour has no clock net" }
    [[lindex [dict get $gates $gate] 0] findITerm $pin] connect $net
    dict set clock_touched [$net getName] $net
}

# gates left driving nothing go, and so do the gates that then drive nothing
set swept {}
proc eco_sweep {} {
    global touched swept block
    set front [dict values $touched]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {[catch {$net getName}]} continue
        if {[$net getBTermCount] > 0} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set other [$iterm getNet]
            if {[$other getBTermCount] > 0} { set busy 1 }
            foreach load [$other getITerms] { if {![$load isOutputSignal]} { set busy 1 } }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            $iterm disconnect
            touch $other
            if {![$iterm isOutputSignal]} { lappend front $other }
        }
        lappend swept "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            dict unset touched $name
            odb::dbNet_destroy $net
        }
    }
}

source $flow_dir/eco_patch.tcl

# New gates go where their nets are, between the cells of the start, which stay where they are: each net counts
# once, at the centre of its placed pins. Nets of more than eight other pins count only where a gate has no other:
# counted pin by pin, one select net of the take arbiter's copied multiplexers pulled all of them to the centre of
# its loads, and 48 AO32 gates of one copy stood in 8 by 8 um, where the router could not close (ECO 6r).
proc centre {inst} {
    set points {}
    set wide {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count == 0} continue
        set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        if {[$net getITermCount] > 9} { lappend wide $point } else { lappend points $point }
    }
    if {![llength $points]} { set points $wide }
    if {![llength $points]} { return "" }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
set new_insts [lmap inst [$block getInsts] { if {![string match ${::eco_prefix}_* [$inst getName]]} continue; set inst }]
set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set left {}
    foreach inst $unplaced {
        set place [centre $inst]
        if {$place eq ""} { lappend left $inst; continue }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new gates have no placed neighbour" }

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[string match ${::eco_prefix}_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# the touched nets are routed again
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
foreach net [concat [dict values $touched] [dict values $clock_touched]] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_cone_congestion.rpt

# The copied cones drive what the start's buffer trees drove, so slew, fanout and the new paths are repaired on
# global routes. Cells and nets of the start that the patch did not touch are kept out of the timing repair, so
# that it sizes the patch's gates and buffers only the patch's nets.
estimate_parasitics -global_routing
set before_repair [dict create]
foreach inst [$block getInsts] { dict set before_repair [$inst getName] [[$inst getMaster] getName] }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match ${::eco_prefix}_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells ${::eco_prefix}_gate_*]
foreach name [dict keys $touched] {
    set net [get_nets -quiet $name]
    if {[llength $net]} { unset_dont_touch $net }
}
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -skip_placing_again

# The start's cells keep their threshold, and the patch's own cells may take a faster one. A cell that changes
# threshold has its nets routed again: in ECO 6t 7,958 swaps on the start's cells rerouted their nets, port nets of
# the mapper's request in the abstract's edge band among them, and took hold at FF in shift to 6.4 ps. (ECO 6u
# meant to keep only the cells near the edge, but its test took in every cell through its supply pins, so no
# start cell changed threshold there either.)
foreach inst $locked { $inst setPlacementStatus PLACED }
repair_timing -setup -setup_margin 0 -few_cells -sequence vt_swap -skip_last_gasp -skip_placing_again
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp -skip_placing_again
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_route -end_incremental -congestion_report_file $reports/eco_cone_congestion.rpt

# The start's nets keep their wires, so the guides of the patch's nets must find room between them, and where the
# patch is dense they overflow. Every signal net of a cell in an overflowing gcell, the start's too, therefore
# loses its wires and takes new guides with the rest, up to three rounds (ECO 6u: 17 gcell edges over capacity
# where there were 133). Nets with a port or a pin within 6 um of the die's edge keep their wires, since the
# abstract shows the wires of the edge band, and so do clock nets and the nets of macros.
proc rip_up_congestion {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set edge [expr {round(6 * $dbu)}]
    # overflowing gcells by their index on a grid of 0.5 um squares
    set step [expr {round(0.5 * $dbu)}]
    set hot [dict create]
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            for {set i [expr {int($x1 * $dbu) / $step}]} {$i <= int($x2 * $dbu) / $step} {incr i} {
                for {set j [expr {int($y1 * $dbu) / $step}]} {$j <= int($y2 * $dbu) / $step} {incr j} { dict set hot $i,$j 1 }
            }
        }
    }
    close $in
    # the nets of every cell in an overflowing gcell, whose wires take the tracks there
    set nets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set inside 0
        for {set i [expr {[$box xMin] / $step}]} {$i <= [$box xMax] / $step && !$inside} {incr i} {
            for {set j [expr {[$box yMin] / $step}]} {$j <= [$box yMax] / $step} {incr j} {
                if {[dict exists $hot $i,$j]} { set inside 1; break }
            }
        }
        if {!$inside || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
    }
    set ripped {}
    foreach net [dict values $nets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getBTermCount] > 0} continue
        if {[$net getWire] eq "NULL"} continue
        set keep 0
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {[$box xMin] < [$die xMin] + $edge || [$box xMax] > [$die xMax] - $edge
                || [$box yMin] < [$die yMin] + $edge || [$box yMax] > [$die yMax] - $edge} { set keep 1; break }
        }
        if {!$keep} { lappend ripped $net }
    }
    global_route -start_incremental
    foreach net $ripped { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental -congestion_report_file $report
    puts "eco: [llength $ripped] routed nets through overflowing gcells lost their wires and were routed again"
    return [llength $ripped]
}
for {set round 0} {$round < 3 && [file size $reports/eco_cone_congestion.rpt] > 0} {incr round} {
    if {[rip_up_congestion $reports/eco_cone_congestion.rpt] == 0} break
}

# hold buffers of the start that stay, for the report by cause
set out [open $reports/hold_buffers.tsv w]
set in [open [file dirname $start]/reports/hold_buffers.tsv]
foreach line [split [read $in] \n] {
    if {$line ne "" && [$block findInst [lindex [split $line \t] 0]] ne "NULL"} { puts $out $line }
}
close $in
close $out
file copy -force [file dirname $start]/scan_chains.tsv $flow_dir/scan_chains.tsv
# the copy keeps the start's date, which would leave it older than this stage's stamp and make the stage run
# again at every make
file mtime $flow_dir/scan_chains.tsv [clock seconds]

# changes against the start
set added 0
set resized 0
set moved 0
set resized_names {}
set moved_names {}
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
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        lappend resized_names "$name $master [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
        incr moved
        lappend moved_names "$name $master ($x $y) ([$inst getLocation])"
    }
}
set removed [llength [lmap name [dict keys $before] { if {[dict exists $present $name]} continue; set name }]]
set out [open $reports/eco_cone.changes w]
puts $out [format "cells added %d  removed %d  resized %d  moved %d  nets to route %d  clock nets to route %d" \
    $added $removed $resized $moved [dict size $touched] [dict size $clock_touched]]
puts $out "swept:"
foreach line $swept { puts $out "  $line" }
puts $out "resized:"
foreach line $resized_names { puts $out "  $line" }
puts $out "moved:"
foreach line $moved_names { puts $out "  $line" }
close $out
puts [read [set in [open $reports/eco_cone.changes]]]
close $in

estimate_parasitics -global_routing
report_stage eco_cone

save_stage route_global
write_def $flow_dir/route_global.def
