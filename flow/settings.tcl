set top jurmala_shp
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# libraries
set thresholds {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $thresholds { string cat $platform/lef/asap7sc7p5t_28_ [string map {VT ""} $vt] _1x_220121a.lef }]
set macro_lefs [lmap macro $macro_masters { string cat $platform/lef/$macro.lef }]
set corners {SS TT FF}
foreach corner $corners {
    set liberty($corner) {}
    foreach vt $thresholds {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
        }
        lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        lappend liberty($corner) $platform/lib/NLDM/$macro.lib
    }
}

# modes and corners
set sdc(func) constraints/func.sdc
set sdc(shift) constraints/shift.sdc
set scenes {func_ss {func SS} func_tt {func TT} func_ff {func FF} shift_ss {shift SS} shift_tt {shift TT} shift_ff {shift FF}}
set setup_scene func_ss

# cells
# Hold and delay cells stay usable for hold repair, although the platform bars every fractional size.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx*DC_*}
set keep_usable {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach tag {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}

# floorplan
set utilization 0.53
set aspect 1.4
# Repair, the clock tree and hold buffers added 11% to the synthesized and scan cells; 10% lands the final
# utilization, taps included, nearest the target.
set growth 0.10
set scan_flop_area 0.3645
# The outline is held at the size that the frozen RTL of run 17 gave, because the chip plans twelve blocks of it.
# The floorplan still reports the size that the target utilization would give.
set core_size {246.24 174.96}
set core_margin 2.16
set macro_halo 1.0
set bank_west 30.0
set bank_channel 16.0
set north_channel 16.0
set tap_distance 25

# placement
set port_buffer BUFx2_ASAP7_75t_R
set optimizer_options {}
set place_density 0.60

# clock tree and hold
# Hold is repaired to 5 ps beyond the limit on placed wires and 9 ps on routed wires. Sign-off reads hold at FF
# worse than the flow (3 ps on run 14, 1.2 ps on run 20). On run 21 it read the scan inputs 3.1 ps worse (+4.0
# against +7.1 ps), because the two time their input delay from different registers near the mean arrival.
set hold_margin 5
set routed_hold_margin 9
# The routed repair of an ECO keeps 10 ps. On the first test ECO sign-off read a scan input 2.1 ps under the
# flow (+7.0 against +9.1 ps at FF), below the +7.1 ps of release 1.0.
if {[info exists ::env(ECO_START)] && $::env(ECO_START) ne ""} { set routed_hold_margin 10 }
set routed_hold_options {}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set clock_max_skew 60
set clock_max_slew 50
set clock_tree_options {}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# options that only the installed router takes
if {[info exists ::env(PNR_HOOK)]} { source $::env(PNR_HOOK) }
