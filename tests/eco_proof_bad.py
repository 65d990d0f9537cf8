#!/usr/bin/env python3
"""The stop proof of flow/eco_cone.py on a bad input and on a good one.

usage: eco_proof_bad.py LIBERTY...

Two small netlists of the kit's cells are written to a temporary folder. Net y of the new one is 1 only where
the 40-bit words a and b are each other's complement; net y of the old one is a constant 0. The two agree on
every sample of the eight densities of ones that the patch search checks stops with, so only a proof tells them
apart, and prove_equal must refute the pair. Net z, an AND of a[0] and b[0] in the new netlist and a NOR of
their complements in the old one, must be proved.

The proof of a rectification (--rectify-proved) is put to the same test on net w, the AND of y and a[1] in both
netlists. With the old y read from the new y, prove_rectified must prove w. With the old y read from the new t38,
which is 1 only where the lowest 39 bits of a and b are complements, the samples of w again agree, and the proof
must refute it.

The proof of unchanged endpoints (--rectify-proved), given the output ports y and z, whose samples agree, must
report y and only y as changed. Exits 1 if any answer is wrong or the samples differ.
"""

import importlib.util
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("eco_cone", os.path.join(HERE, "..", "flow", "eco_cone.py"))
eco_cone = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_cone)

WIDTH = 40
DENSITIES = (0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7, 0.05)


def new_netlist():
    lines = ["module proof_case(a, b, y, z, w);", "  input [%d:0] a;" % (WIDTH - 1), "  input [%d:0] b;" % (WIDTH - 1),
             "  output y;", "  output z;", "  output w;"]
    lines += ["  wire d%d;" % bit for bit in range(WIDTH)] + ["  wire t%d;" % index for index in range(WIDTH - 1)]
    for bit in range(WIDTH):
        lines.append("  XOR2xp5_ASAP7_75t_R x%d (.A(a[%d]), .B(b[%d]), .Y(d%d));" % (bit, bit, bit, bit))
    previous = "d0"
    for bit in range(1, WIDTH):
        output = "y" if bit == WIDTH - 1 else "t%d" % bit
        lines.append("  AND2x2_ASAP7_75t_R g%d (.A(%s), .B(d%d), .Y(%s));" % (bit, previous, bit, output))
        previous = output
    lines.append("  AND2x2_ASAP7_75t_R h0 (.A(a[0]), .B(b[0]), .Y(z));")
    lines.append("  AND2x2_ASAP7_75t_R k0 (.A(y), .B(a[1]), .Y(w));")
    return "\n".join(lines + ["endmodule"]) + "\n"


def old_netlist():
    lines = ["module proof_case(a, b, y, z, w);", "  input [%d:0] a;" % (WIDTH - 1), "  input [%d:0] b;" % (WIDTH - 1),
             "  output y;", "  output z;", "  output w;", "  wire n0;", "  wire na;", "  wire nb;",
             "  INVx1_ASAP7_75t_R i0 (.A(a[0]), .Y(n0));",
             "  AND2x2_ASAP7_75t_R g0 (.A(a[0]), .B(n0), .Y(y));",
             "  INVx1_ASAP7_75t_R i1 (.A(a[0]), .Y(na));",
             "  INVx1_ASAP7_75t_R i2 (.A(b[0]), .Y(nb));",
             "  NOR2xp33_ASAP7_75t_R h0 (.A(na), .B(nb), .Y(z));",
             "  AND2x2_ASAP7_75t_R k0 (.A(y), .B(a[1]), .Y(w));"]
    return "\n".join(lines + ["endmodule"]) + "\n"


def main():
    cells = eco_cone.read_liberty(sys.argv[1:])
    with tempfile.TemporaryDirectory(prefix="eco_proof_case") as folder:
        designs = []
        for name, text in (("new.v", new_netlist()), ("old.v", old_netlist())):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            designs.append(eco_cone.Design(path, cells))
    new, old = designs
    generator = random.Random(34)
    seeds = {}

    def source(key):
        if key not in seeds:
            seeds[key] = sum(1 << (word * 1024 + bit) for word, density in enumerate(DENSITIES)
                             for bit in range(1024) if generator.random() < density)
        return seeds[key]

    # the verdict lines of each ABC run, so that a refusal is seen to come from a counterexample, not an error
    verdicts = []
    run = eco_cone.subprocess.run

    def recorded(*arguments, **options):
        result = run(*arguments, **options)
        verdicts.append(" ".join(line.split()[0] for line in result.stdout.splitlines()
                                 if line.split()[:1] in (["UNSATISFIABLE"], ["SATISFIABLE"], ["UNDECIDED"])) or "none")
        return result

    eco_cone.subprocess.run = recorded
    mask = (1 << 8192) - 1
    samples_agree = (new.cone_value("y", source) & mask) == (old.cone_value("y", source) & mask)
    tables = {}
    bad = eco_cone.prove_equal(new, "y", old, "y", tables)
    good = eco_cone.prove_equal(new, "z", old, "z", tables)
    # w of the old netlist with its y read from the new t38, on the same samples
    rectified_agree = (new.cone_value("w", source) & mask) == \
        (new.cone_value("t38", source) & old.cone_value("a[1]", source) & mask)
    rectified_good = eco_cone.prove_rectified(new, "w", old, "w", {"y": ("y", False)}, tables)
    rectified_bad = eco_cone.prove_rectified(new, "w", old, "w", {"y": ("t38", False)}, tables)
    new_points = new.endpoints()
    old_points = old.endpoints()
    unchanged_refuted = eco_cone.prove_unchanged(new, old, [("port", "y", 0), ("port", "z", 0)], new_points, old_points)
    print("eco_proof: endpoints not proved unchanged among y and z: %s" % ", ".join(point[1] for point in unchanged_refuted))
    print("eco_proof: samples of y agree: %s; y proved: %s; z proved: %s; samples of w with y from t38 agree: %s; "
          "w with y from y proved: %s; w with y from t38 proved: %s; ABC said %s" %
          (samples_agree, bad, good, rectified_agree, rectified_good, rectified_bad, ", ".join(verdicts)))
    if not samples_agree or bad or not good or not rectified_agree or not rectified_good or rectified_bad \
            or verdicts[:4] != ["SATISFIABLE", "UNSATISFIABLE", "UNSATISFIABLE", "SATISFIABLE"] \
            or unchanged_refuted != [("port", "y", 0)]:
        print("eco_proof: FAIL")
        return 1
    print("bad input caught, y differs where a is the complement of b, which no sample reached; z proved; "
          "a rectification of y by t38 refuted, by y proved; y found changed and z unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
