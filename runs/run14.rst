Run 14: the layout of commit 941979e
====================================

Run 14 took the RTL that commit 941979e holds (82,266 cells and 18,430 flops after synthesis) from synthesis to
GDS and the hand-off views. The growth allowance in the outline was lowered from 12% to 10%,
because repair, the tree and hold added 11% to the synthesized and scan cells in run 13 and left 52.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Core (um)
     - not recorded
     - 245.4 x 175.0
   * - Utilization with macros and taps
     - 52.2%
     - 52.7%
   * - core_clk setup, extracted, SS
     - +55.7 ps
     - +50.6 ps
   * - pkt_clk, reg_clk setup
     - +261.9, +762.4 ps
     - +249.3, +777.0 ps
   * - Worst hold, six scenes
     - +3.4 ps
     - +3.4 ps
   * - Hold buffers
     - 141.2 um2, 0.98%
     - 129.0 um2, 0.91%
   * - SLVT share
     - 4.3%
     - 4.5%

At SS the core_clk registers are clocked 203 to 269 ps after the source and the core_clk SRAM clock pins 243
to 256 ps, inside the register range; the pkt_clk write clocks of the ingress macros arrive at 110 to 118 ps.
Equivalence of the routed netlist with the RTL (scan outputs left out, scan_en held at 0) passed. Global
routing left six gcell edges one track over their adjusted capacity near x = 180 um in the east band, each with
free tracks, and detailed routing ended with no marker that the checker keeps.

Not judged on this layout: static IR drop (run 11's layout missed it, see S3), and the whole sign-off run,
which stopped (S5).
