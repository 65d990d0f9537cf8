source flow/common.tcl
source flow/hold.tcl
open_stage place.odb

# clock tree
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root {*}$clock_tree_options
report_cts -out_file $reports/cts.rpt

# SRAM clock pins must hang on leaves of their domain's register tree, not on a tree of their own
set sram [open $reports/cts.sram.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "CLOCK" && [[$term getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$term getNet]
        set driver [$net getFirstOutput]
        set sinks [llength [$net getITerms]]
        puts $sram [format "%-28s %-5s %-28s %-22s %3d pins" [$inst getName] [[$term getMTerm] getName] \
            [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [expr {$sinks - 1}]]
    }
}
close $sram

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
detailed_placement

# setup, then hold by cause
estimate_parasitics -placement
repair_timing -setup
file delete $reports/hold_buffers.tsv
repair_hold_by_cause cts $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_hold_buffers
report_clock_latency -scenes func_tt > $reports/cts.latency.rpt
report_clock_skew -scenes func_tt > $reports/cts.skew.rpt
report_stage cts
save_stage cts
write_def $flow_dir/cts.def
