ECO 6: release 1.3
==================

Release 1.3 fixes design review findings DR-35 to DR-38 and DR-46 and carries every store check as an RTL
assertion. Its RTL and bench change is ``eco/release_1_3.patch``, which make applies after release 1.2's patch to
a copy of ``rtl/`` and ``tb/`` in ``build/eco/source``. The start is release 1.2's routed database, which ``make
release`` rebuilds from commit 2f07e44 (and that release rebuilds release 1.1 from b93ea17, which rebuilds
release 1.0 from 53b587b). The method is release 1.2's (runs/eco05.rst): ``flow/eco_cone.py`` finds the changed
endpoints by simulating both netlists, rectifies old nets, moves gate inputs and copies cones, and
``flow/eco_cone.tcl`` applies the edits to the routed database with every start cell locked.

Plan
----

The deferral rule adds three registers of the deferral status and two block bits, about 60 gates of selection in
the refill and the prefetch unit, and changes take admission. The other fixes change the return FIFO's routing
term (DR-36), the credit FIFO's published pointer (DR-37, no new register) and the forwarding into the take's
turn (DR-38). Take admission feeds the return FIFO's shift and the take arbiter's register, so as in release 1.2
most changed endpoints are bits of the return FIFO and of the arbiter.

The flow's scripts needed four additions for this ECO, each tried in the runs below:

* New flops. A register of the new netlist that the old one lacks is added as a flop of the patch, its data
  input takes an exact copy of its cone, and its clock pin joins the clock net of the old register whose name
  shares the most with its own. New flops are left off the scan chains.
* A prefix of the patch's own. Release 1.2's cells are named ``eco12_*``, so this patch's are ``eco13_*``.
* Register names. A register whose inferred type changed with its enable (``$_DFFE_PP_`` against ``$_DFF_P_``)
  keeps its old netlist's name, so that 13 bits of ``head2`` are not taken for new registers.
* Moved inputs. A gate input is not moved onto a new net when that changes a net that an earlier rectified cone
  reads. Without this rule, ECO 6b moved an input of an old inverter onto a net of the descriptor selection, which
  a rectified cone of take admission read, and the return FIFO's paths gained the whole request selection.

The sampled patch (ECO 6i) changed 711 endpoints with 2,059 gates and four flops, and the repair of the
arbiter's paths added 638 buffers. The exact patch of the final RTL (ECO 6m) has 3,079 gates and four flops, and
sweeps about 3,400 gates of the old cones. The goals in ``signoff/jurmala_shp_eco.toml`` (at most 4,800 cells
added and 8,000 nets rerouted) and its frozen exceptions follow ECO 6k, whose ECO stage added 4,057 cells,
removed 3,465 and routed 7,010 nets again; they must be renewed from the ECO that sign-off passes.

Runs
----

Each trial ran the patch search, the ECO stage, detailed routing, the routed repair and the final stage on the
build of the worktree, with release 1.2's routed database as the start. Slack is the flow's own worst setup
slack of core_clk at SS at the final stage; sign-off's figures follow for the runs that went to sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Endpoints
     - Gates
     - Setup (ps)
     - TNS (ps)
   * - 6a
     - first patch (deferral with its status from the loop)
     - 393
     - 1,176
     - -239.9
     - -136,243
   * - 6b
     - deferral status registered a cycle ahead, DR-38 forwarding
     - 559
     - 888
     - -153.8
     - -83,255
   * - 6c
     - moved inputs kept off nets that earlier cones read
     - 559
     - 1,261
     - -73.2
     - -418
   * - 6d
     - takes wait while their macro's buffer must drain (DR-46)
     - 710
     - 1,379
     - -102.6
     - -8,510
   * - 6e
     - the take arbiter's endpoints as exact cones (patch only)
     - 710
     - 4,623
     - not laid out
     -
   * - 6f
     - threshold swaps on any cell of a missing path, routed repair without its cell limit
     - 710
     - 1,379
     - -86.6
     - -8,224
   * - 6g
     - take admission from two registered block bits
     - 711
     - 2,059
     - -14.7
     - -83.6
   * - 6h
     - routed repair also sizes and buffers the patch's own cells
     - 711
     - 2,059
     - -2.9
     - -5.7
   * - 6i
     - that repair aims 15 ps above zero
     - 711
     - 2,059
     - +12.7
     - 0
   * - 6j
     - start cells resized by the routed repair stay locked; new gates read an input's buffered net
     - 711
     - 2,059
     - +10.4
     - 0
   * - 6k
     - every changed endpoint an exact cone with proved stops, no rectified net, no moved input
     - 711
     - 2,855
     - +10.5
     - 0
   * - 6l
     - rerouted nets kept out of the 2 um band along the die's edges
     - 711
     - 2,855
     - +25.5
     - 0
   * - 6m
     - next request taken from the request decoder, not from the pins
     - 711
     - 3,079
     - not reached
     -
   * - 6n
     - 6m without the band
     - 711
     - 3,079
     - not reached
     -
   * - 6o
     - the router called again from its wires while violations remain
     - 711
     - 3,079
     - not reached
     -
   * - 6p
     - 6o with a free site on either side of every patch cell at legalization (not kept)
     - 711
     - 3,079
     - not reached
     -

