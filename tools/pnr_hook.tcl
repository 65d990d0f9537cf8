# The tree builder spends skew on timing unless -max_skew bounds it.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# On routed wires only the ends that miss hold are repaired. Without -hold_missed_only the repair padded every
# narrowly met end after global routing, about 2,400 buffers for 77 ends.
set routed_hold_options {-hold_missed_only}

# Placement repair rewrote the reset gates before the credit port registers in a form that the equivalence
# check could not prove (exit 2); keeping the gates as synthesized keeps the netlist provable.
set optimizer_options {-keep_reset_gates 1}

# The functional ECO has the routed release take on the new netlist with update_layout, which keeps the cells
# and wires that still serve, and places, repairs and globally routes the new ones. It times the design on
# extracted wires, as the routed repair does.
proc take_netlist {netlist} {
    global platform
    update_layout -extract_args [list -ext_model_file $platform/rcx_patterns.rules] $netlist
}
