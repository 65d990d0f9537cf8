=======================
Jurmala-shp integration
=======================

``jurmala_shp`` is the egress shaper between the packet engine and one ODU4
line-side mapper. The chip places twelve instances, one behind each mapper, as
hard blocks from the layout and the hand-off views described below. The ports
and registers are specified in the Jurmala-shp interface specification and the
internal design in the Jurmala-shp specification.

The figures in this document come from run 36, the layout of release 1.7, laid
out by the whole flow from synthesis on the floorplan and pins of release 1.0.
They are those of its flow reports, of the views that ``make views`` made from
it, of the project's own checks on it, and, where sign-off is named, of sign-off
S31, a ``make signoff`` of release 1.7 on a clean checkout, which ended with
``SIGNOFF PASS`` with its release bars. S31 rebuilt run 36's layout byte for
byte. Figures that rest on the
typical-only SRAM views are marked as estimates.

Antennas were not checked, because the kit has no antenna rules. The kit has no
LVS deck either, so LVS traced the metal and vias of the GDS to the pins of the
cells and extracted no device. The DRC deck ran on 94 of the 468 windows
of the die. DRC and LVS take the four SRAM masters, which have no layout, as
their LEF pins.

Outline and placement
=====================

.. table:: Outline

   ===================== ==================================================
   Item                  Value
   ===================== ==================================================
   die                   250.56 um (east-west) by 179.28 um
   core                  246.24 um by 174.96 um, 2.16 um inside the die
   standard cells        15,658.9 um2, 106,219 cells
   SRAM macros           ten, 8,193 um2, inside the block only
   core utilization      55.8%
   ===================== ==================================================

The project's floorplan check passes on run 36, both on the placed design and
on the routed one. Before the clock tree and hold repair the cells use 54.8% of
the core, inside the band of 2 points around the 53% target that the check
allows at placement, and the routed design uses 55.8%. The outline is held since
release 1.0, so the placed figure follows the netlist.

The block should be placed with its east edge facing its mapper and its west
edge facing the packet engine's port for that mapper, so that both buses stay
short. Its pins suit the orientation R0. A copy mirrored about the vertical
axis (MY) swaps the west and east edges, and the chip's buses must follow.

Pins
----

Signal pins sit on the block edge, 0.084 um deep, on M4 on the west and east
edges and on M5 on the north and south edges. The order is from south to north
on the west and east edges and from west to east on the north and south edges.
Wide buses are interleaved with their neighbours, so each span below is the
range that a port occupies along the edge, listed by its first bit.

.. table:: Pins by edge

   ====== ===== ======================= ===== =================
   Edge   Layer Port                    Bits  Span (um)
   ====== ===== ======================= ===== =================
   west   M4    ``ing_data``            128   66.4 to 107.1
                ``ing_bytes``           4     91.3 to 119.6
                ``ing_queue``           8     91.5 to 119.8
                ``pkt_clk``             1     107.3
                ``ing_valid``           1     110.4
                ``ing_ready``           1     111.6
                ``ing_eop``             1     112.3
                ``ing_sop``             1     117.1
                ``pkt_rst_n``           1     119.3
                ``cred_valid``          1     127.1
                ``cred_queue``          8     129.4 to 130.4
                ``cred_cells``          10    129.8 to 131.1
                ``cred_init``           1     129.9
   east   M4    ``egr_data``            128   8.7 to 94.1
                ``core_clk``            1     84.2
                ``map_req_container``   6     116.8 to 118.2
                ``egr_container``       6     117.1 to 118.1
                ``egr_valid``           1     117.7
                ``egr_idle``            1     117.8
                ``egr_sop``             1     118.0
                ``core_rst_n``          1     119.3
                ``map_req_valid``       1     120.6
                ``map_cnt_valid``       1     124.2
                ``map_frame``           1     124.5
                ``map_cnt_container``   6     125.1 to 134.8
                ``map_cnt_words``       10    134.4 to 135.7
                ``egr_eop``             1     149.2
                ``egr_bytes``           4     149.3 to 149.6
   north  M5    ``csr_wdata``           32    2.0 to 104.7
                ``csr_addr``            12    99.9 to 104.8
                ``csr_write``           1     100.2
                ``reg_rst_n``           1     103.6
                ``csr_req``             1     104.1
                ``reg_clk``             1     104.3
                ``csr_rdata``           32    106.1 to 111.9
                ``csr_ack``             1     106.6
   south  M5    ``test_mode``           1     133.1
                ``scan_out``            16    133.2 to 134.6
                ``scan_en``             1     205.3
                ``scan_in``             16    244.9 to 248.5
   ====== ===== ======================= ===== =================

Layers and blockages
--------------------

The block routes its signals on M2 to M7 and its supply mesh on M8 and M9. The
abstract closes M1 to M7 over the whole block except a band of 2 um along the
edge, in which it keeps the real shapes next to the pins. The chip must not
route over the block on M1 to M7.

.. table:: Blockages of the abstract

   ============== ================================= ===========================
   Layer          Blocked                           Share of the outline
   ============== ================================= ===========================
   M1 to M7       all but the 2 um edge band        96.2% to 96.7%
   M8             the block's horizontal straps     20.7%
   M9             the supply pins (straps)          22.4%
   implants       all but the 2 um edge band        96.2%
   ============== ================================= ===========================

On M8 and M9 only the block's own straps, with their spacing, are blocked, so
the chip grid can cross the block on M9 and join its pins there, and chip
wires can use M8 and M9 between the straps.

Clocks
======

