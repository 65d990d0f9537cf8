# moves the second bank onto the first, which the macro check must refuse
set block [ord::get_db_block]
set banks [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]} }]]
set first [$block findInst [lindex $banks 0]]
set second [$block findInst [lindex $banks 1]]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
