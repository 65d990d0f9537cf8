source flow/common.tcl
open_stage eco.odb 1

# checks
check_placement
foreach net {VDD VSS} { check_power_grid -net $net -error_file $reports/grid_$net.rpt }
check_antennas -report_file $reports/final_antenna.rpt

# the database and DEF go out before extraction, which drops the router's patches
save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach scene [dict keys $scenes] { read_spef -corner $scene $flow_dir/final.spef }
report_stage final
foreach scene {func_ss func_tt func_ff} {
    report_clock_latency -scenes $scene > $reports/final.latency.$scene.rpt
    report_clock_skew -scenes $scene > $reports/final.skew.$scene.rpt
}
report_design_area > $reports/final.area.rpt

# SRAM clock pins count into the insertion-delay limit
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        if {[$inst findITerm $pin] ne "NULL"} { lappend sram_pins [get_pins [$inst getName]/$pin] }
    }
}
foreach scene {func_ss func_tt} {
    set file $reports/final.sram_clock.$scene.rpt
    file delete $file
    foreach pin $sram_pins {
        set out [open $file a]
        puts $out [get_full_name $pin]
        close $out
        report_arrival -scene $scene $pin >> $file
    }
}