.. table:: Clocks at each instance

   ============ ========== =======================================================
   Clock        Frequency  Source
   ============ ========== =======================================================
   ``core_clk`` 818.7 MHz  the OTN clock synthesizer, shared with the mapper
   ``pkt_clk``  900 MHz    the packet engine
   ``reg_clk``  200 MHz    management, which may be shared by all twelve instances
   scan clock   100 MHz    the chip's test controller, on all three clock pins
   ============ ========== =======================================================

The three functional clocks are asynchronous to one another inside the block,
and none is divided there. A clock must not be stopped while its reset is
applied, because every reset acts on clock edges.

Insertion delay
---------------

The mapper's tree and the packet engine's tree must reach their own flops with
the latency of the block's tree, because both buses are timed flop to flop and
the port budgets count from the mean clock arrival at the block's port
registers. The table gives the clock tree paths of the Liberty views, from an
ideal edge at the block pin with the block's OCV derates, the mean arrival at
the port registers that sign-off's clock check measures in S31, and the range
of the clock tree check. Sign-off and the check drive each clock pin with the
port driver of the block's constraints (BUFx4), and the check takes late
arrivals and includes the SRAM clock pins.

.. table:: Insertion delay (ps)

   ============ ====== =============== ================ ========================
   Clock        Corner Liberty view    Sign-off, mean   Clock tree check
   ============ ====== =============== ================ ========================
   ``core_clk`` SS     207.4 to 273.0  238.7            242.2 to 289.6
   ``core_clk`` TT     157.9 to 218.5  180.4            182.0 to 225.2
   ``core_clk`` FF     129.4 to 188.4  148.2            148.6 to 190.7
   ``pkt_clk``  SS     82.4 to 95.4    102.3            110.0 to 113.9
   ``pkt_clk``  TT     62.4 to 72.1    75.6             80.5 to 84.4
   ``pkt_clk``  FF     51.2 to 59.5    61.2             64.2 to 68.3
   ============ ====== =============== ================ ========================

Both trees stay under the limit of 350 ps at every corner. The handed-off SDC
names, for each clock, the port register whose arrival is nearest the mean at
all three corners, and the port budgets count from its clock pin.

Port budgets
============

.. table:: Budgets in mode ``func``, outside the block

   ================================ ============ ===================================
   Ports                            Clock        Input or output delay, max and min
   ================================ ============ ===================================
   ``map_*`` inputs                 ``core_clk`` 550 ps, 0
   ``egr_*`` outputs                ``core_clk`` 490 ps, 0
   ``ing_*`` inputs                 ``pkt_clk``  500 ps, 0
   ``ing_ready``, ``cred_*``        ``pkt_clk``  445 ps, 0
   ``csr_*`` inputs and outputs     ``reg_clk``  2.5 ns, 0
   ``scan_in*``, ``scan_out*``      none         2.4 ns bound, no hold check
   ``test_mode``, ``scan_en``       none         held at 0
   resets                           none         1.111 ns bound to the synchronizer
   ================================ ============ ===================================

In mode ``shift`` every input and output, resets included, has 2.5 ns and 0
against the scan clock, a quarter of its period. Each input is assumed to be
driven by a BUFx4 and each output to see 10 fF. The uncertainty (3% of each
period for setup, 8 ps for hold) is the block's and is not part of these
budgets.

.. table:: Clock-to-output of the Liberty views, 10 fF beyond the port's own wire (ps)

   ======================= ======================= =======================
   Ports                   SS, earliest to latest  FF, earliest to latest
   ======================= ======================= =======================
   ``egr_*`` but data      370.4 to 431.8          208.8 to 233.5
   ``egr_data``            417.9 to 525.5          237.2 to 289.9
   ``cred_*``              364.8 to 433.9          184.3 to 207.1
   ``ing_ready``           373.0 to 392.7          186.2 to 194.4
   ``csr_ack``             373.2 to 410.9          184.9 to 194.4
   ``csr_rdata``           357.5 to 424.8          177.0 to 198.8
   ======================= ======================= =======================

Each view was written in a session with its corner alone, so the FF figures
are the fast ones that hold at the top needs.

Supplies and power
==================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V
at TT and 0.77 V at FF. Each is twelve vertical straps on M9, 1.6 um wide and
21.6 um apart, running from 2.15 um to 177.13 um. ``VDD`` straps start at
x = 9.96 um and ``VSS`` straps at x = 6.76 um. There are no level shifters,
isolation cells or switched supplies.

Sign-off's static check in S31, at SS with ideal supplies on the twelve straps
of each rail, gave a drop inside the block of 2.35% on ``VDD`` and 1.82% on
``VSS``. Both figures are estimates, since the SRAM power rests only on
their views and the stated figures of the requirement. The block's share of the
static budget is the whole 2.5% of its requirement, counted from its own straps,
of which it used 2.35%. The drop of the chip grid up to the straps adds to
it, so the chip must keep its own part of the budget apart and hold its grid's
drop at the straps within that part. If the chip held both levels to 2.5%
together, its grid would have 0.15% (0.9 mV) left at ``VDD``.

.. table:: Power on the sustained workload of the testbench, SS (estimate)

   ============================= ============
   Part                          mW
   ============================= ============
   clock tree                    3.41
   flops                         7.84
   combinational cells           3.40
   SRAM macros                   42.40
   total                         57.04
   ============================= ============

The figures are those of sign-off's power check in S31. The activity
comes from the testbench's sustained workload run without cell delays, so
glitch power is left out, and the SRAM power rests only on their views and the
stated figures.

Resets
======

Each reset is active low, asserted asynchronously and released through a
synchronizer of its own domain, except that the core samples ``pkt_rst_n`` on
``core_clk`` through two flops, so a packet reset reaches the core at a clock
edge and must be low for at least eight ``core_clk`` cycles. Each must be held low for at least 40 ns, with
all three clocks running. The resets may be asserted and released in any order
and at any time, alone or together.