In 6a to 6c the copied cones of the return FIFO and of the take arbiter inherited the depth of the new
synthesis, which reads the new conflict terms from the request and look-ahead registers through compares. In 6b
the worst path ran from the descriptor selection, through an old inverter whose input 6b had moved, into a cone
that 6b had copied for take admission, and on into 436 bits of the return FIFO (-391 ps at the ECO stage). 6c
left only the nine arbiter endpoints short. The hold on takes of 6d (design review DR-46) widened take
admission again. 6e made the arbiter's endpoints exact copies, which proved 1,715 stops but added 4,623 gates, and
was not laid out. 6f showed that threshold swaps gain nothing on those paths. In 6g take admission reads two
block bits registered a cycle ahead, as release 1.2's read two registers, and only arbiter endpoints were left
short. The routed repair keeps every start cell's footprint; 6h and 6i let it also size and buffer the patch's
own cells.

The worst path of 6g, from a descriptor's round-robin pointer through the arbiter's rotation to
``u_refill.chosen_cell[6]``, lost 14.7 ps; 6i closed it with 638 buffers and 370 resized patch cells.

Sign-off judged two of these builds, each with ``signoff run signoff/jurmala_shp_eco.toml --only`` in the
worktree of the run (so the lock check had nothing to compare):

* On 6i (``--only equiv,rtl,frozen,slack,electrical,goals``) slack passed (45 of 45 items). The frozen check found
  35 start cells moved by one site, all resized by the routed repair, which then unlocked every resized cell;
  the electrical check found a new gate on the pin net of ``map_req_valid`` ahead of its input buffer; and the
  equivalence check found 1,207 points that differ from the synthesized netlist, among them the descriptors of
  every container, the credit FIFO's 304 message bits and eight address pins of the queue-state macros. The
  sampled patch had rectified five old nets and moved 82 gate inputs, and the samples had not reached the cases
  in which those nets differ. 6j and 6k answer these three faults.
* On 6k a whole run with ``--record`` passed placement, size, grid, structure, design, bench (17 of 17) and
  crossings, failed the rebuilt check because the abstract's obstructions changed along the north and east edges
  (rerouted nets, among them the buffered net of ``map_req_valid``, ran through the 2 um band that
  ``write_abstract_lef -edge_detail 2`` shows), and was then stopped by the machine's memory limit while the
  next layout ran beside it. Its equivalence, mutant and gate-level checks did not run.

6l kept every rerouted net out of the band. Its abstract then lost the band wires of the nets that it had
rerouted, so the fix moved to the RTL: 6m takes the next request's container from the same decoder as the
request registers, so that no new gate reads a net near the pins. With the band, 6m's detailed routing did not
converge (156 violations after 49 rounds, then the disk filled), and without it 6n left 68 violations (shorts and
spacing on M2 to M6), which the final extraction refuses. 6k, with 2,855 gates, had routed clean. The route stage
now calls the router again from its wires while violations remain, twice at most. In 6o the three calls left
49 violations, and in 6p, with a free site beside every patch cell, 89, 57 and 45. Every one of 6p's violations
lies within about 4 um of (200, 66) um. The 9 by 9 um square around that point holds 507 cells, 169 of them the
patch's, mostly AO32 gates (50): the exact copies of the return FIFO's entry multiplexers, one for each of its
576 changed bits, placed at the centres of their pins beside the FIFO's flops. 6k had the same copies and routed
clean, so the square is close to its limit either way. Fewer copies there (a proved rectification of the FIFO's
shift and push controls in place of one copy per bit) or a placement of the patch's cells that weighs density is
the next step.

Not run on release 1.3: ``make signoff`` on a clean checkout, a whole sign-off run that completes, the
release run, the project's own checks on a routed ECO, and the mutant, gate-level and equivalence checks on an
exact patch.

