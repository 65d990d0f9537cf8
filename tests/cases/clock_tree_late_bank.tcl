# eight delay cells ahead of one bank's clock pin, which the clock tree check must report as late and skewed
set block [ord::get_db_block]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
set clock_pin [[$block findInst [lindex $banks 0]] findITerm clk]
set net [$clock_pin getNet]
lassign [[$clock_pin getInst] getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] late_clock_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_$index]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
