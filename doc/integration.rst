=======================
Jurmala-shp integration
=======================

``jurmala_shp`` is the egress shaper between the packet engine and one ODU4
line-side mapper. The chip places twelve instances, one behind each mapper, as
hard blocks from the layout and the hand-off views described below. The ports
and registers are specified in the Jurmala-shp interface specification and the
internal design in the Jurmala-shp specification.

Every figure in this document comes from run 19, the clean build of commit
0afaf2f, from the views and reports that ``make views`` made from it, and from
sign-off's run S8 on that layout where sign-off is named. Run 23 of the current
RTL keeps the same outline, pins, grid and views, and its figures are in the
run records. The block is not yet signed off, and its open items are those of
the sign-off pending list. Figures that rest on the typical-only
SRAM views are marked as estimates.

Outline and placement
=====================

.. table:: Outline

   ===================== ==================================================
   Item                  Value
   ===================== ==================================================
   die                   250.56 um (east-west) by 179.28 um
   core                  246.24 um by 174.96 um, 2.16 um inside the die
   standard cells        14,738 um2, 97,865 cells
   SRAM macros           ten, 8,193 um2, inside the block only
   core utilization      53.7%
   ===================== ==================================================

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
   west   M4    ``ing_data``            128   66.3 to 107.2
                ``ing_ready``           1     115.9
                ``pkt_rst_n``           1     117.0
                ``ing_valid``           1     117.1
                ``ing_sop``             1     125.7
                ``pkt_clk``             1     127.8
                ``cred_cells``          10    131.9 to 133.8
                ``cred_queue``          8     132.0 to 133.4
                ``ing_bytes``           4     133.3 to 146.6
                ``cred_init``           1     133.6
                ``ing_queue``           8     134.2 to 147.3
                ``cred_valid``          1     139.9
                ``ing_eop``             1     143.5
   east   M4    ``egr_data``            128   8.4 to 92.0
                ``egr_bytes``           4     74.4 to 74.7
                ``egr_eop``             1     75.0
                ``egr_sop``             1     78.2
                ``core_clk``            1     90.3
                ``map_req_container``   6     93.5 to 94.4
                ``map_cnt_container``   6     97.4 to 107.6
                ``egr_idle``            1     102.9
                ``egr_container``       6     103.3 to 104.4
                ``egr_valid``           1     103.5
                ``map_cnt_words``       10    107.7 to 108.7
                ``map_req_valid``       1     108.4
                ``map_cnt_valid``       1     109.0
                ``map_frame``           1     109.6
                ``core_rst_n``          1     117.5
   north  M5    ``csr_wdata``           32    2.0 to 108.0
                ``csr_rdata``           32    76.8 to 112.2
                ``reg_rst_n``           1     79.9
                ``reg_clk``             1     100.3
                ``csr_req``             1     101.4
                ``csr_addr``            12    102.1 to 108.1
                ``csr_write``           1     102.6
                ``csr_ack``             1     102.9
   south  M5    ``test_mode``           1     133.1
                ``scan_out``            16    133.2 to 134.6
                ``scan_en``             1     200.4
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
the registers that sign-off measured, and the range of the clock tree check.
Sign-off and the check drive each clock pin with the port driver of the
block's constraints (BUFx4), and the check takes late arrivals and includes the
SRAM clock pins.

.. table:: Insertion delay (ps)

   ============ ====== =============== ================ ========================
   Clock        Corner Liberty view    Sign-off, mean   Clock tree check
   ============ ====== =============== ================ ========================
   ``core_clk`` SS     191.5 to 240.3  245.0            251.2 to 283.9
   ``core_clk`` TT     145.1 to 184.3  179.0            181.9 to 208.5
   ``core_clk`` FF     118.6 to 153.2  143.3            143.7 to 167.9
   ``pkt_clk``  SS     81.6 to 94.5    109.8            117.6 to 120.8
   ``pkt_clk``  TT     62.5 to 71.8    80.0             85.0 to 88.1
   ``pkt_clk``  FF     51.8 to 59.8    64.4             67.7 to 70.9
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
   ``egr_*`` but data      354.6 to 391.3          197.8 to 212.5
   ``egr_data``            394.0 to 515.3          224.1 to 285.4
   ``cred_*``              340.7 to 402.8          173.9 to 195.9
   ``ing_ready``           366.6 to 401.8          185.7 to 197.7
   ``csr_ack``             363.9 to 398.1          195.4 to 205.8
   ``csr_rdata``           316.9 to 595.7          171.5 to 305.9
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

Sign-off's static check, at SS with ideal supplies on the twelve straps of each
rail, gives a drop inside the block of 2.37% on ``VDD`` and 1.83% on ``VSS``
(an estimate, since the SRAM power rests only on their views and the stated
figures of the requirement). The block's share of the static budget is the
whole 2.5% of its requirement, counted from its own straps, of which it uses
2.37%. The drop of the chip grid up to the straps adds to it, so the chip must
keep its own part of the budget apart and hold its grid's drop at the straps
within that part. If the chip held both levels to 2.5% together, its grid would
have 0.13% (0.8 mV) left at ``VDD``.

.. table:: Power on the sustained workload of the testbench, SS (estimate)

   ============================= ==========
   Part                          mW
   ============================= ==========
   clock tree                    3.4
   flops                         7.4
   combinational cells           3.2
   SRAM macros                   42.4
   total                         56.3
   ============================= ==========

