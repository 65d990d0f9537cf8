Runs 16 and 17: the frozen RTL, and straps over the narrow SRAMs
=================================================================

Run 16 took the RTL of commit 6740949 (84,552 cells and 18,726 flops after synthesis) to GDS and the hand-off
views with the power grid of run 14. Run 17 changed two things that earlier sign-off runs called for, and
nothing else.

The static drop of run 11's layout (S3) was worst at the two ingress register files, 20 mV against 7 to 11 mV
in the cells around them. These macros, like the link macros, are 8.36 um wide and meet only one or two of the
core M5 straps, so their supply current flows through few vias. They now get a macro grid of their own with
M5 straps at 1.08 um, a fifth of the core pitch, joined to their M4 pins and to the core M6 straps.

Sign-off read shift hold at the fast corner 3 ps worse than the flow on run 14 (+0.5 ps against +3.4 ps), so the
routed hold repair now keeps a 5 ps margin where it kept 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Run 16
     - Run 17
   * - core_clk setup, SS
     - +34.6 ps
     - +39.4 ps
   * - pkt_clk, reg_clk setup, SS
     - +236.6, +540.6 ps
     - +226.6, +671.5 ps
   * - Worst hold over six scenes
     - +2.9 ps (func FF, pkt_clk)
     - +5.2 ps (func and shift FF)
   * - Hold buffers
     - 146.5 um2, 1.01%
     - 162.0 um2, 1.11%
   * - Standard-cell area
     - 14,550.1 um2
     - 14,621.4 um2
   * - Utilization with macros and taps
     - 53.2%
     - 53.4%
   * - Global-route edges over capacity
     - 2, one track each
     - 6, one track each
   * - Router markers left
     - not read
     - 1, M4 spacing between the two ingress macros

The project's own checks on run 17 (make checks): insertion delay at most 278 ps on core_clk and 119 ps on
pkt_clk with SRAM clock pins, skew 33 ps and 3 ps, worst over SS, TT and FF; utilization 53.4%, core
246.2 x 175.0 um (1.41), SLVT 3.7% of 96,983 cells; hold buffers 1.13% of the cell area by their own tracing
(cross-domain 0.06%, SRAM pins 0.47%, scan 0.48%); the shift simulation passed through all sixteen chains
(18,691 flops, longest 1,251); the four-state reset simulation left no control output unknown; the floorplan
check is open on the chain length alone.
