ECO 1: the ECO stages on a test edit
====================================

Release 1.1 is built as a functional ECO on the routed layout of release 1.0. ``make release`` rebuilds release
1.0 from commit 53b587b in build/release, and its final database, DEF, chain table and abstract were equal byte
for byte to those of run 27. A second ``make release`` rebuilt nothing. The ECO stages were then run on a test
edit of the working tree, which was not committed: in ``shp_prefetch``, a class that keeps a positive deficit
goes on with its turn only while ``turn_now`` is also set. The edit lies on the round-robin choice of every one
of the 48 containers and on the worst setup path of run 27.

Scan
----

The router's netlist update pairs registers by name and gives each the cell of the new netlist. Given the
synthesized netlist as it is, with plain flops and no chains, it took every scan flop back to a plain one, and
with them the chains, the scan port buffers and the scan hold buffers:

.. code-block:: text

   Registers, blocks and cells that pair by name: 0 come, 0 go, 19203 change their kind, 0 their name, 0 hold the inverse.
   Of 108434 cells 21393 go and 19688 come; 126 pins of cells that stay change nets; 41396 nets have other pins.

The ECO therefore hands it a netlist with the release's scan already in it. ``flow/eco_scan.tcl`` swaps the
flops of the synthesized netlist as the flow does after the floorplan and connects each scan input as in the
release's chain table, leaving out flops that are gone. A flop that the release lacks shifts into itself until
``flow/eco_update.tcl`` has placed it, and then joins the shortest chain of its domain ahead of the nearest flop
there. The same update then gave:

.. code-block:: text

   Of 78334 inputs of registers, blocks and output ports 2 get another signal. 195 gates of the new netlist come,
   34 signals are mended by a few gates, 439 inputs of gates move.
   Registers, blocks and cells that pair by name: 0 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse.

The chain table after the update held the release's 19,203 rows exactly, and the scan shift check passed on the
final netlist (``scan_shift: PASS, 16 chains, 19203 flops, longest chain 1287, 1487 cycles``). The test edit adds
no flop. The splice was tried on its own by leaving seven flops out of a copy of the release's table (four of a
core_clk chain, two of the pkt_clk chain and one of the reg_clk chain). All seven were spliced into their
domains, and the chains came out at 1,286 and 1,287 core_clk flops, 1,097 pkt_clk and 91 reg_clk, as in the
release.

Hold at the fast corner
-----------------------

The first whole run kept the flow's 9 ps of hold in the routed repair. Sign-off then read the fast corner 0.1 ps
under release 1.0, on a scan input that the flow read at +9.1 ps:

.. code-block:: text

   hold/func/FF  0.007006 ns, u_prefetch.g_container[47].g_served.hints_q[37]$_SDFF_PP0_/QN to
                 u_prefetch.g_container[46].g_served.hints_q[37]$_SDFF_PP0_/SI

The routed repair of an ECO now keeps 10 ps. It padded 94 ends with 101 hold buffers and 2 more with 4, and
sign-off read +8.0 ps at FF.

Results
-------

.. list-table:: Release 1.0 and the test ECO (ps)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO, after the update on global routes
     - ECO, signed off
   * - core_clk setup, func, SS, TT, FF
     - +48.6, +316.0, +401.8
     - -5.2, +313.0, +396.0
     - +31.0, +317.2, +401.3
   * - setup, shift, SS, TT, FF
     - +6,122.1, +6,441.3, +6,607.5
     - +6,118.9, +6,434.8, +6,603.0
     - +6,122.1, +6,441.4, +6,607.4
   * - hold, func and shift, SS, TT, FF
     - +19.1, +13.3, +7.1
     - +20.3, +14.4, +6.1
     - +18.6, +13.7, +8.0
   * - standard-cell area (um2)
     - 15,161.1
     - 15,201.8
     - 15,207.9
   * - hold buffers, share of cell area
     - 1.41%
     - not reported
     - 1.45%

Figures on global routes are the flow's estimates, and those signed off come from
``signoff run --only slack,electrical``, which passed. The release's own flow read +19.4 ps of setup at SS on
global routes and +30.0 ps in its final database, and the ECO read +8.6 ps there. Global routing of the update
left one gcell edge over its adjusted capacity by one track, as in the release's database.

Sign-off's frozen check against release 1.0's final DEF passed for ports, pins, pin order and outline, and the
rebuilt abstract equalled the committed one. Its figures for the whole ECO:

.. list-table:: Changes against release 1.0
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - 584
     - 129
     - 1,800
     - 909
     - 4,881

Of the resized cells, most come from the update's own setup repair, which sized 3,055 cells (1,692 of them a
change of threshold only) to win back the slack that the edit cost on the round-robin path. The stages took 4 s
(scan netlist), 75 s (update), 28 s (detailed routing), 49 s (routed repair), 21 s (final), 104 s (GDS) and 82 s
(views), and the release build about 10 minutes. Equivalence of the final netlist with the edited RTL passed.

Not checked: the whole sign-off run, the bench on the ECO's netlists, DRC and LVS, and the floorplan and
utilization checks of the routed layout.
