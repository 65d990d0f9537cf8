ECO 2: the turn-end RTL on release 1.0's layout
===============================================

ECO 2 takes the RTL of 0329f66, in which the descriptor judges whether a class's queue is empty at the boundary
after the last packet of its turn (design review DR-32), into the routed layout of release 1.0. The start is
``make release``, the build of commit 53b587b in build/release, whose final DEF, netlist, synthesized netlist,
chain table and abstract were equal byte for byte to those of run 27 (17 minutes on this machine). The ECO
stages then took about 10 minutes: synthesis, the scan netlist, the netlist update in place of global routing,
detailed routing, the routed repair, the final stage, the GDS merge and the views.

Synthesis of the new RTL gave 90,643 cells and 19,238 flops, against 89,456 and 19,238 in release 1.0, so the
change adds logic in every descriptor and no flop. The update stage reported:

.. code-block:: text

   cells added 3359  removed 597  resized 131  moved 538  nets to route 2704 (of 103288 routed in the release)
   scan flops chained 19203  new flops spliced 0

The chain table kept the release's 19,203 flops in their order. Detailed routing and the routed repair ended
with no router violation and no antenna violation. The routed repair padded 118 ends with 129 hold buffers on
scan paths and 2 ends with 4 buffers on functional paths.

.. list-table:: Flow figures, release 1.0 (run 27) and ECO 2 (ps)
   :header-rows: 1

   * - Figure
     - Run 27
     - ECO 2
   * - core_clk setup, func SS
     - +30.0
     - +5.8
   * - hold, func SS, TT, FF
     - +19.9, +13.6, +9.1
     - +19.6, +13.4, +10.1
   * - hold, shift FF (hold report)
     - +9.1
     - +8.5
   * - hold buffers, share of cell area
     - 1.41%
     - 1.44%
   * - standard-cell area (um2), utilization
     - 15,161.1, 54.6%
     - 15,408.1, 55.2%

The hold report of ECO 2 divides the buffers as cross-domain 0.12%, SRAM pins 0.36% (estimate), scan 0.81% and
other 0.14%. The setup slack of the flow fell by 24 ps on the worst core_clk path, which the new turn-end logic
lengthens in the round-robin update of the descriptor.

Sign-off checks run on ECO 2
----------------------------

``signoff run signoff/jurmala_shp.toml --only frozen,rebuilt,placement,slack,electrical`` on this build:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  frozen       4 of 4 items passed, 220 s
   FAIL  electrical   11 of 13 items passed, 812 s
           fail slew/func/SS: 26 pins over; worst _092950__eco18712/A 0.337 ns (at most 0.32), ...
   PASS  slack        45 of 45 items passed, 814 s

.. list-table:: Sign-off slack, release 1.0 (S13) and ECO 2 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF, S13
     - Setup SS, TT, FF, ECO 2
     - Hold SS, TT, FF, S13
     - Hold SS, TT, FF, ECO 2
   * - func
     - +48.6, +316.0, +401.8
     - +31.9, +315.6, +401.5
     - +19.1, +13.3, +7.1
     - +18.9, +13.2, +8.5
   * - shift
     - +6,122.1, +6,441.3, +6,607.5
     - +6,067.2, +6,438.4, +6,606.7
     - +19.1, +13.3, +7.1
     - +18.9, +13.2, +8.5

The frozen check found the ports, pins, pin order and outline of release 1.0 unchanged and counted 3,492 cells
added, 597 removed, 135 resized and 538 moved, with 8,177 nets rerouted. The abstract equalled the committed
one of release 1.0. The FF hold margin of +8.5 ps is above release 1.0's +7.1 ps.

The electrical check failed on slew. The netlist update places its new gates and routes them, but the routed
repair of the flow repaired only setup and hold, so 26 pins that those gates drive stayed over the slow corner's
limit of 0.32 ns. The routed repair now runs a slew repair first. On the same start it found 12 slew violations,
resized 4 cells and inserted 8 buffers (ECO 3), and the flow's figures did not move beyond 0.6 um2 of area.

ECO 3
-----

``signoff run signoff/jurmala_shp.toml --only frozen,rebuilt,slack,electrical`` on ECO 3:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 190 s
   PASS  electrical   13 of 13 items passed, 827 s
   PASS  slack        45 of 45 items passed, 829 s

Setup and hold read as in ECO 2 at every corner of both modes (setup func SS +31.9 ps, hold FF +8.5 ps), and the
frozen check counted 3,500 cells added, 597 removed, 139 resized and 538 moved, with 8,187 nets rerouted. The
other checks of a whole run, the project's own checks except the hold report and the views summary, and the bench
on the ECO's netlists did not run on ECO 3 before this record was written.

ECO 4: release 1.1
------------------

ECO 4 takes the RTL of 4d9b677, which adds the fix of design review DR-33 to the turn-end RTL, into the same
start. The change is one term in each descriptor's turn-end logic. The update stage reported:

.. code-block:: text

   cells added 3401  removed 370  resized 135  moved 534  nets to route 2602 (of 103288 routed in the release)
   scan flops chained 19203  new flops spliced 0

The routed repair found 5 slew violations and inserted 5 buffers, then repaired the 3 setup endpoints left and
inserted 1 hold buffer. Detailed routing ended with no router violation and no antenna violation. The hold
report divides the hold buffers, 1.40% of cell area, as cross-domain 0.11%, SRAM pins 0.35% (estimate), scan
0.80% and other 0.14%. The flow's final report gave core_clk setup +8.2 ps at SS and hold +23.4, +14.9 and
+10.1 ps at SS, TT and FF, with 15,425.6 um2 of standard cells (55.3% of the core).

``signoff run signoff/jurmala_shp.toml --only design,bench,frozen,rebuilt,slack,electrical,equiv`` on this build
passed every item (7 checks). The frozen check found the ports, pins, pin order and outline unchanged and
counted 3,531 cells added, 370 removed, 140 resized and 535 moved, with 8,143 nets rerouted.

.. list-table:: Sign-off slack, release 1.0 (S13) and ECO 4 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF, S13
     - Setup SS, TT, FF, ECO 4
     - Hold SS, TT, FF, S13
     - Hold SS, TT, FF, ECO 4
   * - func
     - +48.6, +316.0, +401.8
     - +34.3, +316.9, +400.9
     - +19.1, +13.3, +7.1
     - +23.0, +14.4, +8.1
   * - shift
     - +6,122.1, +6,441.3, +6,607.5
     - +6,113.9, +6,440.5, +6,606.8
     - +19.1, +13.3, +7.1
     - +21.2, +14.4, +8.1