.. table:: A reset of one domain alone, at the ports

   ============== ===================================================================
   Reset          Effect at the ports
   ============== ===================================================================
   ``core_rst_n`` ``egr_*`` all 0 and map inputs ignored. ``ing_ready`` and
                  ``cred_valid`` fall within four ``pkt_clk`` cycles. A core reset
                  also resets the packet side, so a resync with every allowance 0
                  runs by itself once initialization ends and ``ing_ready`` then
                  rises with no credit. Software writes the allowances and commands
                  a resync. A register request is held and acknowledged after the
                  256-cycle initialization. Every packet in the block is lost
                  without credit.
   ``pkt_rst_n``  ``ing_*`` ignored, ``ing_ready`` and ``cred_valid`` low. The packet
                  being received is discarded without credit, stored packets are
                  still sent, and a resync follows the release by itself.
   ``reg_rst_n``  ``csr_*`` inputs ignored and ``csr_ack`` low. The requester must
                  hold ``csr_req`` low, and may raise it in the first cycle after
                  the release.
   ============== ===================================================================

The interface specification, section Resets, gives the full behaviour.

Register programming
====================

After power-up, with all three clocks running:

#. Hold ``core_rst_n``, ``pkt_rst_n`` and ``reg_rst_n`` low for at least 40 ns,
   then release them in any order.
#. Read ``STATUS``. Its access is acknowledged once the queue-state
   initialization of 256 ``core_clk`` cycles has ended, and bit 0 (INIT_DONE)
   is then set.
#. The release of the resets starts a resync with every allowance 0 once
   initialization ends. It shows ``STATUS`` bit 1 (RESYNC_BUSY), then bit 2
   (INGRESS_OPEN), and ``ing_ready`` rises with no credit.
#. Write ``ALLOWANCE0`` to ``ALLOWANCE3``, and a quantum through
   ``QUEUE_SELECT`` and ``QUANTUM`` for every queue that needs one other than
   1024 bytes.
#. Write 1 to ``COMMAND`` bit 0. The block sends one absolute credit message
   for each of the 256 queues, and ``ing_ready`` rises after the last one.
   ``STATUS`` bit 2 (INGRESS_OPEN) is then set.

The mapper may send requests, word counts and ``map_frame`` from the release of
``core_rst_n``. Requests before INIT_DONE are answered with ``egr_valid`` low.

.. table:: Values that the interface accepts

   ======================= ========================================================
   Register or port        Accepted values and rule
   ======================= ========================================================
   ``ALLOWANCE0`` to ``3`` 0 to 1023 cells per queue of the class. A new value
                           reaches the credit port only with the next resync, so
                           every change must be followed by a write of ``COMMAND``
                           bit 0. The sum over the served queues may exceed 512
                           cells only because the engine also counts against the
                           512-cell buffer. A lowered allowance is paid off as
                           described below the table.
   ``QUANTUM``             bytes, 14 bits, reset 1024. The range is that of the
                           interface specification, section Register map. Keep it at
                           or above half the longest packet of its queue, because a
                           smaller quantum can leave a new turn without a positive
                           deficit, and a boundary can then give idle words while
                           packets of classes 1 to 3 are stored. A write also clears
                           the deficit of its queue if that is not positive, so the
                           next turn of the queue starts from the new quantum.
   ``QUEUE_SELECT``        0 to 255 (container in bits 7 to 2, class in bits 1 to 0)
   ``COMMAND`` bit 0       1 starts a resync, which ends within 4,096 ``core_clk``
                           cycles. A command during a resync starts one more after
                           it, and further commands are merged.
   ``map_cnt_words``       0 to 956. A larger count is taken as 956 and counted in
                           ``COUNT_OVERRUNS``.
   containers              0 to 47 are served in this layout (``CONTAINERS`` is 48).
                           A request or count for 48 to 63 is a protocol error.
   ======================= ========================================================

An allowance may be lowered under traffic. The resync that follows the write
finds the queues that hold more cells than their new allowance, and the block
withholds their returns until they are paid off. During that payoff every
return passes through a return FIFO of the block, which holds at most 33
returns at 48 containers, and a return comes within 128 ``pkt_clk`` cycles
instead of 64. While five or more returns wait in that FIFO, the block starts
no packet on any container, so that the FIFO keeps its bound and no return is
lost. Packet boundaries can then give idle words, and the word selection rule
does not bind while a queue holds more cells than its allowance or in the 1,024
``core_clk`` cycles after the last such queue comes within it. The interface
specification gives these rules in its sections Word selection and Credit
return.

Scan
====

All flops but the first stages of the synchronizers and the reset
synchronizers are on sixteen chains, each inside one clock domain and stitched
by placement. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Every
scan flop feeds the next from its inverting output, so a chain of odd length
gives its data inverted at ``scan_out``. The chain table of the hand-off lists
every flop with its position and polarity.

.. table:: Scan chains

   ================== ============ ======= ====================
   Chains             Domain       Flops   At ``scan_out``
   ================== ============ ======= ====================
   0 to 7, 11 to 14   ``core_clk`` 1,301   inverted
   8 and 9            ``core_clk`` 1,300   as shifted in
   10                 ``pkt_clk``  1,097   inverted
   15                 ``reg_clk``  91      inverted
   ================== ============ ======= ====================

``scan_en`` high selects shift and opens every clock gate. ``test_mode`` high
makes each reset synchronizer follow its reset pin, so the resets are direct
in test. Both must be low in function. In shift the chip drives all three clock
pins from one scan clock of 100 MHz, and a load of the longest chain takes
13.01 us. Twelve instances give 192 chains, which the chip's test controller
can concatenate or compress.

