set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# the first stage of each synchronizer keeps its plain flop, so that scan never loads a metastable node
set sync_first_stage {*meta_stage*}
set reset_synchronizers {*reset_sync*}

# swap each plain flop for the scan flop of the same drive
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $cell -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $sync_first_stage $name]} {
    lappend kept $name
    continue
  }
  set scan_cell [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_cell $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
  }
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  # each flop shifts into itself until the stitch after global placement, which keeps the placer blind to the chains
  [$flop findITerm SI] connect $output
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

# any other register would leave a hole in the chains
set unscanned {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell] && ![string match SDFH* $cell] && [lsearch -exact $kept $name] < 0
      && !([string match DFFASRHQN* $cell] && [string match $reset_synchronizers $name])} {
    lappend unscanned "$name ($cell)"
  }
}
if {[llength $unscanned] > 0} {
  error "scan swap: [llength $unscanned] registers have no scan twin, first [lindex $unscanned 0]"
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
