source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/final.def
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# one line a placed cell: kind, group, box in um
proc um {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

set out [open $::env(PICTURE_CELLS) w]
set die [$block getDieArea]
puts $out "die - [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set core [$block getCoreArea]
puts $out "core - [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
    set group $name
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  } elseif {[string match hold* $name]} {
    set kind hold
    set group -
  } elseif {[string match clkbuf* $name] || [string match ICG* $cell]} {
    set kind clock
    set group -
  } elseif {[regexp {^(DFF|SDF|DLL)} $cell] && [regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set kind flop
    set group $unit
  } else {
    set kind logic
    set group -
  }
  set box [$inst getBBox]
  puts $out "$kind $group [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
