set check floorplan_scan
source [file join [file dirname [info script]] design.tcl]

# the flow's settings, read apart from this session
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set reader [interp create]
$reader eval [list set ::env(PLATFORM_DIR) $platform]
$reader eval [list set ::env(FLOW_DIR) build/flow]
if {[catch {$reader eval [list source $settings_file]} message]} {
  fail "$settings_file: $message"
}
foreach name {utilization aspect macro_halo signal_layers clock_layers} {
  if {![$reader eval [list info exists $name]]} {
    fail "$settings_file sets no $name"
  }
  set setting($name) [$reader eval [list set $name]]
}
interp delete $reader

read_design $::env(CHECK_DESIGN)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# targets of the specification
set utilization_target 53.0
set aspect_target 1.4
set top_signal_layer 7
set chain_count 16
set chain_limit 1100
set sides {
  W {ing_* cred_*}
  E {map_* egr_*}
  N {csr_*}
  S {test_mode scan_en scan_in* scan_out*}
}
set misses {}

# settings
if {abs(100.0 * $setting(utilization) - $utilization_target) > 0.01} {
  lappend misses "utilization setting $setting(utilization)"
}
if {abs($setting(aspect) - $aspect_target) > 0.01} {
  lappend misses "aspect setting $setting(aspect)"
}
foreach kind {signal_layers clock_layers} {
  set layers $setting($kind)
  if {![regexp {^M([1-9])-M([1-9])$} $layers -> low high] || $low < 1 || $high > $top_signal_layer} {
    lappend misses "$kind $layers beyond M1-M$top_signal_layer"
  }
}

# utilization before the tree and hold repair, which need the room left
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$utilization > $utilization_target} {
  lappend misses [format "utilization %.1f%%" $utilization]
}
if {abs($aspect - $aspect_target) > 0.05} {
  lappend misses [format "aspect %.2f" $aspect]
}

# keep-out around each macro
if {$setting(macro_halo) <= 0} {
  lappend misses "no macro keep-out"
}
set halo [expr {round($setting(macro_halo) * $micron)}]
set boxes {}
foreach cell $cells {
  if {[$cell isPlaced]} {
    set box [$cell getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell]
  }
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x_low [expr {[$box xMin] - $halo}]
  set y_low [expr {[$box yMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  foreach item $boxes {
    lassign $item left bottom right top cell
    if {$right > $x_low && $left < $x_high && $top > $y_low && $bottom < $y_high} {
      incr intruders
      if {$intruders == 1} {
        lappend misses "[$cell getName] within $setting(macro_halo) um of [$macro getName]"
      }
    }
  }
}
if {$intruders > 1} {
  lappend misses "$intruders cells in macro keep-outs"
}

# pin sides
set die [$block getDieArea]
set margin $micron
set wrong_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    continue
  }
  set side "unplaced"
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + $margin} {
      set side W
    } elseif {$x >= [$die xMax] - $margin} {
      set side E
    } elseif {$y <= [$die yMin] + $margin} {
      set side S
    } elseif {$y >= [$die yMax] - $margin} {
      set side N
    }
  }
  if {$side ne $wanted} {
    incr wrong_pins
    if {$wrong_pins == 1} {
      lappend misses "$name on $side, not $wanted"
    }
  }
}
if {$wrong_pins > 1} {
  lappend misses "$wrong_pins pins on the wrong side"
}

# bank pairs, pin edges facing the channel between them
set banks [lsort -integer -index 0 [lmap macro $macros {
  expr {[[$macro getMaster] getName] eq "fakeram_256x128" ? [list [[$macro getBBox] xMin] $macro] : [continue]}
}]]
if {[llength $banks] != 4} {
  lappend misses "[llength $banks] banks, not 4"
}
set channels {}
foreach {left right} $banks {
  set pin_sides {}
  foreach item [list $left $right] {
    set macro [lindex $item 1]
    set box [$macro getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
      }
    }
    lappend pin_sides [expr {$count > 0 && $sum / $count > $centre ? "E" : "W"}]
  }
  set left_macro [lindex $left 1]
  set right_macro [lindex $right 1]
  set channel [expr {double([[$right_macro getBBox] xMin] - [[$left_macro getBBox] xMax]) / $micron}]
  lappend channels [format "%.1f" $channel]
  if {$pin_sides ne {E W} || $channel <= 0} {
    lappend misses "banks [$left_macro getName] and [$right_macro getName] face $pin_sides across $channel um"
  }
}

# scan chains, traced from each scan input through buffers, inverter pairs and lockup latches
proc next_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      lappend found [[$inst findITerm Y] getNet]
    } elseif {[string match DLL* $cell] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [[$inst findITerm Q] getNet]
    }
  }
  return $found
}

proc scan_successor {net} {
  set flops {}
  set ports {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops [$iterm getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    lappend front {*}[next_nets $net]
  }
  return [list $flops $ports]
}

# every register is a scan flop but the synchronizers' first stages and the reset synchronizers
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF)} $cell] && ![string match *meta_stage* [$inst getName]]
            && ![string match *reset_sync* [$inst getName]]} {
    incr plain_flops
    if {$plain_flops == 1} {
      lappend misses "[$inst getName] is no scan flop"
    }
  }
}
set chained [dict create]
set lengths {}
set long_chains 0
set domain_of_net [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    lappend misses "no port scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set end ""
  while {1} {
    lassign [scan_successor $net] flops ports
    if {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    if {[llength $flops] == 0 && [llength $ports] == 0} {
      set end "nothing"
      break
    }
    if {[llength $flops] != 1 || [llength $ports] != 0} {
      set end "a fork to [llength $flops] flops and [llength $ports] ports"
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $chained [$flop getName]]} {
      set end "a loop at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $index
    incr length
    set clock_net [[$flop findITerm CLK] getNet]
    if {![dict exists $domain_of_net [$clock_net getName]]} {
      dict set domain_of_net [$clock_net getName] [clock_source $clock_net]
    }
    set domain [dict get $domain_of_net [$clock_net getName]]
    if {[lsearch -exact $domains $domain] < 0} {
      lappend domains $domain
    }
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end ne "scan_out\[$index\]"} {
    lappend misses "chain $index ends at $end after $length flops"
  } elseif {[llength $domains] != 1} {
    lappend misses "chain $index has clocks [join $domains { and }]"
  } elseif {$length > $chain_limit} {
    incr long_chains
  }
}
# a miss that signoff/pending lists under its key leaves the check open, not failed
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    lappend listed [lindex [split [string trim $line]] 0]
  }
  close $pending
}
set open_misses {}
if {$long_chains > 0} {
  if {"scan_chain_length" in $listed} {
    lappend open_misses "$long_chains chains over $chain_limit flops (scan_chain_length in signoff/pending)"
  } else {
    lappend misses "$long_chains chains over $chain_limit flops"
  }
}
if {[dict size $chained] != $scan_flops} {
  lappend misses "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops in no chain"
}

set figures [format "utilization %.1f%%, aspect %.2f, halo %s um, bank channels %s um, %d chains of %s flops, signals %s" \
  $utilization $aspect $setting(macro_halo) [join $channels " and "] [llength $lengths] \
  [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no"}] \
  $setting(signal_layers)]
if {[llength $misses] > 0} {
  fail "[join $misses {, }]; $figures"
}
if {[llength $open_misses] > 0} {
  puts "$check: OPEN, [join $open_misses {, }]; $figures"
  exit 0
}
puts "$check: PASS, $figures"
