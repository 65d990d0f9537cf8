Sign-off S19 and the release run R5: release 1.2 on 2f07e44
============================================================

S19 is ``make signoff`` on a fresh clone of commit 2f07e44 with an empty build folder: release 1.1 rebuilt from
commit b93ea17 (which rebuilds release 1.0 from commit 53b587b as its start), synthesis of the patched RTL, the
ECO on release 1.1's routed database (ECO 5d), the views, the whole run of ``signoff/jurmala_shp_eco.toml`` and
the project's own checks with their bad inputs. It took 71 minutes (from the files' dates): the release builds 19, synthesis, the ECO, the
GDS merge and the views 11, the sign-off run 36 and the own checks 6. Release 1.1's rebuilt final DEF equalled S16's
byte for byte, and the ECO's final DEF equalled that of the ECO 5d build that S18 judged.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  frozen       7 of 7 items passed, 394 s
           note: placement: frozen.except allows 176 changes
   PASS  mutants      2 of 2 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 1459 s
   PASS  rtl          7 of 7 items passed, 1511 s
           note: not a full proof: 23 of 59086 compare points rest on 20000 random cycles (u_cell_writer.commit_word[1][31], u_queue_manager.descriptor2[3], u_queue_manager.descriptor2[4] and 20 more)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

Every check passed: lock, rebuilt, size, placement, structure, grid, design, bench, crossings, equiv, macros,
frozen, coverage, parasitics, electrical, slack, corners, lvs, routing, mutants, drc, gatesim, rtl, power, ir,
exceptions, clocks, constrained, sdc, goals and record. Antennas are not applicable, because the kit has no
antenna rules; levels and faults have nothing to judge. The frozen check found release 1.1's ports, pins, pin
order, outline, clock tree and the place of every cell unchanged but the 176 swept gates that ``except`` lists,
and the rebuilt check found the abstract equal to release 1.0's committed one. The pending list was empty. The
RTL check's note is sign-off's own (S16 had 24 such points); the check passed, and the equivalence check of the
routed netlist against the synthesized one is a full proof.

.. list-table:: Sign-off slack, S16 (release 1.1) and S19 (release 1.2) (ps)
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF, S16
     - Setup SS, TT, FF, S19
     - Hold SS, TT, FF, S16
     - Hold SS, TT, FF, S19
   * - func
     - +34.3, +316.9, +400.9
     - +17.8, +316.6, +401.8
     - +23.0, +14.4, +8.1
     - +23.0, +17.0, +8.6
   * - shift
     - +6,113.9, +6,440.5, +6,606.8
     - +6,112.9, +6,437.7, +6,605.9
     - +21.2, +14.4, +8.1
     - +23.0, +15.6, +8.6

Other figures: 90,923 cells after synthesis and 19,238 registers, 15,591.9 um2 of standard cells in 107,117
placed cells, utilization 55.6% routed, wire length 857,824 um, static IR drop 2.36% on VDD and 1.82% on VSS,
56.6 mW on the workload (estimate), 0 DRC markers beyond the stock classes, 0 router violations, coverage 99.8%
of lines and 98.9% of branches, 1,000 egress words per 1,000 cycles, and 20.9 s for the twelve bench runs in
Verilator. The frozen check counted 2,111 cells added, 176 removed, 22 resized and none moved, with 3,363 nets
rerouted, against the goals of 2,200 and 3,500; FF hold is +8.6 ps in both modes against the goal of +7.1 ps.
Every figure but the bench's run time equals S18's.

Mutants: 29 of 30 over all modules and 19 of 20 in control logic (bars 85% and 70%), one more proved equivalent.
The survivors are 12 (register port closing) and 103 (positive bit of the selected container), the same as in
S16, whose arguments stand in the design review, section Surviving mutants.

The project's own checks on the same build (run by ``make signoff`` after the sign-off run):

.. code-block:: text

   scan_shift: PASS, 16 chains, 19203 flops, longest chain 1287, 1487 cycles
   reset_x: PASS, 8 control outputs known from 40 ns to 7315 ns, 2051 ingress and 744 egress words, 4 resets of 40 ns
   clock_tree: PASS, worst over SS, TT and FF: core_clk 278 ps, skew 43 ps, pkt_clk 113 ps, skew 6 ps,
     reg_clk 91 ps, skew 2 ps, SRAM clock pins included
   utilization: PASS, utilization 55.6% (15779 um2 cells, 8193 um2 macros), core 246.2 x 175.0 um, aspect 1.41,
     SLVT 4.7% of 107117 cells
   hold_report: PASS, worst hold 8.2 ps (shift FF), hold buffers 1.45% of 15592 um2 (cross-domain 0.12%,
     SRAM 0.36%, scan 0.83%, other 0.14%)
   floorplan_scan: PASS, placed, utilization 53.7%, aspect 1.41, halo 1.0 um, ...
   floorplan_scan_routed: PASS, routed, utilization 55.6%, aspect 1.41, halo 1.0 um, ...

The placed floorplan check reads release 1.0's placement, which both ECOs keep. Each bad input of the hold report
(a share of 21.25% and a slack of -13.4 ps), of the SDC read-back (a constraint on a missing register) and of the
view summary (an FF view that is the SS one) was caught. The bad inputs of the floorplan, scan, reset, clock
tree, utilization and flow checks and of the ECO patch's stop proof ran in the CI test (``make ci``) on a fresh
clone of 39fbc13 with an empty home folder, which passed in 15.7 minutes.

During S19, make ran the ECO's patch stage three times, once in ``make gds`` and again when ``make views`` and the
own checks were made, because the stage copies the scan chain table with its start's date; each run gave the
same database, and the route stage, which hashes it, did not run again. Commit 35279f1, after the release,
dates the copy when the stage writes it.

The release run R5
------------------

R5 is ``signoff run signoff/jurmala_shp_eco.toml --release --out build/signoff/r5`` on the build of S19, after
``make signoff`` had ended. It took 33 minutes and ended with the same line as S19, and with the same figures but
the bench's run time (24.8 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 1507 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

Other runs on this release
--------------------------

After R5, on a work tree whose patch, bench and models equal those of 2f07e44 (at the commits after 35279f1):
``make bench`` passed its eleven runs in the simulator with the store checks bound; ``make bench-stores-bad``
caught all 40 forced store faults; ``make model`` passed (pipeline 1,159,245 states, pipeline_early 1,155,028,
pipeline_others 3,981,459 in 97 s, messages 6,272,914); ``make model-no-room`` found the link write buffer
overflow on release 1.1's rule after 113,931 states in 2 s; ``make bench-open`` failed ``+test=lookahead_burst``
(design review DR-35), as it does since that finding. The CI test (``make ci``) passed on fresh clones of 39fbc13
and of 6f4f47a with an empty home folder, in 15.7 and 14.6 minutes.

``make bench-verilator``, the project's bench in Verilator with the store checks bound, passed its eleven runs on
the same work tree; its build took most of its 53 minutes.
