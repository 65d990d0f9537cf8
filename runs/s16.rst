Sign-off S16 and the release run R4: release 1.1 on b93ea17
===========================================================

S16 is ``make signoff`` on a fresh clone of commit b93ea17: release 1.0 rebuilt from commit 53b587b, the ECO of
the current RTL on its routed layout, the views, the whole sign-off run and the project's own checks with their
bad inputs. It took 57 minutes. The release build's final DEF equalled that of run 27, and the ECO's final DEF
equalled that of ECO 4 byte for byte, since the flow repeats with its thread count pinned.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 390 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 206 s
   PASS  gatesim      24 of 24 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 1375 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

Every check passed: lock, rebuilt, placement, grid, size, structure, design, bench, equiv, crossings, frozen,
macros, coverage, parasitics, electrical, slack, corners, lvs, gatesim, drc, rtl, routing, mutants, power, ir,
exceptions, constrained, clocks, sdc, goals and record. Antennas are not applicable, because the kit has no
antenna rules. The frozen check found release 1.0's ports, pins, pin order and outline unchanged, and the
rebuilt check found the abstract equal to release 1.0's committed one. The pending list was empty.

.. list-table:: Sign-off slack, S13 (release 1.0) and S16 (release 1.1) (ps)
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF, S13
     - Setup SS, TT, FF, S16
     - Hold SS, TT, FF, S13
     - Hold SS, TT, FF, S16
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

Other figures: 90,485 cells after synthesis and 19,238 registers, 15,425.6 um2 of standard cells in 105,182
placed cells, utilization 55.3% routed, wire length 827,749 um, static IR drop 2.36% on VDD and 1.82% on VSS,
56.4 mW on the workload (estimate), 0 DRC markers beyond the stock classes, 0 router violations, coverage 99.8%
of lines and 98.9% of branches, and 27.7 s for the twelve bench runs in Verilator. The frozen check counted
3,531 cells added, 370 removed, 140 resized and 535 moved, with 8,143 nets rerouted.

Mutants: 29 of 30 over all modules and 19 of 20 in control logic (bars 26 and 14), one more proved equivalent.
The survivors are 12 (register port closing) and 103 (positive bit of the selected container), whose arguments
stand in the design review, section Surviving mutants.

The project's own checks on the same build (run by ``make signoff`` after the sign-off run):

.. code-block:: text

   scan_shift: PASS, 16 chains, 19203 flops, longest chain 1287, 1487 cycles
   reset_x: PASS, 8 control outputs known from 40 ns to 7315 ns, 2051 ingress and 744 egress words, 4 resets of 40 ns
   clock_tree: PASS, worst over SS, TT and FF: core_clk 278 ps, skew 44 ps, pkt_clk 113 ps, skew 6 ps,
     reg_clk 91 ps, skew 2 ps, SRAM clock pins included
   utilization: PASS, utilization 55.3% (15612 um2 cells, 8193 um2 macros), core 246.2 x 175.0 um, aspect 1.41,
     SLVT 3.9% of 105182 cells
   hold_report: PASS, worst hold 8.1 ps (shift FF), hold buffers 1.44% of 15426 um2 (cross-domain 0.12%,
     SRAM 0.36%, scan 0.81%, other 0.14%)
   floorplan_scan: PASS, placed, utilization 53.7%, aspect 1.41, halo 1.0 um, ...
   floorplan_scan_routed: PASS, routed, utilization 55.3%, aspect 1.41, halo 1.0 um, ...

The placed floorplan check reads release 1.0's placement, which the ECO keeps. Each bad input of the hold report
(a share of 21.41% and a slack of -13.5 ps), of the SDC read-back (a constraint on a missing register) and of the
view summary (an FF view that is the SS one) was caught.

The per-corner hold report of the layout (``build/flow/views/jurmala_shp_hold.rpt``):

.. code-block:: text

   mode   corner   worst ps  ends < 0  SRAM pins ps (est.)  worst end
   func   SS           23.4         0                88.1  u_refill.choose_container[5]$_DFFE_PP_/SI
   func   TT           14.9         0                45.0  u_ingress.data_q[68]$_DFF_P_/SI
   func   FF           10.1         0                16.2  u_prefetch.g_container[7].g_served.hints_q[16]$_SDFF_PP0_/SI
   shift  FF            8.1         0                16.2  csr_rdata[16]

The release run R4
------------------

R4 is ``signoff run signoff/jurmala_shp.toml --release`` on the build of S16, after ``make signoff`` had ended. It
took 38 minutes and ended with the same line and figures as S16:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 481 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 31 passed; not applicable: antenna, levels, faults

Not checked
-----------

``make model`` was not run again, because the protocol models hold no turn or deficit state and
their files did not change. ``+test=link_overflow`` (design review DR-34) was found after this commit and fails
on release 1.1 as on release 1.0; it is not part of the sign-off bench.
