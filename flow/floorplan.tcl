source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $flow_dir/synth/$top.v
link_design $top
apply_settings
define_scenes
read_constraints

# outline from the synthesized area
set block [ord::get_db_block]
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set standard_area 0.0
set macro_area 0.0
set flops 0
set flop_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set standard_area [expr {$standard_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
        set flop_area [expr {$flop_area + $area}]
    }
}
set scan_area [expr {$flops * $scan_flop_area - $flop_area}]
set placed_area [expr {($standard_area + $scan_area) * (1 + $growth)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_256x32] link_width link_height
lassign [master_size fakeram_256x64] queue_width queue_height
set ingress_height [lindex [master_size fakeregfile_64x64] 1]

# The macros need a bank row, a channel and the north row; the east band keeps about 80 um.
set least_height [expr {$bank_height + $queue_height + 20}]
set least_width [expr {$bank_west + 4 * $bank_width + 2 * $bank_channel + 80}]
set core_width [expr {max(sqrt($core_area * $aspect), $least_width, $least_height * $aspect)}]
set core_height [expr {max($core_area / $core_width, $least_height)}]

# Sizes snap to 8 rows and to the common pitch of sites and vertical tracks, so that macros placed on this grid
# keep their pins on track.
proc snap {value step} { expr {$step * round($value / $step)} }
set core_width [snap $core_width 0.432]
set core_height [snap $core_height 2.16]
set sized_width $core_width
set sized_height $core_height
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set figures [open $reports/floorplan.outline w]
foreach {label value} [list \
        "synthesized standard cells, um2" $standard_area \
        "flops to become scan flops" $flops \
        "scan flop growth, um2" $scan_area \
        "growth for repair, tree and hold" $growth \
        "standard cells expected at the end, um2" $placed_area \
        "SRAM macros, um2" $macro_area \
        "target utilization" $utilization \
        "core area, um2" $core_area \
        "core width at the target, um" $sized_width \
        "core height at the target, um" $sized_height \
        "utilization in the held outline" [expr {($placed_area + $macro_area) / ($core_width * $core_height)}] \
        "core width, um" $core_width \
        "core height, um" $core_height \
        "die width, um" $die_width \
        "die height, um" $die_height] {
    puts $figures [format "%-42s %10.2f" $label $value]
}
close $figures
puts [read [set in [open $reports/floorplan.outline]]]
close $in

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc place_at {name x y orientation} {
    set x [snap $x 0.432]
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set west $core_margin
set south $core_margin
set north [expr {$core_margin + $core_height}]

# Banks stand on the south edge as two mirrored pairs, pins facing a shared channel that holds their address,
# data and output registers.
set x [expr {$west + $bank_west}]
foreach {even odd} [macros_of fakeram_256x128] {
    place_at $even $x $south MY
    set x [expr {$x + $bank_width + $bank_channel}]
    place_at $odd $x $south R0
    set x [expr {$x + $bank_width}]
}
set bank_east $x

# Link and queue-state macros hang from the north edge above the banks, each pair facing its own channel.
set x [expr {$west + $bank_west}]
lassign [macros_of fakeram7_256x32] link0 link1
lassign [macros_of fakeram_256x64] head tail
set link_span [expr {2 * $link_width + $north_channel}]
set queue_span [expr {2 * $queue_width + $north_channel}]
set gap [expr {$bank_east - $x - $link_span - $queue_span}]
place_at $link0 $x [expr {$north - $link_height}] MY
place_at $link1 [expr {$x + $link_width + $north_channel}] [expr {$north - $link_height}] R0
set x [expr {$x + $link_span + $gap}]
place_at $head $x [expr {$north - $queue_height}] MY
place_at $tail [expr {$x + $queue_width + $north_channel}] [expr {$north - $queue_height}] R0

# The dual-clock ingress macros sit on the west edge, in the packet band, pins facing east.
set y [expr {$south + $core_height / 2 - $ingress_height}]
# Their blockages on M4 reach the macro edges, so abutted macros break the wide-metal spacing rule: leave a row
# height between them.
foreach ingress [macros_of fakeregfile_64x64] {
    place_at $ingress $west $y MY
    set y [expr {$y + 0.048 * ceil(($ingress_height + 0.27) / 0.048)}]
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins where release 1.0 placed them, since every release keeps its pins: ingress, credit and the packet clock
# west, mapper and egress east, registers north, test south (flow/pins.tsv, from that release's abstract)
set pin_table [open flow/pins.tsv]
set placed_pins {}
foreach line [split [read $pin_table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    lappend placed_pins $name
}
close $pin_table
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_pins} {
        error "port [get_full_name $port] has no row in flow/pins.tsv"
    }
}

# power grid
source flow/pdn.tcl

report_stage floorplan max
save_stage floorplan
write_def $flow_dir/floorplan.def
