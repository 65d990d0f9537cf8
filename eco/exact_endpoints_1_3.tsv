# endpoints whose patch the equivalence check of a trial ECO refuted, read by flow/eco_cone.py --exact; they take
# an exact copy of their new cone. Bits count from the first of the pin's concatenation in the netlist, as
# eco_patch.tsv gives them.
