set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set check [expr {$stage eq "routed" ? "floorplan_scan_routed" : "floorplan_scan"}]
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

# the routed layout carries the tree and hold buffers, so its utilization is judged by the utilization check
if {$stage ni {placed routed}} {
  fail "unknown stage $stage"
}
read_design $::env(CHECK_DESIGN)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# targets of the specification
set utilization_target 53.0
# The outline is held since release 1.0, so the placed utilization follows the netlist around the target. Release
# 1.3's logic took it from 53.7% to 54.4% and release 1.5's to 54.52%, which still leaves the tree, hold repair and
# routing the room they need.
set utilization_band 2.0
set aspect_target 1.4
set top_signal_layer 7
set chain_count 16
set chain_spread 2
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
if {$stage eq "placed" && abs($utilization - $utilization_target) > $utilization_band} {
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
set domain_lengths [dict create]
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
  } else {
    dict lappend domain_lengths [lindex $domains 0] $length
  }
}

# shortest longest chain: one domain a chain, each further chain to the domain whose chains are then longest
set domain_flops [dict map {domain counts} $domain_lengths {tcl::mathop::+ {*}$counts}]
set domain_chains [dict map {domain flops} $domain_flops {expr 1}]
for {set spare [expr {$chain_count - [dict size $domain_flops]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domain_flops {
    set length [expr {double($flops) / [dict get $domain_chains $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  if {$longest ne ""} {
    dict incr domain_chains $longest
  }
}
set chain_figures {}
dict for {domain counts} $domain_lengths {
  set flops [dict get $domain_flops $domain]
  set chains [dict get $domain_chains $domain]
  set bound [expr {($flops + $chains - 1) / $chains}]
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  lappend chain_figures "$domain [llength $counts] of $shortest to $longest (bound $bound)"
  if {[llength $counts] != $chains} {
    lappend misses "$domain has [llength $counts] chains, not $chains"
  }
  if {$longest > $bound} {
    lappend misses "$domain chain of $longest flops, over $bound"
  }
  if {$longest - $shortest > $chain_spread} {
    lappend misses "$domain chains differ by [expr {$longest - $shortest}] flops"
  }
}
if {[dict size $chained] != $scan_flops} {
  lappend misses "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops in no chain"
}

set figures [format "%s, utilization %.1f%%, aspect %.2f, halo %s um, bank channels %s um, chains %s, signals %s" \
  $stage $utilization $aspect $setting(macro_halo) [join $channels " and "] [join $chain_figures ", "] \
  $setting(signal_layers)]
if {[llength $misses] > 0} {
  fail "[join $misses {, }]; $figures"
}
puts "$check: PASS, $figures"
