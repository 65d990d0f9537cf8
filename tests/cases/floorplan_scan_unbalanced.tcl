# three flops from the middle of one core chain moved into the middle of another, which leaves the two chains
# six flops apart
set block [ord::get_db_block]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/flow/scan_chains.tsv"}]
set table [open $chains_file]
set members [dict create]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain position instance domain
  if {$domain eq "core_clk"} {
    dict lappend members $chain $instance
  }
}
close $table
lassign [lsort -integer [dict keys $members]] donor host

proc flop {chain position} {
  set inst [[ord::get_db_block] findInst [lindex [dict get $::members $chain] $position]]
  if {$inst eq "NULL"} {
    error "no flop at $chain:$position"
  }
  return $inst
}

# cut p x1 x2 x3 q to p q
set first [flop $donor 100]
set third [flop $donor 102]
set after [flop $donor 103]
if {[[$after findITerm SI] getNet] ne [[$third findITerm QN] getNet]} {
  error "chain $donor is not linked directly at position 103"
}
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[$first findITerm SI] getNet]

# splice x1 x2 x3 in ahead of the host chain's flop at position 100
set guest [flop $host 100]
set host_net [[$guest findITerm SI] getNet]
[$first findITerm SI] disconnect
[$first findITerm SI] connect $host_net
[$guest findITerm SI] disconnect
[$guest findITerm SI] connect [[$third findITerm QN] getNet]
puts "moved three flops of chain $donor into chain $host"
