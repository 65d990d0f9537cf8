Sign-off S11: make signoff on a clean checkout of 5360841
=========================================================

S11 is ``make signoff`` on a fresh clone of commit 5360841 (RTL 503f0e3, floorplan bb06525): synthesis, the
flow (the layout equals run 26, since the flow is pinned to six threads and repeats exactly), the views, the
whole sign-off run and the project's own checks with their bad inputs. It started at 22:48 and ended at 23:59.

.. code-block:: text

   SIGNOFF FAIL jurmala_shp (not signed off): 27 passed; failed: gatesim, record; not applicable: frozen,
   antenna, rebuilt, levels, faults
   FAIL  gatesim      22 of 24 items passed, 1154 s
         synth/test=quanta fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 4244.99 ns:
         container 5: idle word at 3467 with a stored packet ( class 1 packet 6 of 68 words stored at 1636 ...
         final/test=quanta fails from seed1, seed2, ones: (the same line)
   FAIL  record       14 of 16 items passed, 0 s
         excepted_endpoints 326, recorded as 328 (within 0.02)
         timed_endpoints 79266, recorded as 77263 (within 1.55e+03)

Every other check passed, bench, coverage and mutants among them, for the first time on one layout:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     lines 99.8%, branches 98.8%
   PASS  mutants      27 of 30 caught over all modules, 18 of 20 in control logic
   PASS  slack, clocks, electrical, drc, lvs, routing, power, ir, sdc, exceptions, crossings, equiv, rtl

.. list-table:: Sign-off slack, S11
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +65.0, +323.2, +414.5 ps
     - +18.4, +13.8, +7.4 ps
   * - shift
     - +6,024.1, +6,377.2, +6,558.7 ps
     - +18.4, +13.8, +6.0 ps

Other figures: 89,456 cells after synthesis, 15,327.2 um2 of standard cells, utilization 55.0% routed, static
IR drop 2.36% on VDD, 56.7 mW on the workload (estimate), 0 DRC markers beyond the stock classes, 0 router
violations, core_clk arrival 256 ps at SS. The worst setup path at SS runs from the round-robin pointer of
container 33 to ``u_refill.chosen_cell``; the worst hold at FF in shift is ``scan_in[7]`` to a turn bit of
container 5 (+6.0 ps), in func a scan connection between descriptor flops (+7.4 ps).

The two failures:

* Gate-level quanta. The RTL run passes and the runs on both netlists stop at the same idle word with a class 1
  packet stored long before. The bench's traffic is the same at gate level, so the netlists differ from the RTL
  in that run. The cause has not been looked into; equivalence passed, with scan_en held at 0, so an X-related
  or timing-model difference of the gate-level simulation is as likely as a real one. Listed in signoff/pending.
* Record. After the RTL changes the record was renewed only for the size, placement, routing, power and slack
  checks, on the assumption that the endpoint counts would stay within 2%. They did not: timed endpoints grew by
  2.6% with the 498 flops of the return FIFO and the ran-empty bit. A whole run with --record is needed. Listed.

The own checks (run by make signoff after the sign-off run): scan shift, reset X, clock tree (core_clk 292 ps,
skew 30 ps; pkt_clk 115 ps, skew 5 ps), utilization (55.0%, SLVT 5.1%), hold report (worst 9.1 ps, hold
buffers 1.47%), the routed floorplan and scan check, and every bad input passed or was caught. The placed
floorplan and scan check failed on 54.0%, as on run 26 (see that record).

The release run R2, ``signoff run signoff/jurmala_shp.toml --release`` on the same build, ran from 01:23 to
02:48 and failed on the same two checks:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1108 s
   SIGNOFF FAIL jurmala_shp (not signed off): 27 passed; failed: gatesim, record; not applicable: frozen,
   antenna, rebuilt, levels, faults
