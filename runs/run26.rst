Run 26: the round-robin fix of single +seed=5
=============================================

The cause
---------

With the bench of the return FIFO bound merged, sign-off's bench (Verilator, which draws other traffic from a
seed than the simulator) failed one run, and the same run failed with the RTL of 2120b52:

.. code-block:: text

   fail run/test=single,seed=5: BENCH FAIL, after: ERROR 79537.29 ns: container 15: class 3 started at 65081
     where the round robin gives class 1 (classes so far 1 1 2 2 3 3 1 2 2 3 3 3 3, deficits -33 -35 -82)

A trace of container 15's descriptor and of the queue manager's takes in that run showed the sequence. Class 3
continued its turn from a deficit of 11 and charged a packet of 137 bytes (-126). That packet started while both
take registers were held, so no promotion was made and the round-robin slot went empty with packets still in
the queue. The take arbiter then picked class 3 for a new turn, passing over classes 1 and 2, whose one more
quantum would not make them positive. A pick of the current class always set the clear flag, which is meant for
a queue that ran empty as its turn ended, so the take read the deficit as 0 and started the turn from 145
bytes, where the rule gives -126 + 145 = 19:

.. code-block:: text

   take q 3 base 11 bytes 136 next -126     (continuing turn)
   choose cls 3 skipin 011                  (arbiter's pick of the current class, classes 1 and 2 passed)
   take q 3 base 145 bytes 100 next 44      (cleared, where the rule keeps -126)

The specification's section Round-robin choice already named this case as a bounded departure.

The fix
-------

Commit 503f0e3 adds a ran-empty bit to each descriptor (48 flops): set when the current class's queue is empty
at the choice, cleared at any other choice and at the arbiter's pick. The pick of the current class clears the
deficit only when the bit is set. All twelve runs then pass in sign-off's bench, so coverage and the mutant
check ran for the first time on this RTL (``signoff run --only bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 206 s
         lines 99.815 % (at least 90), 1077 of 1079 covered
         branches 98.831 % (at least 90), 592 of 599 covered
   PASS  mutants      2 of 2 items passed, 744 s
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
         control 90 % (at least 70), 18 of 20 caught

Run 26 took the fixed RTL through the flow on the same outline.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - cells and flops after synthesis
     - 89,448 and 19,190
     - 89,466 and 19,238
   * - core_clk setup at SS in the flow
     - +33.8 ps
     - +50.1 ps
   * - hold at FF in the flow, both modes
     - +9.1 ps
     - +9.1 ps
   * - standard-cell area, utilization placed / routed
     - 15,239.6 um2, 53.8 / 54.8%
     - 15,327.2 um2, 54.0 / 55.0%
   * - hold buffers
     - 1.36%
     - 1.47%
   * - core_clk insertion delay and skew (worst corner)
     - 276 ps, 37 ps
     - 292 ps, 30 ps

The worst setup paths at SS in the flow are ``core_clk`` +50.1 ps, ``pkt_clk`` +142.3 ps and ``reg_clk``
+752.1 ps; the worst hold at FF is +9.1 ps in both modes, a scan connection between descriptor flops
(``u_prefetch.g_container[39].g_served.slotr_q[3]`` in shift).

Own checks on run 26 (``make -k checks``): scan shift, reset X, clock tree, utilization (55.0% routed, SLVT
5.1%), the hold report (worst 9.1 ps, hold buffers 1.47%: cross-domain 0.09%, SRAM 0.35%, scan 0.85%, other
0.18%) and the routed floorplan and scan check pass. The placed floorplan check fails:

.. code-block:: text

   floorplan_scan: FAIL, utilization 54.0%; placed, utilization 54.0%, ... chains core_clk 14 of 1286 to 1287
     (bound 1287), pkt_clk 1 of 1097 to 1097 (bound 1097), reg_clk 1 of 91 to 91 (bound 91), signals M2-M7

The check allows one point around the target of 53% at placement, and the 48 flops of the fix and their logic
took the placed utilization just over 54.0%. The outline is held as the locked die area requires, and neither
the check nor the flow was changed to pass it, so it stays a listed miss.

The record was renewed on run 26 by ``signoff run --only size,placement,routing,power,slack --record`` (all five
passed): 89,456 cells by sign-off's count, 15,327 um2, 785,110 um of wire, 56.7 mW, setup +65.0 ps and hold
+6.0 ps. The other five figures of the record stay those of S10.