The block was timed in shift with the scan clock at the three clock pins at one
instant. Skew that the chip adds between ``core_clk``, ``pkt_clk`` and
``reg_clk`` in shift comes off the hold slack of the paths between domains,
which is at least the block's worst hold slack in shift at FF, 8.7 ps in the
hold report and 8.4 ps in sign-off's timing (S31), beyond the 8 ps of hold
uncertainty. The chip must keep that skew under 8 ps, or time the paths between
domains flat.

Hand-off views
==============

``make views`` writes every view into ``build/flow/views`` from the final
database, and lists each with its size and the script that made it in
``jurmala_shp_views.rpt``.

.. table:: Views

   ============================= =========================================================
   View                          Contents and limits
   ============================= =========================================================
   GDS                           the merged layout. The four SRAM masters are kept as
                                 their LEF abstracts, because the kit has no layout for
                                 them.
   LEF abstract                  outline, signal and supply pins, and blockages as in the
                                 table above. It carries no antenna figures.
   Liberty, SS, TT and FF        one cell, mode ``func`` only, each written at one corner
                                 in a session of its own, from the block's constraints
                                 with their OCV derates (early arcs in the groups with an
                                 ``sdf_cond``), so a chip that derates the block's arcs
                                 again counts the variation twice. Written without input
                                 drivers, which the chip's own cells supply.
                                 Path exceptions given with ``-to`` or ``-through`` are
                                 left out, so the view can be tighter than the SDC. Each
                                 rests on the typical-only SRAM views and is an estimate.
   netlist                       flat Verilog of every cell, fill, taps and decaps
                                 included, without supply connections
   SPEF                          the final extraction. The kit has one set of extraction
                                 rules, so it serves every corner.
   SDC, ``func`` and ``shift``   the block's constraints with clocks propagated, flattened
                                 so that each reads on its own. The reference pins of the
                                 port budgets are resolved for this layout, and ``func``
                                 holds ``test_mode`` and ``scan_en`` at 0.
   scan chain table              every scan flop with its chain, position, domain and
                                 polarity
   hold report                   per mode and corner hold slack, and hold-buffer area by
                                 cause
   ============================= =========================================================

Both SDC files were read back on the handed-off netlist and SPEF without a
constraint that matches nothing, and at TT they give the same worst hold slack
as the flow for ``core_clk`` and the scan clock (15.20 ps, which the flow reports
as 15.2 ps).

Hold report
-----------

The hold report times each corner in a session of its own with both modes. In
shift at FF its worst end is the output ``csr_rdata[10]``, timed against the
output delay of 0 of that mode. Sign-off's own timing of the same layout in
S31, on its own extraction, reads 8.9 ps at FF in func and 8.4 ps in
shift, where the hold report gives 10.6 ps and 8.7 ps.

.. table:: Hold, one corner a session

   ======= ====== ============== ====================== =========================
   Mode    Corner Worst (ps)     Ends below 0           Worst at SRAM pins (ps)
   ======= ====== ============== ====================== =========================
   func    SS     26.0           0                      78.6 (estimate)
   func    TT     15.2           0                      35.8 (estimate)
   func    FF     10.6           0                      11.5 (estimate)
   shift   SS     26.0           0                      78.6 (estimate)
   shift   TT     15.2           0                      35.8 (estimate)
   shift   FF     8.7            0                      11.5 (estimate)
   ======= ====== ============== ====================== =========================

.. table:: Hold buffers by cause

   ===================== ====== ========== ==========================
   Cause                 Cells  Area (um2) Share of cell area
   ===================== ====== ========== ==========================
   cross-domain paths    118    10.88      0.07%
   SRAM pins             942    55.07      0.35% (estimate)
   scan chains           2,233  132.24     0.84%
   other paths           294    20.06      0.13%
   all                   3,587  218.25     1.39%, against the 9% limit
   ===================== ====== ========== ==========================

The flow's hold passes name their buffers ``hold_CAUSE_STAGE_N``, which gives
the cause of 3,530 of them, and tracing what each chain drives agrees for 3,513.
The other 57 were inserted by setup repair and are classed by tracing. Delay
cells that serve as plain buffers are not counted as hold buffers. Setup repair
used 1,058 of them (0.39% of cell area), and 209 more sit at ports and on slow
nets (0.08%).

Changes from release 1.0
========================

Release 1.1 changes the round-robin scheduler (the turn end of design review
DR-32 and the boundary of DR-33) and is built as a functional ECO on release
1.0's routed layout (ECO 4, runs/eco02.rst). The outline, the pins and their
order, the power grid and the abstract are those of release 1.0, and sign-off's
frozen and rebuilt checks compared them. The figures below come from the
Liberty views of ECO 4 and of the release build of commit 53b587b, read by
``flow/views_check.py`` (insertion and clock-to-output) and
``flow/liberty_compare.py`` (setup and hold of the inputs).

.. table:: Clock insertion of the Liberty views, release 1.0 and 1.1 (ps)

   ========== ================= ================= =================
   Clock      SS                TT                FF
   ========== ================= ================= =================
   core_clk   200.9 to 259.1    151.8 to 197.5    123.7 to 165.1
   (1.1)      201.8 to 261.0    152.5 to 199.4    124.8 to 166.7
   pkt_clk    81.2 to 95.0      61.4 to 71.9      50.4 to 59.4
   (1.1)      unchanged         unchanged         unchanged
   reg_clk    54.5 to 63.3      43.0 to 49.1      36.2 to 41.5
   (1.1)      unchanged         unchanged         unchanged
   ========== ================= ================= =================

