# the routed layout without the buffers of the SRAM hold pass, which leaves hold misses at the SRAM pins
set block [ord::get_db_block]
set buffers [lmap inst [$block getInsts] { expr {[string match hold_sram_* [$inst getName]] ? $inst : [continue]} }]
foreach buffer $buffers {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {[$output getBTermCount] > 0} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
