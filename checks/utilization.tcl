set check utilization
source [file join [file dirname [info script]] design.tcl]
read_design $::env(CHECK_DESIGN)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# targets of the specification
set utilization_target 53.0
set utilization_band 3.0
set aspect_target 1.4
set aspect_band 0.05
set slvt_limit 32.0

set core [$block getCoreArea]
set width [expr {double([$core dx]) / $micron}]
set height [expr {double([$core dy]) / $micron}]
set aspect [expr {$width / $height}]

# fillers and decaps only fill what is left, so they do not count
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[physical_only [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  fail "no standard cells in $::env(CHECK_DESIGN)"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]

set misses {}
if {abs($utilization - $utilization_target) > $utilization_band} {
  lappend misses "utilization off $utilization_target%"
}
if {abs($aspect - $aspect_target) > $aspect_band} {
  lappend misses "aspect off $aspect_target"
}
if {$slvt_share > $slvt_limit} {
  lappend misses "SLVT over $slvt_limit%"
}
set figures [format "utilization %.1f%% (%.0f um2 cells, %.0f um2 macros), core %.1f x %.1f um, aspect %.2f, SLVT %.1f%% of %d cells" \
  $utilization $cell_area $macro_area $width $height $aspect $slvt_share $cells]
if {[llength $misses] > 0} {
  fail "[join $misses {, }]: $figures"
}
puts "$check: PASS, $figures"