.. table:: Latest clock-to-output of the Liberty views, release 1.0 and 1.1 (ps)

   ================= ============== ============== ==============
   Port              SS             TT             FF
   ================= ============== ============== ==============
   ``egr_data``      545.8, 552.7   380.4, 385.6   290.8, 295.1
   ``egr_valid``     408.3, 411.7   289.0, 291.3   222.9, 224.7
   ``egr_sop``       411.0, 414.4   291.1, 293.5   224.6, 226.4
   ``scan_out``      617.2, 619.2   437.3, 438.8   338.0, 339.1
   ================= ============== ============== ==============

The other egress outputs leave 3.2 to 3.4 ps later at SS, and the packet,
credit and register outputs are unchanged to 0.1 ps.

.. table:: Largest input requirements that changed, release 1.0 and 1.1 (ps)

   ====================== ======== ============== ============== ==============
   Port                   Check    SS             TT             FF
   ====================== ======== ============== ============== ==============
   ``map_req_container``  hold     170.2, 173.9   133.3, 135.9   111.0, 113.0
   ``map_req_valid``      hold     167.7, 171.1   129.3, 131.6   107.1, 109.0
   ``map_cnt_words``      hold     159.0, 162.4   126.6, 129.0   106.8, 108.7
   ``csr_wdata``          setup    123.5, 135.9   78.7, 86.2     50.1, 55.5
   ====================== ======== ============== ============== ==============

The other mapper inputs need up to 3.4 ps more hold at SS, and their setup
requirements fell by up to 3.3 ps. The packet inputs, the resets and the scan
inputs moved by less than 1 ps. The chip keeps its floorplan, pins and routing,
and must time the top again with the new Liberty views and netlist: the egress
outputs leave up to 6.9 ps later at SS, the mapper inputs need up to 3.7 ps more
hold, and ``csr_wdata`` needs 12.5 ps more setup against a 5 ns reg_clk period.
The hand-off SDC of each mode names a register of this layout near the mean
core_clk arrival as the reference pin of the mapper and egress budgets, and that
register changed, so the chip takes the new SDC files with the netlist.

Changes from release 1.1
========================

Release 1.2 fixes the link write buffer overflow of design review DR-34 and is
built as a functional ECO on release 1.1's routed layout (ECO 5d,
runs/eco05.rst). ECO 5d adds 2,111 cells, removes 176 gates that the patch left
driving nothing, and keeps every other cell of release 1.1 in its place, with
the outline, the pins and their order, the power grid, the clock tree, the scan
chains and the abstract (sign-off's frozen and rebuilt checks). The figures
below compare the Liberty views of ECO 5d (the build that S18 judged, whose
final DEF equals that of S19, the sign-off of release 1.2 on commit 2f07e44)
with those of the release build of commit b93ea17, as ``flow/views_check.py`` (insertion and clock-to-output) and
``flow/liberty_compare.py`` (setup and hold of the inputs) print them.

.. table:: Clock insertion of the Liberty views, release 1.1 and 1.2 (ps)

   ========== ================= ================= =================
   Clock      SS                TT                FF
   ========== ================= ================= =================
   core_clk   201.8 to 261.0    152.5 to 199.4    124.8 to 166.7
   (1.2)      202.1 to 261.1    152.7 to 199.4    124.9 to 166.7
   pkt_clk    81.2 to 95.0      61.4 to 71.9      50.4 to 59.4
   (1.2)      unchanged         unchanged         unchanged
   reg_clk    54.5 to 63.3      43.0 to 49.1      36.2 to 41.5
   (1.2)      54.7 to 63.4      43.0 to 49.2      36.3 to 41.5
   ========== ================= ================= =================

The latest clock-to-output of the core_clk and pkt_clk ports is within 0.5 ps of
release 1.1's (``egr_data`` leaves 0.5 ps earlier at SS). The reg_clk outputs
leave later: ``csr_ack`` by up to 2.9 ps at its earliest and 2.3 ps at its
latest at SS (1.5 ps at TT, 1.1 ps at FF), ``csr_rdata`` by up to 2.2 ps at
its latest at SS. Of the input requirements, at SS ``ing_data`` needs 2.1 ps
more setup, ``core_rst_n`` 1.3 ps more into pkt_clk, ``csr_addr`` 0.8 ps more,
and ``scan_in`` 2.0 ps less; at FF ``csr_write`` needs 2.2 ps more setup and
``map_req_container`` 1.4 ps less hold; at TT ``map_cnt_words`` needs 0.8 ps
less hold. Every other requirement moved by less than 0.5 ps. The patch lies in
the queue manager; these changes come from the repair of its paths, which
resized cells and added buffers beside them, and from the rerouted nets.

The chip keeps its floorplan, pins and routing over the block, and must take
the new netlist, parasitics, Liberty views and SDC files and retime its paths
into and out of the block, the reg_clk outputs first. The hand-off SDC of each
mode names a register near the mean arrival of each clock as the reference pin
of the port budgets, and in release 1.2 three of them are other registers of
the same trees: ``u_egress.side[1][2]`` in place of ``u_prefetch.answer_eop``
(core_clk, func), ``u_csr_port.u_acknowledge_sync.meta_stage`` in place of
``u_csr_port.csr_rdata[3]`` (reg_clk, func), and
``u_link_store.g_macro[0].entry_word[3][3]`` in place of
``u_free_map.g_pair[1].map[122]`` (shift). The budgets themselves are
unchanged.

Changes from release 1.2
========================

Release 1.3 fixes design review findings DR-35 to DR-38 and DR-45 to DR-49 and is
laid out by the whole flow from synthesis on release 1.0's floorplan (runs 28 to
32). The outline, the 452 pins with their shapes and order, and the power grid are
those of every earlier release. Placement, clock tree and routing are new, so the
chip takes the new netlist, parasitics, Liberty views, SDC files, abstract and scan
chain table. The abstract differs from release 1.2's only inside its 2 um edge
band, where the wires and cells next to the pins lie. Every flop is on a scan
chain. The chains keep their domains and balance, but the packet domain's chain now
runs from ``scan_in[0]`` to ``scan_out[0]``, where it used chain 10, and the
core_clk chains hold 1,292 or 1,293 flops.

