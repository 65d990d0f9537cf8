Run 19 and sign-off S8: a clean build of commit 0afaf2f
=======================================================

Run 19 is `make signoff` on a fresh checkout of commit 0afaf2f, with an empty build folder: synthesis of the RTL
of commit 6740949 (84,552 cells, 18,726 flops), the flow of run 18 to GDS and the views, then the whole sign-off
run (S8) and the project's own checks. The layout equals run 18's, which confirms that the flow repeats from
committed files (setup +73.6 ps and hold +4.2 ps in both S7 and S8).

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1696 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.073646, recorded as 0.047908 (within 0.0244)
   SIGNOFF FAIL jurmala_shp (not signed off): 26 passed; failed: record; open: mutants;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every layout and function check passed, among them port_buffers, which failed in S6. The record check failed
because runs/signoff.csv still held run 17's figures (setup +47.9 ps), and run 18's scan port buffers moved the
worst core_clk path. The file is written again by the sign-off run of the final layout. The mutant check caught
24 of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14). The lock check was not applicable
because the clean checkout stood outside the project's usual place, so it had no lock to compare; `signoff lock`
passed in the working copy.

.. list-table:: Sign-off slack, S8
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +73.6
     - +12.0
   * - func
     - TT
     - +331.6
     - +9.2
   * - func
     - FF
     - +411.0
     - +4.5
   * - shift
     - SS
     - +6,155.6
     - +12.0
   * - shift
     - TT
     - +6,445.6
     - +9.2
   * - shift
     - FF
     - +6,596.6
     - +4.2

Other S8 figures: static IR drop 2.37% on VDD and 1.83% on VSS at SS, power 56.3 mW on the workload (42.4 mW of
it SRAMs at the locked figures, an estimate), coverage 98.1% of lines and 97.5% of branches, 0 router
violations, 0 DRC markers beyond the 17 stock rule classes on the 94 windows drawn, LVS clean.

Worst paths
-----------

From the flow's final timing reports, which agree with sign-off to the picosecond on the slowest path.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Start
     - End
     - Cells
     - Slack (ps)
     - Cause
   * - core_clk setup, SS
     - ``slot0_q`` of container 42
     - ``u_refill.choose_class``
     - 41
     - +62.2 (flow), +73.6 (sign-off)
     - the refill unit selects the class 0 slot of the container named by the take arbiter, a 48-way selection
       followed by the class comparison
   * - pkt_clk setup, SS
     - read-pointer synchronizer
     - ``u_ingress.side_array``
     - 23
     - +287.4
     - write-enable decode of the sideband array
   * - reg_clk setup, SS
     - ``reg_rst_n``
     - ``u_csr_port.csr_rdata``
     - 13
     - +685.0
     - read-data multiplexer behind the reset
   * - core_clk hold, FF
     - ``u_egress.egr_data``
     - ``slotr_q`` of container 3 (scan input)
     - 3
     - +5.4
     - scan path between neighbouring flops, repaired to the 5 ps margin
   * - pkt_clk hold, FF
     - ``ing_data[105]``
     - ``u_ingress.data_q``
     - 3
     - +5.4
     - input port with its 8 ps uncertainty, repaired to the margin
   * - scan_clk hold, FF (shift)
     - ``scan_in[7]``
     - first flop of chain 7
     - 4
     - +5.2 (flow), +4.2 (sign-off)
     - port buffer and the first scan input

The next run takes the RTL that fixes the specification's functional open points through the same flow. If
core_clk setup falls below about +40 ps, the refill unit's class selection above is the first place to look.

Own checks
----------

.. code-block:: text

   scan_shift: PASS, 16 chains, 18691 flops, longest chain 1251, 1451 cycles
   reset_x: PASS, 8 control outputs known from 40 ns to 7315 ns, 2059 ingress and 744 egress words
   clock_tree: PASS, worst over SS, TT and FF: core_clk 284 ps, skew 33 ps, pkt_clk 121 ps, skew 3 ps,
     reg_clk 155 ps, skew 5 ps, SRAM clock pins included
   utilization: PASS, utilization 53.7% (14925 um2 cells, 8193 um2 macros), core 246.2 x 175.0 um,
     aspect 1.41, SLVT 5.1% of 97865 cells
   hold_report: PASS, hold buffers 1.03% of 14738 um2 (cross-domain 0.05%, SRAM 0.45%, scan 0.41%)
   floorplan_scan: OPEN, 14 chains over 1100 flops (scan_chain_length in signoff/pending)

The floorplan check in this run was the old one, with a chain target of 1,100 flops. The check of commit
dd89eaa, run afterwards by hand on this layout, passed at placement and after routing:
core_clk 14 chains of 1,250 to 1,251 flops (bound 1,251), pkt_clk one of 1,097, reg_clk one of 91.