The figures are those of sign-off's power check on this layout. The activity
comes from the testbench's sustained workload run without cell delays, so
glitch power is left out, and the SRAM power rests only on their views and the
stated figures.

Resets
======

Each reset is active low, asserted asynchronously and released through a
synchronizer of its own domain. Each must be held low for at least 40 ns, with
all three clocks running. The resets may be asserted and released in any order
and at any time, alone or together.

.. table:: A reset of one domain alone, at the ports

   ============== ===================================================================
   Reset          Effect at the ports
   ============== ===================================================================
   ``core_rst_n`` ``egr_*`` all 0 and map inputs ignored. ``ing_ready`` and
                  ``cred_valid`` fall within four ``pkt_clk`` cycles, and
                  ``ing_ready`` stays low until software has run a resync. A
                  register request is held and acknowledged after the 256-cycle
                  initialization. Every packet in the block is lost without credit.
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
                           512-cell buffer.
   ``QUANTUM``             bytes, 14 bits, reset 1024. The range is that of the
                           interface specification, section Register map. Keep it at
                           or above half the longest packet of its queue, and write
                           it only while the queue is empty, because otherwise a
                           boundary can give idle words while packets of classes 1
                           to 3 are stored (Jurmala-shp specification, section Open
                           points).
   ``QUEUE_SELECT``        0 to 255 (container in bits 7 to 2, class in bits 1 to 0)
   ``COMMAND`` bit 0       1 starts a resync, which ends within 4,096 ``core_clk``
                           cycles. A command during a resync starts one more after
                           it, and further commands are merged.
   ``map_cnt_words``       0 to 956. A larger count is taken as 956 and counted in
                           ``COUNT_OVERRUNS``.
   containers              0 to 47 are served in this layout (``CONTAINERS`` is 48).
                           A request or count for 48 to 63 is a protocol error.
   ======================= ========================================================

Scan
====

All flops but the first stages of the synchronizers and the reset
synchronizers are on sixteen chains, each inside one clock domain and stitched
by placement. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Every
scan flop feeds the next from its inverting output, so a chain of odd length
gives its data inverted at ``scan_out``. The chain table of the hand-off lists
every flop with its position and polarity.

.. table:: Scan chains

   ============= ============ ======= ====================
   Chains        Domain       Flops   At ``scan_out``
   ============= ============ ======= ====================
   0             ``pkt_clk``  1,097   inverted
   1 to 9        ``core_clk`` 1,283   inverted
   10 to 14      ``core_clk`` 1,284   as shifted in
   15            ``reg_clk``  91      inverted
   ============= ============ ======= ====================

``scan_en`` high selects shift and opens every clock gate. ``test_mode`` high
makes each reset synchronizer follow its reset pin, so the resets are direct
in test. Both must be low in function. In shift the chip drives all three clock
pins from one scan clock of 100 MHz, and a load of the longest chain takes
12.8 us. Twelve instances give 192 chains, which the chip's test controller
can concatenate or compress.

The block was timed in shift with the scan clock at the three clock pins at one
instant. Skew that the chip adds between ``core_clk``, ``pkt_clk`` and
``reg_clk`` in shift comes off the hold slack of the paths between domains,
which is at least the block's worst hold slack in shift at FF, 5.4 ps in the
hold report and 4.2 ps in sign-off's timing, beyond the 8 ps of hold
uncertainty. The chip must keep that skew under 4 ps, or time the paths between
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
as the flow (9.6 ps for ``core_clk`` in both modes).

Hold report
-----------

The hold report times each corner in a session of its own with both modes.
Sign-off's own timing of the same layout, on its own extraction, reads about
1 ps less at FF (4.5 ps in ``func`` and 4.2 ps in ``shift``).

.. table:: Hold, one corner a session

   ======= ====== ============== ====================== =========================
   Mode    Corner Worst (ps)     Ends below 0           Worst at SRAM pins (ps)
   ======= ====== ============== ====================== =========================
   func    SS     10.6           0                      76.6 (estimate)
   func    TT     9.6            0                      36.1 (estimate)
   func    FF     5.4            0                      13.3 (estimate)
   shift   SS     10.6           0                      76.6 (estimate)
   shift   TT     9.6            0                      36.1 (estimate)
   shift   FF     5.4            0                      13.3 (estimate)
   ======= ====== ============== ====================== =========================

.. table:: Hold buffers by cause

   ===================== ====== ========== ==========================
   Cause                 Cells  Area (um2) Share of cell area
   ===================== ====== ========== ==========================
   cross-domain paths    90     7.73       0.05%
   SRAM pins             1,116  66.11      0.45% (estimate)
   scan chains           1,035  60.90      0.41%
   other paths           239    16.56      0.11%
   all                   2,480  151.30     1.03%, against the 9% limit
   ===================== ====== ========== ==========================

The flow's hold passes name their buffers ``hold_CAUSE_STAGE_N``, which gives
the cause of 2,403 of them, and tracing what each chain drives agrees for 2,391.
The other 77 were inserted by setup repair and are classed by tracing. Delay
cells that setup repair used as plain buffers (1,425 cells, 0.56% of cell
area) are not counted as hold buffers.
