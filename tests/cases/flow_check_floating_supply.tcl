# takes one tap cell off its ground net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        break
    }
}
