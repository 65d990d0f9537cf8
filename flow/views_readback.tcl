source flow/settings.tcl
set views $flow_dir/views

# the handed-off netlist, parasitics and SDC of each mode, on their own
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
foreach file $liberty(TT) { read_liberty $file }
read_verilog $views/$top.v
link_design $top
foreach mode {func shift} { set_mode $mode }
foreach mode {func shift} { define_scene ${mode}_tt -mode $mode -liberty $liberty(TT) }
read_spef $views/$top.spef
foreach mode {func shift} {
    puts "reading $top.$mode.sdc"
    read_sdc -mode $mode $views/$top.$mode.sdc
}
if {[info exists ::env(VIEW_EXTRA_SDC)]} { read_sdc -mode func $::env(VIEW_EXTRA_SDC) }

# worst slack of each mode at TT, for comparison with the flow's final report
foreach mode {func shift} {
    foreach kind {max min} {
        report_checks -scenes ${mode}_tt -path_delay $kind -format end -group_path_count 1
    }
}