The figures below compare the Liberty views of release 1.3 (run 32) with those of
release 1.2 rebuilt from commit 2f07e44, as ``flow/views_check.py`` (insertion and
clock-to-output) and ``flow/liberty_compare.py`` (setup and hold of the inputs)
print them.

.. table:: Clock insertion of the Liberty views, release 1.2 and 1.3 (ps)

   ========== ================= ================= =================
   Clock      SS                TT                FF
   ========== ================= ================= =================
   core_clk   202.1 to 261.1    152.7 to 199.4    124.9 to 166.7
   (1.3)      210.3 to 259.3    158.6 to 199.8    128.6 to 167.4
   pkt_clk    81.2 to 95.0      61.4 to 71.9      50.4 to 59.4
   (1.3)      79.6 to 93.5      60.1 to 70.2      48.9 to 57.6
   reg_clk    54.7 to 63.4      43.0 to 49.2      36.3 to 41.5
   (1.3)      54.9 to 64.2      42.1 to 47.5      34.8 to 38.6
   ========== ================= ================= =================

.. table:: Latest clock-to-output at SS that moved by more than 10 ps (ps)

   ============== =========== ===========
   Port           Release 1.2 Release 1.3
   ============== =========== ===========
   ``ing_ready``  386.7       488.7
   ``csr_ack``    416.1       509.8
   ``csr_rdata``  466.9       504.4
   ``cred_init``  413.9       464.5
   ``cred_valid`` 404.4       437.7
   ``cred_cells`` 437.1       454.4
   ``cred_queue`` 431.6       450.8
   ``egr_data``   552.2       544.7
   ============== =========== ===========

The outputs of the packet and register domains leave later because their
placement is new. The egress port moved by less than 8 ps. The input
requirements move most on the mapper's request port, where the look-ahead
deferral reads the next request: ``map_req_valid`` needs 147.7 ps more setup at SS
(383.6 ps at most), 115.5 ps more at TT and 99.3 ps more at FF, and
``map_req_container`` 68.7, 57.0 and 62.2 ps more (357.4 ps at most at SS).
``core_rst_n`` needs 98.0 ps less setup into core_clk and 41.9 ps less into
pkt_clk at SS, and ``pkt_rst_n`` 37.0 ps more into core_clk, since the core now
samples it. Every other requirement moved by 31 ps or less.

The ports behave as specified in the interface specification, with these
differences from release 1.2:

* Credit returns leave in the order in which their packets left, also inside a
  resync window (DR-36). A return behind a return command is sent one core_clk
  cycle later than before.
* The credit port sends at most one message per core_clk cycle on average. During
  a resync or the payoff of a lowered allowance, a message can reach the port up
  to 13 core_clk cycles later than in release 1.2 (DR-37). Returns outside those
  windows are not delayed.
* ``pkt_rst_n`` must be low for at least eight core_clk cycles, which the 40 ns of
  every reset cover, and the core takes it at the third or fourth core_clk edge
  after it falls. A packet reset under traffic no longer loses cells (DR-47).
* A turn of the deficit round robin starts from at most twice the quantum, so no
  class is passed over for a wrapped deficit (DR-48), and a QUANTUM write that
  finds the deficit spent lets the class start at its next visit (DR-45).
* Idle words: a container no longer gives the idle word of DR-35 when other
  containers start packets in turn with one pair of the cell buffer full, nor
  those of DR-49 after another command's queue-state write, and a burst of two
  starts on other containers gives none. The interface specification lists the
  cases in which the class 0 rule is still not kept (design review DR-39, DR-40
  and the rule 1 sequences of DR-35).


Changes from release 1.3
========================

Release 1.4 adds a second promotion register to the refill unit (design review
DR-49) and is laid out by the whole flow from synthesis on release 1.0's
floorplan (run 34). The outline, the 452 pins with their shapes and order, and
the power grid are those of every earlier release. Placement, clock tree and
routing are new, so the chip takes the new netlist, parasitics, Liberty views,
SDC files, abstract and scan chain table. The abstract differs from release
1.3's only inside its 2 um edge band. The scan chains keep their balance, but
the register domain's chain now runs from ``scan_in[1]`` to ``scan_out[1]``,
where it used chain 15, and the core_clk chains hold 1,294 or 1,295 flops.

The figures below compare the Liberty views of release 1.4 (run 34) with those of
release 1.3 rebuilt from commit faf8abc, as ``flow/views_check.py`` and
``flow/liberty_compare.py`` print them.

.. table:: Clock insertion of the Liberty views, release 1.3 and 1.4 (ps)

   ========== ================= ================= =================
   Clock      SS                TT                FF
   ========== ================= ================= =================
   core_clk   210.3 to 259.3    158.6 to 199.8    128.6 to 167.4
   (1.4)      214.8 to 269.8    163.2 to 206.2    133.2 to 175.1
   pkt_clk    79.6 to 93.5      60.1 to 70.2      48.9 to 57.6
   (1.4)      85.8 to 98.9      65.6 to 75.7      54.5 to 63.5
   reg_clk    54.9 to 64.2      42.1 to 47.5      34.8 to 38.6
   (1.4)      58.2 to 66.8      45.6 to 52.2      38.5 to 44.1
   ========== ================= ================= =================

