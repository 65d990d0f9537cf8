=======================
Jurmala-shp integration
=======================

``jurmala_shp`` is the egress shaper between the packet engine and one ODU4
line-side mapper. The chip places twelve instances, one behind each mapper, as
hard blocks from the layout and the hand-off views described below. The ports
and registers are specified in the Jurmala-shp interface specification and the
internal design in the Jurmala-shp specification.

The figures in this document come from run 25, the layout of RTL commit 75597e7
with the floorplan of commit bb06525, which is the layout to be released. They
are those of its flow reports, of the views that ``make views`` made from it,
of the project's own checks on it, and, where sign-off is named, of sign-off's
two runs on that layout (slack and electrical in one, size, placement, routing,
power and slack in the other). Static IR drop, DRC and LVS have not been run on
run 25 yet, so the IR figures below come from run 23 (sign-off S9 and S10)
until the release run measures them. The block is not yet signed off, and its
open items are those of the sign-off pending list. Figures that rest on the
typical-only SRAM views are marked as estimates.

Outline and placement
=====================

.. table:: Outline

   ===================== ==================================================
   Item                  Value
   ===================== ==================================================
   die                   250.56 um (east-west) by 179.28 um
   core                  246.24 um by 174.96 um, 2.16 um inside the die
   standard cells        15,239.6 um2, 102,804 cells
   SRAM macros           ten, 8,193 um2, inside the block only
   core utilization      54.8%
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
   west   M4    ``ing_data``            128   65.2 to 106.8
                ``pkt_rst_n``           1     115.3
                ``ing_ready``           1     119.5
                ``ing_valid``           1     120.5
                ``pkt_clk``             1     129.1
                ``cred_valid``          1     136.2
                ``ing_bytes``           4     137.4 to 148.8
                ``ing_queue``           8     137.5 to 149.2
                ``cred_cells``          10    146.3 to 149.0
                ``cred_queue``          8     146.4 to 149.1
                ``ing_sop``             1     147.2
                ``ing_eop``             1     148.1
                ``cred_init``           1     148.4
   east   M4    ``egr_data``            128   7.8 to 90.7
                ``egr_bytes``           4     66.2 to 66.4
                ``egr_eop``             1     69.3
                ``egr_sop``             1     73.7
                ``map_cnt_container``   6     87.2 to 95.7
                ``core_clk``            1     91.4
                ``egr_container``       6     96.4 to 97.7
                ``egr_idle``            1     96.7
                ``egr_valid``           1     96.9
                ``map_req_container``   6     98.5 to 100.0
                ``map_cnt_words``       10    98.9 to 99.9
                ``map_req_valid``       1     100.4
                ``map_cnt_valid``       1     100.8
                ``map_frame``           1     102.7
                ``core_rst_n``          1     115.3
   north  M5    ``csr_wdata``           32    2.0 to 109.5
                ``csr_rdata``           32    76.6 to 113.4
                ``reg_rst_n``           1     101.6
                ``reg_clk``             1     102.0
                ``csr_req``             1     103.2
                ``csr_addr``            12    104.0 to 109.5
                ``csr_write``           1     104.2
                ``csr_ack``             1     105.3
   south  M5    ``test_mode``           1     133.1
                ``scan_out``            16    133.2 to 134.6
                ``scan_en``             1     203.7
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
   M1 to M7       all but the 2 um edge band        96.2% to 96.6%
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
the port registers that sign-off's clock check measures, and the range of the
clock tree check. Sign-off's clock check has not been run on run 25 yet, and
the release run will give that column.
Sign-off and the check drive each clock pin with the port driver of the
block's constraints (BUFx4), and the check takes late arrivals and includes the
SRAM clock pins.

