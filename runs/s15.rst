Sign-off S15: a whole run on ECO 3
==================================

S15 is ``signoff run signoff/jurmala_shp.toml`` on the build of ECO 3 (commit d994954, the RTL of 0329f66 on
release 1.0's routed layout), started by hand on the build of ``make gds views`` and not by ``make signoff`` from a
clean checkout. The bench of that commit is the one before the bench model was brought to the interface's new
round-robin rule.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 377 s
   PASS  frozen       4 of 4 items passed, 448 s
   PASS  crossings    10 of 10 items passed, 454 s
   PASS  rtl          7 of 7 items passed, 1342 s
   FAIL  gatesim      20 of 24 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  ir           2 of 2 items passed, 1826 s
   ERROR mutants      0 of 1 items passed, 378 s
           error run: with no mutant on, run test=single of jurmala_shp_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL, after: ERROR 73389.41 ns: container 2: class 1 started at 60050 where the round
           robin gives class 2 (classes so far 1 1 1, deficits -72 0 0)

The run ended with ``SIGNOFF FAIL jurmala_shp (not signed off): 26 passed; failed: mutants, gatesim, record;
open: bench, coverage; not applicable: antenna, levels, faults``.

Lock, rebuilt, placement, size, grid, design, structure, equiv, macros, frozen, crossings, parasitics,
electrical, slack, corners, lvs, rtl, routing, drc, power, ir, exceptions, clocks, sdc, constrained and goals passed, and antennas, levels and faults are not
applicable. The record failed on one figure: the wire length of 828,440 um lies 5.4% above release 1.0's
785,817 um, because the netlist update and the routed repair rerouted 8,187 nets. The other 15 figures lay
within 2% (setup slack +31.9 ps against +48.6 ps, within 2% of the period), and the record was not renewed. Every
miss comes from the one departure of the bench model that signoff/pending lists: the order sweep of
``+test=single`` (seeds 1 and 5) fails on the RTL, so the bench and coverage stand open, gatesim fails the same
two runs on both netlists from every start, and the mutant check cannot run, because it needs every run to pass
with no mutant on. Gatesim and mutants were added to the pending list under the same cause after this run.