.. table:: Latest clock-to-output at SS that moved by more than 10 ps (ps)

   =================== =========== ===========
   Port                Release 1.3 Release 1.4
   =================== =========== ===========
   ``egr_data``        544.7       592.7
   ``egr_bytes``       407.2       429.2
   ``egr_sop``         407.0       426.9
   ``egr_idle``        405.3       421.4
   ``egr_valid``       406.2       419.5
   ``egr_container``   411.1       422.7
   ``cred_init``       464.5       405.0
   ``cred_cells``      454.4       417.6
   ``cred_queue``      450.8       414.2
   ``cred_valid``      437.7       403.8
   ``ing_ready``       488.7       416.2
   ``csr_ack``         509.8       412.3
   ``csr_rdata``       504.4       455.9
   =================== =========== ===========

The egress port leaves later and the packet and register ports earlier, because
their placement is new. Sign-off's worst output setup slack at SS over every
output is 296.4 ps (S25). The input requirements move most on the resets and the mapper's ports:
``reg_rst_n`` needs 87.7 ps more setup into reg_clk at SS (86.6 ps at most), 60.8
ps more at TT and 44.8 ps more at FF, ``map_frame`` 35.1 ps more hold at SS (171.6
ps at most) and ``map_cnt_valid`` 23.3 ps more (181.1 ps at most). ``map_req_valid``
needs 75.3 ps less setup at SS and ``map_req_container`` 51.4 ps less,
``pkt_rst_n`` 60.6 ps less into core_clk, ``scan_in`` 48 to 51 ps less, and
``ing_sop`` 29.3 ps less setup and 22.9 ps more hold. Every other requirement
moved by 23 ps or less.

The ports behave as in release 1.3, with one difference. A container whose slot
is refilled after a start or a late choice while the promotion register holds
another container's take no longer gives idle words at its next boundary while
a packet is stored (DR-49), and bursts of starts on other containers give the
counts of the interface specification's new burst table, all within its limit.

Changes from release 1.4
========================

Release 1.5 adds the request take to the refill unit (design review DR-49, its
last part) and is laid out by the whole flow from synthesis on release 1.0's
floorplan (run 35). When every take register holds takes of containers that are
not requested, a slot refilled after a start or a late choice is left EMPTY.
The container's next request then takes that slot in its own update and offers
the take to the queue manager in the same cycle, and a take that is not
admitted waits in a new express register. The outline, the 452 pins with their
shapes and order, and the power grid are those of every earlier release.
Placement, clock tree and routing are new, so the chip takes the new netlist,
parasitics, Liberty views, SDC files, abstract and scan chain table. The
abstract differs from release 1.4's only inside its 2 um edge band, and its
pins are equal to release 1.4's pin by pin. The scan chains keep their balance,
but the register domain's chain runs from ``scan_in[15]`` to ``scan_out[15]``
again, where release 1.4 used chain 1, and the core_clk chains hold 1,295 or
1,296 flops.

The figures below compare the Liberty views of release 1.5 (run 35) with those of
release 1.4 rebuilt from commit 97efae1, as ``flow/views_check.py`` and
``flow/liberty_compare.py`` print them.

.. table:: Clock insertion of the Liberty views, release 1.4 and 1.5 (ps)

   ========== ================= ================= =================
   Clock      SS                TT                FF
   ========== ================= ================= =================
   core_clk   214.8 to 269.8    163.2 to 206.2    133.2 to 175.1
   (1.5)      215.4 to 273.1    162.5 to 204.7    130.7 to 170.1
   pkt_clk    85.8 to 98.9      65.6 to 75.7      54.5 to 63.5
   (1.5)      80.2 to 94.3      61.3 to 71.6      50.2 to 59.1
   reg_clk    58.2 to 66.8      45.6 to 52.2      38.5 to 44.1
   (1.5)      54.0 to 62.5      42.3 to 48.4      35.6 to 40.8
   ========== ================= ================= =================

.. table:: Latest clock-to-output at SS that moved by more than 10 ps (ps)

   ========================== =========== ===========
   Port                       Release 1.4 Release 1.5
   ========================== =========== ===========
   ``cred_init``              405.0       503.5
   ``cred_queue``             414.2       500.8
   ``cred_cells``             417.6       495.9
   ``cred_valid``             403.8       484.2
   ``ing_ready``              416.2       495.6
   ``csr_ack``                412.3       508.6
   ``csr_rdata``              455.9       544.4
   ``egr_data``               592.7       558.8
   ``egr_bytes``              429.2       414.4
   ``egr_eop``                418.9       408.6
   ``scan_out`` (core_clk)    600.2       677.6
   ``scan_out`` (reg_clk)     421.2       481.6
   ``scan_out`` (pkt_clk)     420.9       410.0
   ========================== =========== ===========

The credit, ``ing_ready`` and register outputs leave 78.3 to 98.5 ps later at
SS, and ``egr_data`` leaves 33.9 ps earlier. Sign-off's worst output setup
slack at SS over every output is 201.5 ps (S27). The input requirements move
most on the resets, the scan inputs and ``ing_sop``. ``reg_rst_n`` needs 49.3 ps less setup
into reg_clk at SS (37.3 ps at most), 34.6 ps less at TT and 26.3 ps less at FF,
and ``core_rst_n`` 42.0 ps less into pkt_clk and 22.8 ps less into core_clk at
SS. ``scan_in`` needs 35 to 48 ps more setup at SS (231.6 ps at most, into
pkt_clk), ``ing_sop`` 29.5 ps more setup and 26.8 ps less hold, and
``pkt_rst_n`` 26.1 ps more into pkt_clk and 26.6 ps more into core_clk. On the
mapper's ports ``map_req_container`` needs 15.2 ps more setup at SS (321.3 ps at
most) and 18.5 ps more at FF, and 12.2 ps more hold at SS (209.0 ps at most).
Every other requirement moved by 18 ps or less.

