Runs 5 and 11: hold repair after routing
========================================

Run 5 was the first to reach GDS, 11 minutes from synthesis. Setup was met after extraction (core_clk +30.0 ps,
pkt_clk +186.1 ps, reg_clk +719.0 ps at SS) and hold in all six scenes (worst +7.8 ps, func_ff reg_clk), with no
global-route overflow. Hold buffers, however, came to 459.8 um2, 3.2% of the standard-cell area, of which only
185 um2 came from the clock-tree stage.

The cause was the repair after global route and after extraction. With a 5 ps margin it padded every end that
was met by less than the margin: 2,388 and 2,328 buffers for 77 and fewer ends that actually missed. The routed
stages now repair only the ends that miss, with a 2 ps margin, and every stage repairs hold in four passes by
cause (SRAM pins, scan paths, cross-domain paths in shift, other functional paths), so that every hold buffer is
named after its cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (um2)
     - Share of cell area
     - SRAM
     - Scan
     - Cross-domain
     - Other
     - Worst hold (ps)
   * - 5
     - 459.8
     - 3.20%
     - 54.2 at the tree, rest not split
     - 96.6 at the tree
     - 18.3 at the tree
     - 15.7 at the tree
     - +7.8
   * - 11
     - 140.8
     - 0.98%
     - 52.5
     - 62.8
     - 10.1
     - 15.4
     - +2.3

Run 11's final slack (extracted, SS) was core_clk +40.9 ps, pkt_clk +259.6 ps and reg_clk +700.6 ps, TNS 0.
Sign-off's slack, clocks, electrical, sdc, constrained, exceptions, placement, macros, grid, routing, drc and lvs
checks passed on run 5's layout; its hold figure (+7.7 ps, func FF) was 5 ps better than the flow's own.
