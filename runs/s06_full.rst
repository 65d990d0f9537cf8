Sign-off S6: whole run on run 17
================================

The whole sign-off run on run 17's layout (RTL of commit 6740949) took 57 minutes with four cores, with the
machine to itself but for a CI run and a testbench run. It was started with --record, which wrote
runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL jurmala_shp (not signed off): 25 passed; failed: ir, electrical; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
           fail pending/drop/VDD: nothing fails under the pending row jurmala_shp:ir:drop/VDD: remove the row
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Static IR drop is now within its limit on both rails (VDD 2.37%, 14.9 mV; VSS 1.83%), against 3.20% and 2.57% on
run 11: the M5 straps over the narrow SRAMs took the worst point off the ingress register files. The ir check
failed only because its pending rows still stood, and they were removed. Power on the sustained workload was
56.0 mW, 42.4 mW of it the SRAMs at the locked figures, so power and drop are estimates.

scan_in[2] reached its first scan flop with no port buffer. The first placement buffers the ports while the scan
ports are still unconnected, and repair had put a buffer on the other scan inputs only by chance. The stitch stage
now gives every scan port a buffer of its own (run 18).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +47.9
     - +20.1
   * - func
     - TT
     - +307.6
     - +11.2
   * - func
     - FF
     - +399.5
     - +3.1
   * - shift
     - SS
     - +5,968
     - +15.0
   * - shift
     - TT
     - +6,320
     - +10.1
   * - shift
     - FF
     - +6,510
     - +4.2

Other figures: mean register clock latency 241 ps, clock-pin slew 35.8 ps at TT, DRC 0 markers beyond the stock
classes, router violations 0, LVS 0 opens and 0 shorts, coverage 98.1% of lines and 97.5% of branches, gate
simulation 22 of 22 on the synthesized and final netlists, equivalence and the RTL check passed. The mutants
check caught 23 of 30 over all modules (bar 26) and 14 of 20 in control logic (bar 14).
