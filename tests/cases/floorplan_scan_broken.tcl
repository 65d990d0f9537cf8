# a bank turned to face away from its channel, a scan input moved to the north edge and a chain cut at one
# flop
set block [ord::get_db_block]
set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set bank [lindex $banks 0 1]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] eq "MY" ? "R0" : "MY"}]
$bank setLocation $x $y

set die [$block getDieArea]
foreach pin [[$block findBTerm {scan_in[1]}] getBPins] {
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  set width [$shape getDX]
  set depth [$shape getDY]
  set x [$shape xMin]
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
}

set flops [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
[[$block findInst [lindex $flops 0]] findITerm SI] disconnect