.. table:: Insertion delay (ps)

   ============ ====== =============== ================ ========================
   Clock        Corner Liberty view    Sign-off, mean   Clock tree check
   ============ ====== =============== ================ ========================
   ``core_clk`` SS     205.4 to 260.0  not run          239.3 to 276.4
   ``core_clk`` TT     156.6 to 199.7  not run          179.3 to 208.3
   ``core_clk`` FF     127.0 to 170.1  not run          144.2 to 173.1
   ``pkt_clk``  SS     81.4 to 94.9    not run          104.1 to 108.1
   ``pkt_clk``  TT     61.6 to 71.5    not run          76.5 to 80.4
   ``pkt_clk``  FF     50.3 to 58.7    not run          61.5 to 65.5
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
   ``egr_*`` but data      372.3 to 424.6          207.9 to 230.5
   ``egr_data``            410.8 to 540.2          232.4 to 291.9
   ``cred_*``              373.9 to 444.1          186.8 to 214.7
   ``ing_ready``           389.9 to 408.5          192.7 to 203.4
   ``csr_ack``             401.6 to 423.4          194.2 to 201.2
   ``csr_rdata``           361.4 to 439.2          177.3 to 207.0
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
rail, gave a drop inside the block of 2.36% on ``VDD`` and 1.83% on ``VSS`` on
run 23 (sign-off S9 and S10). It has not been run on run 25, and these figures
stand until the release run measures them. They are an estimate, since the SRAM
power rests only on their views and the stated figures of the requirement. The
block's share of the static budget is the whole 2.5% of its requirement, counted
from its own straps, of which it used 2.36%. The drop of the chip grid up to the
straps adds to it, so the chip must keep its own part of the budget apart and
hold its grid's drop at the straps within that part. If the chip held both
levels to 2.5% together, its grid would have 0.14% (0.9 mV) left at ``VDD``.

.. table:: Power on the sustained workload of the testbench, SS (estimate)

   ============================= ==========
   Part                          mW
   ============================= ==========
   clock tree                    3.4
   flops                         7.6
   combinational cells           3.2
   SRAM macros                   42.4
   total                         56.6
   ============================= ==========

The figures are those of sign-off's power check on run 25. The activity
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
which is at least the block's worst hold slack in shift at FF, 6.2 ps in the
hold report and 6.9 ps in sign-off's timing, beyond the 8 ps of hold
uncertainty. The chip must keep that skew under 6 ps, or time the paths between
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
as the flow for ``core_clk`` in both modes (12.95 ps, which the flow reports as
12.9 ps).

Hold report
-----------

The hold report times each corner in a session of its own with both modes.
Sign-off's own timing of the same layout, on its own extraction, reads 6.9 ps
at FF in both modes, 1.8 ps less than the hold report in ``func`` and 0.7 ps
more in ``shift``.

.. table:: Hold, one corner a session

   ======= ====== ============== ====================== =========================
   Mode    Corner Worst (ps)     Ends below 0           Worst at SRAM pins (ps)
   ======= ====== ============== ====================== =========================
   func    SS     15.2           0                      87.0 (estimate)
   func    TT     12.9           0                      40.3 (estimate)
   func    FF     8.7            0                      12.9 (estimate)
   shift   SS     15.2           0                      87.0 (estimate)
   shift   TT     12.9           0                      40.3 (estimate)
   shift   FF     6.2            0                      12.9 (estimate)
   ======= ====== ============== ====================== =========================

.. table:: Hold buffers by cause

   ===================== ====== ========== ==========================
   Cause                 Cells  Area (um2) Share of cell area
   ===================== ====== ========== ==========================
   cross-domain paths    133    12.22      0.08%
   SRAM pins             1,037  61.80      0.41% (estimate)
   scan chains           1,965  115.63     0.76%
   other paths           252    17.74      0.12%
   all                   3,387  207.40     1.36%, against the 9% limit
   ===================== ====== ========== ==========================

The flow's hold passes name their buffers ``hold_CAUSE_STAGE_N``, which gives
the cause of 3,311 of them, and tracing what each chain drives agrees for 3,301.
The other 76 were inserted by setup repair and are classed by tracing. Delay
cells that serve as plain buffers are not counted as hold buffers. Setup repair
used 1,095 of them (0.42% of cell area), and 219 more sit at ports and on slow
nets (0.09%).
