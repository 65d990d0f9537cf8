Run 27: a filled scan enable tree, and the gate-level quanta failure
====================================================================

A rebuild on a new machine
--------------------------

The flow was run again from a clean build of commit 50e743b on a replaced machine. Synthesis, the layout and
the views took 10 minutes 44 seconds, and the final stage gave the figures of run 26 exactly (89,456 cells,
15,327.2 um2, core_clk setup +50.1 ps at SS, hold +9.1 ps at FF), so the flow repeats across machines with its
thread count pinned.

The placed floorplan check in CI
--------------------------------

CI failed on the landing of 50e743b after 760 s, in the floorplan and scan check on the placed design:

.. code-block:: text

   floorplan_scan: FAIL, utilization 54.0%; placed, utilization 54.0%, aspect 1.41, halo 1.0 um, ...
   make: *** [checks/checks.mk:98: check-floorplan-scan] Error 1

The placed utilization was 54.03% against the band of 52% to 54%. A count of the cell area by cell type before
and after the scan stitch showed where the placement's growth came from. The stitch added 2,356 buffers, 2,340
of them in the ``scan_en`` tree:

.. code-block:: text

   scan stitch: scan_en level 0, 2048 buffers
   scan stitch: scan_en level 1, 256 buffers
   scan stitch: scan_en level 2, 32 buffers
   scan stitch: scan_en level 3, 4 buffers

The tree is meant to have leaves of 16 pins. Its split halved each group until it held 16 pins or fewer, so the
19,251 sinks (19,203 scan flops and 48 clock gates) ended in 2,048 leaves of nine or ten pins, nearly twice the
leaves that 16 pins need. Commit 7669a96 cuts each group on a whole number of full leaves. The tree then has
1,204 leaves, 101 branches and nine buffers at the top.

.. list-table:: Before and after, flow only
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - ``scan_en`` buffers
     - 2,340
     - 1,314
   * - cell and macro area after the stitch
     - 23,129.8 um2
     - 23,045.1 um2
   * - utilization placed / routed
     - 54.03% / 55.0%
     - 53.74% / 54.6%
   * - core_clk setup at SS after placement / in the final database
     - +69.4 / +50.1 ps
     - +105.5 / +30.0 ps
   * - hold at FF, func and shift
     - +9.1 ps
     - +9.1 ps
   * - standard-cell area, final
     - 15,327.2 um2
     - 15,161.1 um2
   * - SLVT share
     - 5.1%
     - 3.9%
   * - hold buffers
     - 1.47%
     - 1.41%
   * - core_clk insertion delay and skew, worst corner
     - 292 ps, 30 ps
     - 276 ps, 42 ps

The worst setup path at SS in the flow is ``core_clk`` +30.0 ps from ``u_refill.choose_container[3]`` to
``u_refill.choose_class[1]``, 33 cells through the late round-robin choice over the 48 descriptors, with the
launch clock 63 ps later than the capture clock. ``pkt_clk`` has +256.0 ps from ``u_credit.cred_cells[4]`` to the
``cred_cells[4]`` output, four cells under the port's output budget, and ``reg_clk`` +655.2 ps from the
``reg_rst_n`` input to ``u_csr_port.csr_rdata[6]``, seven cells under the reset input's maximum delay. The worst hold at FF is +9.1 ps in both modes, between descriptor flops of the scan
connection (``u_prefetch.g_container[16].g_served.slotr_q[27]`` to container 20) and at ``u_free_map.map``.
Setup at SS fell by 20 ps in the final database against run 26, although placement started with more slack.
The next run would look at the skew on that path first.

Every own check passed on run 27 (``make checks checks-bad-routed views-bad check-floorplan-scan``):

.. code-block:: text

   scan_shift: PASS, 16 chains, 19203 flops, longest chain 1287, 1487 cycles
   clock_tree: PASS, worst over SS, TT and FF: core_clk 276 ps, skew 42 ps, pkt_clk 113 ps, skew 6 ps, ...
   utilization: PASS, utilization 54.6% (15348 um2 cells, 8193 um2 macros), ... SLVT 3.9% of 102021 cells
   hold_report: PASS, worst hold 9.1 ps (func FF), hold buffers 1.41% of 15161 um2 (cross-domain 0.13%,
     SRAM 0.37%, scan 0.78%, other 0.14%)
   floorplan_scan: PASS, placed, utilization 53.7%, aspect 1.41, halo 1.0 um, bank channels 16.1 and 16.1 um, ...
   floorplan_scan_routed: PASS, routed, utilization 54.6%, ...

