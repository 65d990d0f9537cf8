# usage: gatesyn tools/synth.tcl OUTDIR
set out [lindex $argv 0]
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set thresholds [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT RVT SLVT"}]

set_thread_count 6

# libraries, slow corner
foreach vt $thresholds {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}

# DFFHQx4 has no scan twin, and the fractional sizes crowd the rows
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC*}

# registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set root [expr {[info exists ::env(SOURCE_DIR)] ? $::env(SOURCE_DIR) : "."}]
set sources {}
set list [open $root/rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $root/$line
}
close $list
read_rtl -top jurmala_shp {*}$sources

set ::flow_test_controls_free 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages
report_results
write_netlist $out/jurmala_shp.v

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
