set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[$net get1stBTerm] getName]
}

proc pin_location {bterm} {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set box [$pin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# an input buffer at a port, if the flow has put one there, drives the loads
proc behind_input_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# split items of {x y object} along the longer side until each part fits
# The cut falls on a whole number of full parts, so that every part but one holds size items: halving alone
# would leave parts of size/2 to size items and, for the scan enable tree, nearly twice the leaves.
proc split_by_location {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set parts [expr {($count + $size - 1) / $size}]
  set half [expr {($parts / 2) * $size}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_location [lrange $sorted $half end] $size]]
}

# scan flops by clock domain
set domain_flops [dict create]
set source_of_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $source_of_net $net_name]} {
    dict set source_of_net $net_name [clock_source $clock_net]
  }
  set domain [dict get $source_of_net $net_name]
  if {$domain eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $domain [list $x $y $inst]
}

set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend scan_ins [$bterm getName]
  }
}
set chain_count [llength $scan_ins]
if {[dict size $domain_flops] > $chain_count} {
  error "scan stitch: [dict size $domain_flops] clock domains for $chain_count chains"
}

# chains per domain, each next chain going to the domain with the longest chains
set domain_chains [dict map {domain flops} $domain_flops {expr 1}]
for {set spare [expr {$chain_count - [dict size $domain_flops]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domain_flops {
    set length [expr {double([llength $flops]) / [dict get $domain_chains $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr domain_chains $longest
}

# serpentine over each domain in columns, cut into chains of equal length
set segments {}
dict for {domain flops} $domain_flops {
  set count [llength $flops]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set y_low [lindex $ys 0]
  set x_low [lindex $xs 0]
  set area [expr {max(1.0, double([lindex $xs end] - $x_low) * ([lindex $ys end] - $y_low))}]
  set column [expr {max(1, int(sqrt(3.0 * $area / $count)))}]
  set keyed [lmap flop $flops {
    lassign $flop x y inst
    set index [expr {($x - $x_low) / $column}]
    list $index [expr {$index % 2 ? -$y : $y}] $x $y $inst
  }]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set chains [dict get $domain_chains $domain]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set part [lrange $ordered $start [expr {$start + $length - 1}]]
    set centre [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2}]
    lappend segments [list $centre $domain [lmap flop $part {lrange $flop 2 4}]]
    incr start $length
  }
}

# ports in order along the edge, segments in order of position
set port_order [lsort -integer -index 1 [lmap name $scan_ins {
  set location [pin_location [$block findBTerm $name]]
  set index [string trim [string range $name 8 end] {[]}]
  list $index [expr {$location eq {} ? $index : [lindex $location 0]}] $location
}]]
set segments [lsort -integer -index 0 $segments]

set table [list [join {chain position instance domain inverted} \t]]
set released {}
foreach port $port_order segment $segments {
  set index [lindex $port 0]
  set location [lindex $port 2]
  lassign $segment centre domain part
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  # start at the end nearer the scan input pin, else at the south end
  lassign [lindex $part 0] first_x first_y
  lassign [lindex $part end] last_x last_y
  if {$location ne {}} {
    lassign $location pin_x pin_y
    set reverse [expr {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)}]
  } else {
    set reverse [expr {$last_y < $first_y}]
  }
  if {$reverse} {
    set part [lreverse $part]
  }

  set previous [behind_input_buffer [$in_port getNet]]
  set position 0
  set wire 0
  foreach flop $part {
    lassign $flop x y inst
    if {$position > 0} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [list $x $y] last_x last_y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr position
    lappend table [join [list $index $position [string map {\\ {}} [$inst getName]] $domain [expr {$position % 2}]] \t]
  }

  # the output port leaves its tie cell for the last flop
  lappend released [[$out_port getNet] getName]
  $out_port disconnect
  $out_port connect $previous
  puts "scan stitch: chain $index, $domain, $position flops, [format %.0f [expr {$wire / 1000.0}]] um"
}

# remove the tie cells and repeaters that drove the scan outputs, once nothing else reads them
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set read [$net getBTermCount]
  foreach pin [$net getITerms] {
    incr read [expr {![$pin isOutputSignal]}]
  }
  if {$read > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver ne "NULL" && [regexp {^(TIE|BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend released [[$input getNet] getName]
    }
    odb::dbInst_destroy [$driver getInst]
  }
}

# scan enable pins, behind any repeaters that placement has put on the port net
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set inverted_sinks {}
set repeaters {}
set front [list [list $scan_enable 0]]
while {[llength $front] > 0} {
  lassign [lindex $front 0] net inverted
  set front [lrange $front 1 end]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $cell]} {
      lappend repeaters $inst
      lappend front [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $cell]}]]
    } elseif {$inverted} {
      lappend inverted_sinks $pin
    } else {
      lappend sinks $pin
    }
  }
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# logic that reads scan_en inverted keeps one inverter of its own
if {[llength $inverted_sinks] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
  set net [odb::dbNet_create $block scan_en_inverted]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $net
  lassign [[[lindex $inverted_sinks 0] getInst] getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  foreach pin $inverted_sinks {
    $pin connect $net
  }
}

# scan enable tree by location, leaves of at most 16 pins and branches of at most 12
set items [lmap pin $sinks {
  lassign [$pin getAvgXY] ok x y
  if {!$ok} {
    lassign [[$pin getInst] getLocation] x y
  }
  list $x $y $pin
}]
set fanout 16
set level 0
set tree {}
while {[llength $items] > 12} {
  set next {}
  foreach group [split_by_location $items $fanout] {
    set size [llength $group]
    if {$size <= 6} {
      set cell BUFx2_ASAP7_75t_R
    } elseif {$size <= 12} {
      set cell BUFx4f_ASAP7_75t_R
    } else {
      set cell BUFx6f_ASAP7_75t_R
    }
    set name "scan_en_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block [$db findMaster $cell] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set pin [lindex $item 2]
      $pin disconnect
      $pin connect $net
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double($size))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double($size))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list $x $y [$buffer findITerm A]]
  }
  puts "scan stitch: scan_en level $level, [llength $next] buffers"
  set items $next
  set fanout 12
  incr level
}
foreach item $items {
  set pin [lindex $item 2]
  $pin disconnect
  $pin connect $scan_enable
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "build/flow/scan_chains.tsv"}]
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel [join $table \n]
close $channel
puts "scan stitch: [expr {[llength $table] - 1}] flops in $chain_count chains written to $chain_file"