Gate-level quanta
-----------------

S11 listed the gate-level runs of ``+test=quanta`` as failing where the RTL passed. All four starts of the
synthesized netlist stop at the same line, so the start state plays no part:

.. code-block:: text

   ERROR 4244.99 ns: container 5: idle word at 3467 with a stored packet ( class 1 packet 6 of 68 words stored
     at 1636 class 2 packet 20 of 32 words stored at 3295 class 3 packet 22 of 82 words stored at 3461), ...

The bench draws its traffic from the same seed for the RTL and the netlist in Verilator, but the two runs part
early (container 5 sends 1,835, 3,975 and 9,661 bytes by class with the RTL, 2,431, 4,758 and 7,898 with the
netlist). In the simulator, the RTL, the synthesized netlist with the kit's cell models, and sign-off's flattened
copy of that netlist with its own cell models give the same figures in every RESULT line and pass. Equivalence
holds, so the Verilator runs differ in the order of events, most likely where edges of two clock domains
coincide and a synchronizer may take a change one cycle earlier or later. Both orders are legal, and this was
not traced further. The RTL fails in the simulator too when the core_clk period moves that order: at 1.2205 ns
and 1.2208 ns, which the bench's rounding of the half period to 1 ps makes one clock of 1.220 ns, it stops in
the same way (``container 5: idle word at 3838 with a stored packet``). At 1.2214 ns and eight other periods
from 1.2210 ns to 1.2225 ns, which all give a clock of 1.222 ns, it passes.

Container 5 is the first phase of the test, quanta of 100, 300 and 700 bytes against packets of up to 1,500
bytes, below the range of the interface specification (section Register map), which says that such a quantum
can leave a new turn without a positive deficit and give idle words at a boundary while a packet is stored. The
bench's idle-word check applied the word selection rule there all the same. The design behaves as specified,
and the fault is the bench's. The check now exempts a container while a quantum of its classes 1 to 3 lies below
half the longest packet that the queue has received and no class 0 packet is stored, and counts those idle
words under a third limit (commit 672c599). Packet order, data, credit, class choices, round-robin order and
shares stay checked there. The quanta run reports the idle words of its first two phases:

.. list-table:: Idle words exempted by the quantum limit, ``+test=quanta``, RTL in the simulator
   :header-rows: 1

   * - core_clk period
     - container 5 (quanta 100, 300, 700 bytes)
     - container 6 (quanta 1, 8, 2,000 bytes)
   * - 1.220 ns
     - 7
     - 92
   * - 1.222 ns
     - 0
     - 72

The bad input ``+test=quanta +inject=no_quanta_limit +period_ns=1.2205`` switches the limit off and fails on
container 5 as before, and ``no_limits`` now switches it off as well, so that case still fails on container 6.
The synthesized netlist of run 27 in Verilator, rebuilt from sign-off's command with the new bench, passes
quanta from seeds 1 to 3 and all ones at 1.2214 ns, with the seven idle words of container 5 counted. The final
netlist was left to the next whole sign-off run.

Sign-off S12
------------

S12 is a whole ``signoff run signoff/jurmala_shp.toml --record`` on run 27 (commit 2b82769, whose pending list
still held the gate-level quanta row). It ran from 03:48 to 04:30 and renewed runs/signoff.csv:

.. code-block:: text

   OPEN  gatesim      22 of 24 items passed, 1009 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN jurmala_shp (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Gate-level quanta failed on the synthesized netlist from seeds 1 to 3 and all ones, and on the final netlist
from seed 2 and all ones, at the same idle word. Every other check passed.

.. list-table:: Sign-off slack, S12 (ps)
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

Other figures of S12: static IR drop 2.36% on VDD and 1.82% on VSS, 56.4 mW on the workload (estimate), 0 DRC
violations beyond the stock classes, 0 router violations, 785,817 um of wire, mutants 27 of 30 and 18 of 20 in
control logic, mean core_clk arrival at the port registers 235.7 ps at SS.
