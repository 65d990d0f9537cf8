Sign-off S13 and the release run R3: release 1.0 on 53b587b
===========================================================

S13 is ``make signoff`` on a fresh clone of commit 53b587b: synthesis, the flow, the views, the whole sign-off
run and the project's own checks with their bad inputs. It started at 05:00 and ended at 06:00 (59 minutes 42
seconds). The final stage gave the figures of run 27 exactly, since the flow repeats with its thread count pinned
and the commits after run 27 change only the bench, the records and the pending list.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 168 s
   PASS  gatesim      24 of 24 items passed, 1251 s
   PASS  mutants      2 of 2 items passed, 1399 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed: lock, placement, size, design, structure, grid, bench, equiv, crossings, coverage, lvs,
electrical, parasitics, slack, corners, macros, gatesim, drc, routing, power, mutants, rtl, ir, exceptions,
constrained, clocks, sdc, goals and record. Antennas are not applicable, because the kit has no antenna rules.
LVS traced the GDS's metal and vias to the cells' pins and extracted no device, since the kit has no LVS deck,
and DRC and LVS take the four SRAM masters as their LEF pins.

.. list-table:: Sign-off slack, S13 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +48.6, +316.0, +401.8
     - +19.1, +13.3, +7.1
   * - shift
     - +6,122.1, +6,441.3, +6,607.5
     - +19.1, +13.3, +7.1

Other figures: 89,456 cells after synthesis, 15,161.1 um2 of standard cells in 102,021 placed cells,
utilization 54.6% routed, static IR drop 2.36% on VDD, 56.4 mW on the workload (estimate), 0 DRC markers beyond
the stock classes, 0 router violations, coverage 99.8% of lines and 98.8% of branches.

Mutants: 27 of 30 over all modules and 16 of 20 in control logic (bars 26 and 14). S12 caught 18 of 20 in control
logic with the same draw and the bench before its quantum limit. Two control mutants that it caught now
survive, because the idle words that they cause fall in containers whose quanta lie below the accepted range:

* mutant 100, ``rtl/shp_prefetch.sv:709``, the class compare of the turn-bit update stuck at 1 in container 7,
  caught in S12 by ``+test=single`` (``container 7: idle word at 82614 with a stored packet``), now exempted;
* mutant 103, ``rtl/shp_prefetch.sv:245``, the positive bit of the selected container stuck at 1, caught in S12
  by ``+test=quanta`` in container 5, now exempted.

The five other survivors are those of S12: 6 (refill index), 12 (register port closing), 29 (next-class mux),
108 (commit slot of the cell writer) and 109 (held promotion). None of them has a killing test yet.

The project's own checks on the same build (run by ``make signoff`` after the sign-off run):

.. code-block:: text

   scan_shift: PASS, 16 chains, 19203 flops, longest chain 1287, 1487 cycles
   reset_x: PASS, 8 control outputs known from 40 ns to 7315 ns, 2051 ingress and 744 egress words, 4 resets of 40 ns
   clock_tree: PASS, worst over SS, TT and FF: core_clk 276 ps, skew 42 ps, pkt_clk 113 ps, skew 6 ps,
     reg_clk 91 ps, skew 2 ps, SRAM clock pins included
   utilization: PASS, utilization 54.6% (15348 um2 cells, 8193 um2 macros), core 246.2 x 175.0 um, aspect 1.41,
     SLVT 3.9% of 102021 cells
   hold_report: PASS, worst hold 9.1 ps (func FF), hold buffers 1.41% of 15161 um2 (cross-domain 0.13%,
     SRAM 0.37%, scan 0.78%, other 0.14%)
   floorplan_scan: PASS, placed, utilization 53.7%, aspect 1.41, halo 1.0 um, bank channels 16.1 and 16.1 um,
     chains core_clk 14 of 1286 to 1287 (bound 1287), pkt_clk 1 of 1097 to 1097 (bound 1097),
     reg_clk 1 of 91 to 91 (bound 91), signals M2-M7
   floorplan_scan_routed: PASS, routed, utilization 54.6%, ...

