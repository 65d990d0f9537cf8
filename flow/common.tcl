source flow/settings.tcl
set_thread_count 6
file mkdir $reports

proc read_libraries {} {
    global liberty corners
    set files {}
    foreach corner $corners { lappend files {*}$liberty($corner) }
    foreach file [lsort -unique $files] { read_liberty $file }
}

proc apply_settings {} {
    global platform dont_use keep_usable optimizer_options
    if {[llength $optimizer_options]} { set_opt_config {*}$optimizer_options }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # M8 and M9 carry only the supply mesh; the platform leaves them without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    set barred {}
    foreach cell [get_lib_cells $dont_use] {
        set name [get_name $cell]
        if {![llength [lmap pattern $keep_usable { if {[string match $pattern $name]} { set pattern } else continue }]]} {
            lappend barred $cell
        }
    }
    set_dont_use $barred
}

# both modes in every corner; the layout flow leaves the test controls free in mission mode
proc define_scenes {{modes {func shift}}} {
    global scenes liberty
    foreach mode $modes { set_mode $mode }
    dict for {scene pair} $scenes {
        lassign $pair mode corner
        if {$mode in $modes} { define_scene $scene -mode $mode -liberty $liberty($corner) }
    }
    set ::flow_modes $modes
}

proc read_constraints {} {
    global sdc
    set ::flow_test_controls_free 1
    set start [clock milliseconds]
    foreach mode $::flow_modes { read_sdc -mode $mode $sdc($mode) }
    set_mode [lindex $::flow_modes 0]
    puts [format "constraints read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc open_stage {db {tree_built 0} {modes {func shift}}} {
    global flow_dir
    read_libraries
    read_db $flow_dir/$db
    apply_settings
    define_scenes $modes
    set ::clock_tree_built $tree_built
    if {$tree_built} {
        estimate_parasitics -placement
    }
    read_constraints
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb.part
    file rename -force $flow_dir/$name.odb.part $flow_dir/$name.odb
}

# worst and total negative slack of each clock, as {clock {wns tns count}}
proc clock_slacks {scene kind} {
    global reports
    set file $reports/.slacks
    report_checks -scene $scene -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -format end > $file
    set in [open $file]
    set text [read $in]
    close $in
    file delete $file
    set result {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^(max|min)_delay/\S+ group (\S+)} $line -> side group]} { dict set result $group {0 0 0}; continue }
        if {$group ne "" && [regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> required actual slack]} {
            lassign [dict get $result $group] wns tns count
            if {$count == 0 || $slack < $wns} { set wns $slack }
            if {$slack < 0} { set tns [expr {$tns + $slack}] }
            dict set result $group [list $wns $tns [incr count]]
        }
    }
    return $result
}

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

# shares of the threshold flavours among logic cells, by the suffix of the master
proc threshold_mix {} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {[regexp {_75t_(R|L|SL)$} [$master getName] -> tag]} {
            dict incr counts $tag
            incr total
        }
    }
    return [format "RVT %.1f%%  LVT %.1f%%  SLVT %.1f%% of %d cells" \
        [expr {100.0 * [dict get $counts R] / max($total, 1)}] [expr {100.0 * [dict get $counts L] / max($total, 1)}] \
        [expr {100.0 * [dict get $counts SL] / max($total, 1)}] $total]
}

# cells, taps and macros over the core, as sign-off counts it
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

proc report_stage {name {kinds {max min}}} {
    global reports scenes setup_scene
    set out [open $reports/$name.summary w]
    puts $out "stage $name"
    puts $out [format "instances %d  standard cell area %.1f um2  core utilization %.1f%%" \
        [llength [get_cells *]] [cell_area] [utilization]]
    puts $out [threshold_mix]
    foreach kind $kinds {
        set list [expr {$kind eq "max" ? [list $setup_scene] : [dict keys $scenes]}]
        foreach scene $list {
            dict for {group figures} [clock_slacks $scene $kind] {
                lassign $figures wns tns count
                puts $out [format "%-4s %-9s %-14s wns %8.1f  tns %10.1f  endpoints %d" $kind $scene $group $wns $tns $count]
            }
        }
    }
    close $out
    puts [read [set in [open $reports/$name.summary]]]
    close $in
    report_checks -scene $setup_scene -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/$name.setup.rpt
    if {"min" in $kinds} {
        report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
    }
}

# the worst setup paths with their logic depth and the unit of each end, for the RTL's author
proc report_worst_paths {file count} {
    global setup_scene
    set out [open $file w]
    puts $out [join {slack_ps depth start_unit end_unit startpoint endpoint} \t]
    foreach path [find_timing_paths -scene $setup_scene -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
        }
        set names {}
        set units {}
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $end]
            lappend names $name
            lappend units [expr {[regexp {^(u_[a-z_]+)\.} $name -> unit] ? $unit : "top"}]
        }
        puts $out [join [list [format %.1f [get_property $path slack]] [expr {max($depth - 1, 0)}] {*}$units {*}$names] \t]
    }
    close $out
}
