source flow/common.tcl
source flow/hold.tcl
open_stage route.odb 1
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.before.spef
foreach scene [dict keys $scenes] { read_spef -corner $scene $flow_dir/eco.before.spef }
report_stage eco_before

# repair on the routed design only where the patch left a miss, with every touched net routed again; cells of
# the start change only within their footprint, so that none of them moves
# Hold is held to 9.5 ps at every corner and repaired to 10.5 ps: sign-off read release 1.1 2 ps below this
# stage, and the FF hold of release 1.0 was 7.1 ps.
set eco_hold_floor 9.5
set worst_setup 0.0
set worst_hold 0.0
foreach scene [dict keys $scenes] {
    foreach kind {max min} {
        dict for {group figures} [clock_slacks $scene $kind] {
            set wns [lindex $figures 0]
            if {$kind eq "max" && $wns < $worst_setup} { set worst_setup $wns }
            if {$kind eq "min" && $wns - $eco_hold_floor < $worst_hold} { set worst_hold [expr {$wns - $eco_hold_floor}] }
        }
    }
}
puts "eco: worst setup $worst_setup ps, worst hold $worst_hold ps against the floor"

if {$worst_setup < 0 || $worst_hold < 0} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    remove_fillers
    global_route -start_incremental
    if {[info exists ::env(ECO_PREFIX)]} {
        # In an ECO the start's cells only change threshold, which keeps their size and place: sized within what
        # the repair took for their footprint, 7 cells of ECO 6u grew by a site and moved, which the frozen
        # placement refuses.
        set_dont_touch [get_cells *]
        unset_dont_touch [get_cells $::env(ECO_PREFIX)_*]
        repair_design -match_cell_footprint
        unset_dont_touch [get_cells *]
        repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_placing_again
    } else {
        repair_design -match_cell_footprint
        repair_timing -setup -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
            -skip_cell_moves -skip_placing_again -skip_buffer_removal
    }

    # the patch's own cells may then change size and take buffers, since none of them has a place to keep; the
    # margin covers what detailed routing takes back (2.9 ps in ECO 6h)
    if {[info exists ::env(ECO_PREFIX)]} {
        set_dont_touch [get_cells *]
        unset_dont_touch [get_cells $::env(ECO_PREFIX)_gate_*]
        repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -skip_placing_again
        unset_dont_touch [get_cells *]
    }
    repair_hold_by_cause eco [expr {$eco_hold_floor + 1}] $routed_hold_options

    # only new cells move: a resized cell keeps its footprint, and so its place
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    foreach inst $locked {
        if {![dict exists $before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/eco.spef
    foreach scene [dict keys $scenes] { read_spef -corner $scene $flow_dir/eco.spef }
}
report_hold_buffers
report_stage eco
save_stage eco
