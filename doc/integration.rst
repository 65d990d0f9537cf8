=======================
Jurmala-shp integration
=======================

The chip carries twelve instances of ``jurmala_shp``, one behind each ODU4
line-side mapper. Each instance is a hard block with its own LEF, Liberty views
per corner, netlist and GDS. The ports and registers are specified in the
Jurmala-shp interface specification, and the internal design in the Jurmala-shp
specification.

Placement and pins
==================

.. table:: Pin sides

   ====== =================================================================
   Edge   Pins
   ====== =================================================================
   west   ``pkt_clk``, ``pkt_rst_n``, ``ing_*``, ``cred_*``
   east   ``core_clk``, ``core_rst_n``, ``map_*``, ``egr_*``
   north  ``reg_clk``, ``reg_rst_n``, ``csr_*``
   south  ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   ====== =================================================================

The block should be placed with its east edge facing its mapper and its west
edge facing the packet engine's port for that mapper, so the east and west buses
stay short. Both buses are timed flop to flop at the top against the port budgets
of the specification, so the top-level wire between the mapper or engine and the
block must fit in the external part of each budget (550 ps for mapper inputs,
490 ps for egress outputs, 500 ps for ingress inputs and 445 ps for credit
outputs and ``ing_ready``). With the default of 48 served containers the
block's die is about 249.7 um by 179.3 um (core 245.4 um by 175.0 um), the
outline of the trial flow runs on the current RTL. It is an estimate until the
frozen RTL is synthesized. It uses metal up to M7 for signals and M8 and M9 for
its supply mesh. Twelve instances take about 0.54 mm2 of die area.

Clocks
======

.. table:: Clocks at each instance

   ============ ========== ============================================================
   Clock        Frequency  Source and requirement
   ============ ========== ============================================================
   ``core_clk`` 818.7 MHz  the mapper's clock from the OTN clock synthesizer; the top
                           tree must arrive at the block pin with the latency the mapper
                           uses, since the block's own insertion delay is at most 350 ps
   ``pkt_clk``  900 MHz    the packet engine's clock, latency matched to the engine in
                           the same way
   ``reg_clk``  200 MHz    management clock, shared by all twelve instances
   ============ ========== ============================================================

The three clocks are asynchronous to each other inside the block. No clock is
divided inside the block, and none may be gated at the top while its reset is
applied, because every reset needs clock edges to act. In scan shift, the chip's
test controller drives all three clock pins from one 100 MHz scan clock.

Resets and power-up
===================

Each reset is active low, asserted asynchronously and released synchronously
inside the block. Each must be held at least 40 ns with its clock and the other
two clocks running. A reset of one domain alone is allowed at any time, and the
interface specification gives its effect.

Power-up sequence:

#. Start ``core_clk``, ``pkt_clk`` and ``reg_clk``.
#. Hold ``core_rst_n``, ``pkt_rst_n`` and ``reg_rst_n`` low for at least 40 ns,
   then release them in any order.
#. Wait until STATUS bit 0 (INIT_DONE) is set. The queue-state initialization
   takes 256 ``core_clk`` cycles, and ``csr_ack`` and ``egr_valid`` stay low until
   it ends.
#. Write ALLOWANCE0 to ALLOWANCE3, and QUANTUM through QUEUE_SELECT for every
   queue that needs a quantum other than 1024 bytes.
#. Write COMMAND bit 0. The block sends one absolute credit message per queue
   (256 messages) and then raises ``ing_ready``. STATUS bit 2 (INGRESS_OPEN) is
   set when the resync has completed.
#. The packet engine may send from the cycle in which it samples ``ing_ready``
   high.

The mapper may send requests, GMP word counts and ``map_frame`` as soon as
``core_rst_n`` is released. Requests before INIT_DONE are answered with
``egr_valid`` low. Every later change of an allowance must be followed by a
write of COMMAND bit 0. A release of ``pkt_rst_n`` starts a resync by itself.
Software should keep every quantum at or above half the longest packet of its
queue and write a quantum only while its queue is empty, because otherwise a
packet boundary can give idle words while packets of classes 1 to 3 are stored
(Jurmala-shp specification, section Open points).

The engine must follow the credit rules of the interface specification: it starts
a packet only when its queue credit and its own count against the 512-cell buffer
cover the whole packet, it sends at most four words in the four cycles after it
first samples ``ing_ready`` low, and the sum of allowances may exceed 512 cells only because the engine checks its
buffer count.

Supplies
========

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 straps of its mesh,
at 0.63 V at the slow corner. It draws 14 mW in its ten SRAM macros plus the
standard-cell power of the workload run (see the sign-off report). The block must
keep its static IR drop within 2.5% of the supply from its own pins. The sign-off
check of a trial layout gave 3.20% on VDD, so this figure is still open. The drop
of the chip grid up to those pins adds to that figure, so the chip must budget it
separately. There are no level shifters, isolation cells or switched supplies.

Scan
====

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, each inside one
clock domain: one in the register domain, one in the packet domain and fourteen
in the core domain. In the trial runs the core chains hold about 1,230 flops,
the packet chain about 1,100 and the register chain about 90. The scan chain
table of the hand-off gives the domain, the length and the inverting positions
of each chain, because the chains are ordered by placement. ``scan_en`` selects
shift and opens every clock gate, and ``test_mode`` makes the reset
synchronizers follow the reset pins. Twelve instances give 192
chains, which the chip's test controller can concatenate or compress.

Hand-off views
==============

The block is delivered as GDS, LEF, Liberty for the slow, typical and fast
corners, the netlist, SPEF, and SDC for the modes ``func`` and ``shift``. The
SDC of each mode is the block's own, for checking the block in place. The
per-corner hold report breaks hold-buffer area down by cause.