Each bad input of the hold report (a share of 21.67% and a slack of -13.5 ps), of the SDC read-back (a
constraint on a missing register) and of the view summary (an FF view that is the SS one) was caught.

The per-corner hold report of the release layout (``build/flow/views/jurmala_shp_hold.rpt``):

.. code-block:: text

   mode   corner   worst ps  ends < 0  SRAM pins ps (est.)  worst end
   func   SS           19.9         0                94.5  u_prefetch.request_read_q[2][35]$_SDFF_PP0_/SI
   shift  SS           19.9         0                94.5  u_prefetch.request_read_q[2][35]$_SDFF_PP0_/SI
   func   TT           13.6         0                46.3  u_prefetch.request_read_q[2][35]$_SDFF_PP0_/SI
   shift  TT           13.6         0                46.3  u_prefetch.request_read_q[2][35]$_SDFF_PP0_/SI
   func   FF            9.1         0                16.2  u_prefetch.g_container[20].g_served.slotr_q[27]$_SDFFE_PP0P_/SI
   shift  FF            9.1         0                16.2  u_prefetch.g_container[20].g_served.slotr_q[27]$_SDFFE_PP0P_/SI

   hold buffers             named  traced   area um2  share %
   cross-domain paths         230      22      18.97     0.13
   SRAM pins (estimate)       904      32      55.52     0.37
   scan chains               1987      20     117.73     0.78
   other paths                329      14      21.94     0.14
   all                       3450      88     214.17     1.41  limit 9.00

.. list-table:: Hand-off views of the release layout (``make views``)
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS
     - jurmala_shp.gds
     - 159.2 MB
   * - abstract LEF
     - jurmala_shp.lef
     - 99.0 kB
   * - Liberty SS, TT, FF
     - jurmala_shp_ss.lib, jurmala_shp_tt.lib, jurmala_shp_ff.lib
     - 1.06, 1.07, 1.07 MB
   * - netlist
     - jurmala_shp.v
     - 20.1 MB
   * - SPEF
     - jurmala_shp.spef
     - 137.8 MB
   * - SDC func, shift
     - jurmala_shp.func.sdc, jurmala_shp.shift.sdc
     - 5.1 kB, 3.1 kB
   * - scan chain table
     - jurmala_shp_scan_chains.tsv
     - 1.34 MB
   * - hold report
     - jurmala_shp_hold.rpt
     - 2.0 kB

The release run R3
------------------

R3 is ``signoff run signoff/jurmala_shp.toml --release --out build/signoff/release`` on the build of S13, from
06:04 to 06:51 (47 minutes 33 seconds). The release bars allow nothing open, and the run passed every check
with the same figures as S13, mutants included (27 of 30, 16 of 20 in control logic):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1376 s
   PASS  sdc          22 of 22 items passed, 2838 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jurmala_shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S14 after the release
---------------------

Commits 9ad8959 to 3d56b82 change the bench after the release. A new phase of ``+test=quanta`` gives
containers 7, 12 and 14 quanta of 70 bytes against packets of 96 to 128 bytes, inside the accepted range, and
checks the class order. It catches mutant 100 in the simulator on hand-mutated copies of the RTL and adds 2,553
cycles to the run. ``+test=turn_deficit`` shows an open point (design review DR-32), fails, and stays out of
sign-off's bench in ``make bench-open``. The search for a test of mutant 103 found that case, and the phase
does not catch 103.

S14 is ``make signoff`` on a fresh clone of 3d56b82, from 06:54 to 07:42. It rebuilt the layout of run 27 and
gave the figures of S13 (setup +48.6 ps at SS, hold +7.1 ps at FF):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1266 s
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control 85 % (at least 70), 17 of 20 caught
   SIGNOFF PASS jurmala_shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutant 100 is caught. Survivors 6, 12, 29, 103, 108 and 109 remain. Every own check passed, with the figures
of S13, and each bad input was caught.

