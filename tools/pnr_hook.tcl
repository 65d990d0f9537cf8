# The tree builder spends skew on timing unless -max_skew bounds it.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# On routed wires only the ends that miss hold are repaired. Without -hold_missed_only the repair padded every
# narrowly met end after global routing, about 2,400 buffers for 77 ends.
set routed_hold_options {-hold_missed_only}

# Placement repair rewrote the reset gates before the credit port registers in a form that the equivalence
# check could not prove (exit 2); keeping the gates as synthesized keeps the netlist provable.
set optimizer_options {-keep_reset_gates 1}