The ports behave as in release 1.4, except that a container whose slot is left
EMPTY because every take register holds takes of other containers now gets the
take at its next request and gives no idle words at its next boundary (DR-49).
The bursts of starts in the testbench gave no idle words, so the burst table of
the interface specification, section Word selection, is now all zeros. Its
limit for bursts of starts is unchanged.

Changes from release 1.5
========================

Release 1.6 changes the testbench only: ``+test=resync`` now also sends
allowances of 511 to 1,023 cells and checks every queue's absolute message. The
RTL, the constraints and the flow are those of release 1.5, and the whole flow
run of S29 from synthesis gave the same layout. Its final DEF, netlist,
parasitics, abstract, Liberty views, SDC files, scan chain table and hold report
equal byte for byte those of a work-tree build of the same RTL, which equalled
release 1.5 rebuilt from commit 39fe8b1 in the same way. In both comparisons the
GDS files are equal to KLayout's ``strmcmp``, though not byte for byte. The chip
needs no new view, and the ports behave as in release 1.5.

Changes from release 1.6
========================

Release 1.7 changes the queue manager (the part of design review DR-49 found on
release 1.6) and is laid out by the whole flow from synthesis on release 1.0's
floorplan (run 36). The posted-write registers now hold two ``u_qhead`` words,
where release 1.6 held one, and in a cycle without a Q2 write an urgent take is
admitted ahead of a held posted word, which then waits for the next such cycle
(Jurmala-shp specification, sections Admission and forwarding and Take timing
and the class 0 boundary). The outline, the 452 pins with their shapes and
order, and the power grid are those of every earlier release. Placement, clock
tree and routing are new, so the chip takes the new netlist, parasitics, Liberty
views, SDC files, abstract and scan chain table. The abstract's pins and size
are equal to release 1.6's, pin by pin and in order, and only the obstructions
of its 2 um edge band differ. The SDC files name registers of the new clock
trees as the reference pins of the port budgets, and the budgets are unchanged.
The scan chains keep their balance, but the packet domain's chain now runs from
``scan_in[10]`` to ``scan_out[10]``, where release 1.6 used chain 0, and the
core_clk chains hold 1,300 or 1,301 flops. Twelve core_clk chains now give their
data inverted at ``scan_out``, where release 1.6 had six.

The figures below compare the Liberty views of release 1.7 (run 36) with those of
release 1.6 rebuilt from commit 4970cf3, as ``flow/views_check.py`` and
``flow/liberty_compare.py`` print them.

.. table:: Clock insertion of the Liberty views, release 1.6 and 1.7 (ps)

   ========== ================= ================= =================
   Clock      SS                TT                FF
   ========== ================= ================= =================
   core_clk   215.4 to 273.1    162.5 to 204.7    130.7 to 170.1
   (1.7)      207.4 to 273.0    157.9 to 218.5    129.4 to 188.4
   pkt_clk    80.2 to 94.3      61.3 to 71.6      50.2 to 59.1
   (1.7)      82.4 to 95.4      62.4 to 72.1      51.2 to 59.5
   reg_clk    54.0 to 62.5      42.3 to 48.4      35.6 to 40.8
   (1.7)      55.0 to 63.9      42.7 to 49.5      35.8 to 41.9
   ========== ================= ================= =================

.. table:: Latest clock-to-output at SS that moved by more than 10 ps (ps)

   ========================== =========== ===========
   Port                       Release 1.6 Release 1.7
   ========================== =========== ===========
   ``cred_init``              503.5       420.7
   ``cred_queue``             500.8       427.6
   ``cred_cells``             495.9       433.9
   ``cred_valid``             484.2       418.7
   ``ing_ready``              495.6       392.7
   ``csr_ack``                508.6       410.9
   ``csr_rdata``              544.4       424.8
   ``egr_data``               558.8       525.5
   ``egr_idle``               431.2       416.9
   ``scan_out`` (core_clk)    677.6       703.3
   ``scan_out`` (reg_clk)     481.6       419.4
   ``scan_out`` (pkt_clk)     410.0       390.1
   ========================== =========== ===========

The credit, ``ing_ready`` and register outputs leave 62.0 to 119.6 ps earlier at
SS, ``egr_data`` leaves 33.3 ps earlier, and the core_clk scan outputs leave 25.7
ps later. Sign-off's worst output setup slack at SS over every output is 278.2
ps in S31. The input requirements move most on ``map_req_valid``, which
needs 107.5 ps more setup at SS (409.3 ps at most), 70.6 ps more at TT and 45.8
ps more at FF, and 36.3 ps less hold at SS (153.0 ps at most). ``pkt_rst_n``
needs 62.7 ps less setup into pkt_clk at SS, 43.4 ps less at TT and 28.7 ps less
at FF, and ``reg_rst_n`` 36.9 ps less into reg_clk at SS, 25.9 ps less at TT and
20.0 ps less at FF. ``scan_in`` needs 28.7 to 35.1 ps less setup at SS, and
``ing_valid`` 25.1 ps less setup and 30.0 ps more hold (52.0 ps at most). Every
other requirement moved by less than 20 ps at every corner.

The ports behave as in release 1.6, with one difference. A posted write held
back by two later queue-state writes no longer takes the cycle in which a
promotion's take is due, so a container requested in every cycle no longer
gives the idle word at a binding boundary that the step ``posted_refill`` of
``+test=take_wait`` showed on release 1.6 (DR-49). Design review DR-50 stays
open. Urgent takes of other containers admitted past Q2 writes in the cycles
just before a start can hold both posted-write registers while Q2 writes in the
cycle of the promotion's take, and a container requested in every cycle with
64-byte packets can then give one or two idle words at a binding boundary
(Jurmala-shp specification, section Open points).
