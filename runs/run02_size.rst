Run 2 and 3: trial synthesis and the number of containers
=========================================================

The first synthesis of the complete RTL, with ``CONTAINERS`` = 64, gave 90,789 cells and 20,910 flops in
13,285 um2 of standard cells at the slow corner, about twice the planned 47,000 cells. The descriptors alone held
13,585 flops (about 212 a container), the bank array 3,032, ingress 1,070, the cell writer 883, the free maps 558
and the queue manager 545.

Synthesis also estimated core_clk 276 ps short, on the request loop: the container decode from the request
register drove a 147-load net at 316 ps, the 64-way descriptor read and the credit and class logic reached
1,040 ps, and the write-back select took the last 390 ps. Every one of the worst endpoints was a descriptor
register of ``u_prefetch``.

Two changes followed before run 3. ``CONTAINERS`` was set to 48, the lowest value that the architecture accepts,
because it brings the cell count nearest the planned figure. The mapper's container number is now decoded into a
one-hot request register at the pins, where the 550 ps input budget leaves room, so the write-back select needs
no decode.

.. list-table::
   :header-rows: 1

   * - Run
     - CONTAINERS
     - Cells
     - Flops
     - Cell area (um2)
     - core_clk slack
   * - 2
     - 64
     - 90,789
     - 20,910
     - 13,285
     - -276 ps (synthesis estimate)
   * - 3
     - 48
     - 76,087
     - 17,680
     - 11,081
     - +25.0 ps placed, +33.0 ps after the tree

Run 3 reached the clock tree with setup met at every clock and hold met in all six scenes (worst +5.0 ps,
func_ff pkt_clk). The cell count is still about 60% above the plan at 48 containers. No function was cut to
reach it, and the specification gives the corrected estimate.
