Sign-off S23: release 1.3 on run 32's layout
=============================================

S23 is ``signoff run signoff/jurmala_shp.toml --record -j 8`` in the main work tree at commit 94387e3, on the
layout of run 32 (runs/run28.rst) and on release 1.2 rebuilt from commit 2f07e44 as the frozen check's start. It
took 57 minutes and wrote its figures to runs/signoff.csv (commit faf8abc).

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  frozen       4 of 4 items passed, 386 s
   PASS  crossings    11 of 11 items passed, 697 s
   PASS  bench        17 of 17 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 1853 s
           note: not a full proof: 23 of 59326 compare points rest on 20000 random cycles (u_queue_manager.descriptor2[3], ...)
   PASS  gatesim      24 of 24 items passed, 3084 s
   PASS  mutants      2 of 2 items passed, 3424 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jurmala_shp: 30 passed; not applicable: antenna, levels, faults, record

Every check passed: lock, rebuilt, placement, size, grid, structure, design, equiv, frozen, lvs, crossings, bench,
power, rtl, coverage, ir, macros, exceptions, constrained, clocks, sdc, routing, gatesim, drc, mutants, slack,
electrical, corners, parasitics and goals. The frozen check found the ports, pins, pin order and outline equal to
release 1.2's, and the rebuilt check found the abstract equal to the committed one of commit 94387e3. The new
crossing entry of the core's packet reset synchronizer passed with the others.

.. list-table:: Sign-off slack, S19 (release 1.2) and S23 (release 1.3) (ps)
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF, S19
     - Setup SS, TT, FF, S23
     - Hold SS, TT, FF, S19
     - Hold SS, TT, FF, S23
   * - func
     - +17.8, +316.6, +401.8
     - +53.4, +226.9, +317.3
     - +23.0, +17.0, +8.6
     - +21.8, +15.0, +8.2
   * - shift
     - +6,112.9, +6,437.7, +6,605.9
     - +6,014.7, +6,363.4, +6,547.9
     - +23.0, +15.6, +8.6
     - +21.8, +15.0, +8.2

The worst setup path at SS runs from ``map_req_container[3]`` to ``u_prefetch.look_block[0]``, the look-ahead
deferral's input, and the worst output path from ``u_ingress.ing_ready`` to its port (+215.8 ps).

Other figures: 91,979 cells after synthesis and 19,318 registers, 15,504.4 um2 of standard cells in 104,642
placed cells, utilization 55.4% routed, wire length 799,989 um, static IR drop 2.36% on VDD and 1.83% on VSS,
56.9 mW on the workload (estimate), 0 DRC markers beyond the 62,224 of the stock classes, 0 router violations,
coverage 99.8% of lines and 98.7% of branches, and 1,000 egress words per 1,000 cycles.

The mutant check caught 28 of 30 mutants (93.3%, one more proved equivalent) and 18 of 20 in control logic. Four
survived:

- 12 and 103, which survived release 1.1's draw too (design review, section Surviving mutants);
- 14, the test-mode bypass of the core's packet reset synchronizer stuck at 1, which no bench step reached
  because none drove ``test_mode``. Commit faf8abc adds the step ``test_mode_capture`` to ``+test=resets``,
  which fails with that change;
- 108, a constant bit inverted in the commit queue's write of one entry of the cell writer (see the design
  review, section Surviving mutants).
