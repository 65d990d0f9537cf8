# every logic cell swapped to its SLVT twin, which breaks the SLVT share of the utilization check
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell] && ![$inst isDoNotTouch]} {
    $inst swapMaster [$db findMaster ${stem}SL]
  }
}
