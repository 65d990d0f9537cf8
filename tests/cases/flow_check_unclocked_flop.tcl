# cuts the clock of one scan flop, which leaves it unclocked in both modes
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}
