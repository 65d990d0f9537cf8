source flow/settings.tcl
set_thread_count 6
set corner $::env(VIEW_CORNER)
set views $flow_dir/views
file mkdir $views

# one corner a session, so that no view takes another corner's delays
foreach file $liberty($corner) { read_liberty $file }
read_db $flow_dir/final.odb
source $platform/setRC.tcl

# Timing views are written without the input driver, which the parent supplies.
set in [open $sdc(func)]
set text [read $in]
close $in
set out [open $views/func.undriven.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $out $line }
}
close $out

set ::clock_tree_built 1
read_spef $flow_dir/final.spef
read_sdc $views/func.undriven.sdc
write_timing_model -library_name ${top}_[string tolower $corner] $views/${top}_[string tolower $corner].lib

if {$corner eq "TT"} {
    write_abstract_lef $views/$top.lef
    write_verilog $views/$top.v
    write_sdc $views/$top.func.sdc
    file copy -force $flow_dir/final.spef $views/$top.spef
}
