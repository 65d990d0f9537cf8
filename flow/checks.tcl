source flow/common.tcl
set mode $::env(CHECK_MODE)
open_stage place_initial.odb 0 $mode
set failures {}

# a bad input for the check itself, applied to the loaded design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

# constraints, one mode a session; an endpoint fails only if no mode times it
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/check_setup_$mode.rpt
set in [open $reports/check_setup_$mode.rpt]
set text [read $in]
close $in
set heading ""
set loose [open $reports/unconstrained_$mode.txt w]
foreach line [split $text \n] {
    if {[regexp {There (?:are|is) (\d+) (.*)\.$} $line -> count heading]} continue
    if {[string match "  *" $line] && $heading ne ""} {
        puts $loose "$heading: [string trim $line]"
    }
}
close $loose
if {$mode ne "func"} {
    puts "checks passed"
    exit 0
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "[$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] lies outside the core"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# placement and supplies
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} { lappend failures "$net: $message" }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$term getMTerm] getName] has no supply"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "check failed: $failure" }
    exit 1
}
puts "checks passed"
