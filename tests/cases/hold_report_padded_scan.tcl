# two hold buffers ahead of every scan input, which take hold-buffer area far past the limit of the hold report
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  lassign [$inst getLocation] x y
  foreach stage {0 1} {
    set net [$scan_input getNet]
    set buffer [odb::dbInst_create $block $delay_cell hold_scan_pad_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $scan_input disconnect
    [$buffer findITerm A] connect $net
    set padded [odb::dbNet_create $block hold_scan_pad_$count]
    [$buffer findITerm Y] connect $padded
    $scan_input connect $padded
    incr count
  }
}
