proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Each pass names its new cells hold_CAUSE_STAGE_N and lists them, so that hold-buffer area can be broken down by
# cause.
proc hold_pass {cause stage margin options} {
    global reports
    set block [ord::get_db_block]
    set before [instance_names]
    repair_timing -hold -hold_margin $margin {*}$options
    set list [open $reports/hold_buffers.tsv a]
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set name hold_${cause}_${stage}_[incr count]
        while {[$block findInst $name] ne "NULL"} { set name hold_${cause}_${stage}_[incr count] }
        $inst rename $name
        set master [$inst getMaster]
        puts $list [join [list $name [$master getName] [format %.4f [expr {[$master getWidth] * [$master getHeight] / 1e6}]] $cause $stage] \t]
    }
    close $list
    puts "hold pass $cause at $stage: $count cells"
}

proc pins_named {pattern} {
    set found {}
    foreach pin [get_pins -quiet $pattern] { lappend found $pin }
    return $found
}

proc macro_data_pins {} {
    set found {}
    foreach cell [get_cells *] {
        if {![get_property $cell is_macro]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin name] ni {clk wclk rclk}} { lappend found $pin }
        }
    }
    return $found
}

proc mask_hold {modes args} {
    foreach mode $modes {
        set_mode $mode
        set_false_path -hold {*}$args
    }
    set_mode func
}

proc unmask_hold {modes args} {
    foreach mode $modes {
        set_mode $mode
        unset_path_exceptions -hold {*}$args
    }
    set_mode func
}

# SRAM pins, scan paths, then crossings between domains in shift mode, then the rest
proc repair_hold_by_cause {stage margin {options {}}} {
    set sram [macro_data_pins]
    set scan [pins_named */SI]
    set data [concat [pins_named */D] [pins_named */ENA] [pins_named */RESETN]]
    set outputs [all_outputs]
    set domains {}
    foreach clock {core_clk pkt_clk reg_clk} { dict set domains $clock [all_registers -cells -clock $clock] }

    mask_hold {func shift} -to [concat $scan $data $outputs]
    hold_pass sram $stage $margin $options
    unmask_hold {func shift} -to [concat $scan $data $outputs]

    mask_hold {func shift} -to [concat $sram $data $outputs]
    hold_pass scan $stage $margin $options
    unmask_hold {func shift} -to [concat $sram $data $outputs]

    mask_hold {func shift} -to [concat $sram $scan $outputs]
    mask_hold func -to $data
    mask_hold shift -from [all_inputs] -to $data
    dict for {clock cells} $domains { mask_hold shift -from $cells -to $cells }
    hold_pass cross $stage $margin $options
    dict for {clock cells} $domains { unmask_hold shift -from $cells -to $cells }
    unmask_hold shift -from [all_inputs] -to $data
    unmask_hold func -to $data
    unmask_hold {func shift} -to [concat $sram $scan $outputs]

    hold_pass func $stage $margin $options
}

proc report_hold_buffers {} {
    global reports
    set total [cell_area]
    set area {}
    set count {}
    set stages {}
    set in [open $reports/hold_buffers.tsv]
    foreach line [split [read $in] \n] {
        lassign [split $line \t] name master size cause stage
        if {$stage eq ""} continue
        if {$stage ni $stages} { lappend stages $stage }
        dict incr count $cause
        dict set area $cause $stage [expr {[dict exists $area $cause $stage] ? [dict get $area $cause $stage] + $size : $size}]
    }
    close $in
    set out [open $reports/hold_area.rpt w]
    puts $out [format "%-6s %7s %s %9s %8s" cause cells [join [lmap stage $stages { format %9s $stage }] " "] area_um2 share_%]
    set sum 0.0
    dict for {cause byStage} $area {
        set all [tcl::mathop::+ {*}[dict values $byStage]]
        set sum [expr {$sum + $all}]
        set columns [lmap stage $stages { format %9.2f [expr {[dict exists $byStage $stage] ? [dict get $byStage $stage] : 0}] }]
        puts $out [format "%-6s %7d %s %9.2f %8.2f" $cause [dict get $count $cause] [join $columns " "] $all [expr {100 * $all / $total}]]
    }
    puts $out [format "%-6s %7s %s %9.2f %8.2f" all "" [join [lmap stage $stages { format %9s "" }] " "] $sum [expr {100 * $sum / $total}]]
    puts $out [format "standard-cell area %.1f um2" $total]
    close $out
    puts [read [set in [open $reports/hold_area.rpt]]]
    close $in
}
