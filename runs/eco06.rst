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
   * - 6q
     - 6p's patch, new cells spread to 3.24 um bins below 78% density (not kept)
     - 711
     - 3,584
     - not routed
     -
   * - 6r
     - old nets rectified where SAT proves every endpoint that they reach
     - 711
     - 2,523
     - not reached
     -
   * - 6s
     - 6r, nets of cells in overflowing gcells routed again; router rip-up around its violations (not kept)
     - 711
     - 2,523
     - not reached
     -
   * - 6t
     - 6s without the router rip-up, each new gate at the mean of its nets' centres
     - 711
     - 2,523
     - not recorded (GDS and views reached)
     -
   * - 6u
     - 6t with the start's cells kept at their threshold
     - 711
     - 2,523
     - +13.2
     - 0
   * - 6v
     - endpoints that the samples found alike proved unchanged (1,075 were not), exact cones for all
     - 1,786
     - 8,358
     - not routed
     -
   * - 6w
     - 6v with counterexamples in the samples and the return FIFO's rectification
     - 1,786
     - 7,717
     - not routed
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

6q to 6w (this part of the record)
----------------------------------

Gate counts from here on are those of the patch's report, which counts the cones of the new flops' inputs too:
6p's patch has 3,584 gates there, of which the 3,079 in the table above copy the endpoints' cones.

6q spread 6p's new cells so that no 3.24 um bin passed 78% density (1,948 of 3,584 cells moved, 3.4 um on
average). Global routing of the touched nets then overflowed more, not less (3,755 against 3,026 before the repair),
and 6q was not routed.

6r rectifies old nets where SAT proves it (``--rectify-proved``, now the Makefile's option). The samples choose
rectifications as release 1.2's search did; each one's new net is then copied as an exact cone that stops at no
old net that any rectification reaches, and every endpoint that a rectified net reaches, changed or not, must be
proved equal to the new netlist's with the rectified net read from its new net. The first choice, release 1.2's
``eco12_gate_41_out`` (the return FIFO's shift control) read from a 15-gate copy, reached 600 endpoints; SAT proved
532 of them and 510 of the changed ones came right, so the FIFO's entry multiplexers are no longer copied. The
patch fell to 2,523 gates (201 exact cones), and the first global route to 613 overflowing gcell edges (6p: 947).
Detailed routing still stalled near 90 violations at about (200, 65) um and was stopped.

The 8 by 8 um square there held 48 new AO32 gates, all copies of the take arbiter's winner multiplexers
(``choose_skip`` 34, ``chosen_cell`` 9): the placement at the centre of a gate's pins counted every pin of a net,
so one select net with hundreds of loads pulled every gate that it drives to the centre of those loads. 6s routed
again every net of the cells in gcells that still overflowed, the start's too (2,424, 647 and 121 nets in three
rounds; 137 edges left), and after a router call that left 129 violations it ripped up the nets around them; the
next two calls ended with 158 and 272, so that rip-up was dropped. A variant that put new cells on the sites of
swept cells (1,062 of 2,523) overflowed as much (704 edges before the rounds) and was stopped in routing.

6t places each new gate at the mean of its nets' centres, each net counted once and nets of more than eight other
pins only where a gate has no other net. Its first global route overflowed on 160 edges, and after the rounds on
16. Its repair swapped the threshold of 7,958 start cells, whose nets were then routed again, port nets of the
mapper's request in the abstract's edge band among them: the abstract changed on the east edge, and hold at FF in
shift fell to 6.4 ps at ``csr_rdata[16]``. 6u keeps the start's cells at their threshold. (It was meant to keep
only those within 6 um of the edge or on a port's net, but the test took in every cell through its supply pins; the
stage now says so and keeps them all; that stage, as committed, run again on 6u's patch added the same 3,394
cells, resized none, and left 19 overflowing gcell edges and -83.5 ps at its global route, where 6u left 17 and
-84.2 ps.) 6u routed clean in the first call, and the routed repair left +13.2 ps of
setup at SS in the flow. A variant without the second threshold pass gave +10.0 ps.

S22 is ``signoff run signoff/jurmala_shp_eco.toml --only equiv,rtl,frozen,rebuilt,slack,electrical,goals`` on 6u,
in its worktree, with the frozen exceptions and goals of 6u (not committed):

* passed: rebuilt (the abstract equals the committed one), slack (45 of 45; setup at SS +29.3 ps, TT +204.9 ps,
  FF +293.4 ps in func; hold +24.5, +16.8 and +8.8 ps in both modes), electrical (13 of 13), and the goals on cells
  added (3,677) and nets rerouted (11,811). The goals from the locked limits on the bench's words per 1,000 cycles
  and the die's area had no figure in a run of these checks alone.
* failed: frozen, on 7 start cells that the routed repair had grown by a site within what it took for their
  footprint (the routed repair of an ECO now changes start cells only in threshold); equiv and rtl, on 1,074
  registers whose next states differ from the synthesized netlist and the RTL: the credit FIFO's 304 message bits,
  the descriptors of all 48 containers (720 bits), and 50 bits of the refill and the queue manager. None of them
  was among the 711 changed endpoints: their values differ only in cases that the 8,192 samples did not reach
  (DR-37's held second push, the deferral's late descriptor update). These are the same registers that refuted
  the sampled patch in S20.

S22's verdict lines, shortened (the full log stayed in the worktree's build)::

    PASS  rebuilt      1 of 1 items passed
    FAIL  frozen       6 of 7 items passed
            fail placement: 7 changes: _097706_ (was 229.77 65.61 R180, is 229.716 65.61 R180), ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 1074 of 19242 registers' next states differ from the synthesised netlist:
            u_credit.message[0][0], ...
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 1074 of 19338 registers' next states differ from the RTL: ...
    ERROR goals        4 of 6 items passed
            error bench_egress_words_per_kcycle: this run measured no figure ...
            error die_area_um2: this run measured no figure ...
    figures: period_ns=1.2214 setup_slack_ns=0.029291 hold_slack_ns=0.008756
    SIGNOFF FAIL jurmala_shp (not signed off)

The patch search now proves every endpoint whose samples agree unchanged, in one miter of both netlists that
ABC's fraiging and SAT sweep reduce; an output not reduced to 0 counts as changed. It found 1,075 such endpoints
(the 1,074 of S22 and one more). With exact cones for all 1,786 changed endpoints (6v) the patch had 8,358 gates,
no rectification (the search's candidates then came from the new cones and missed the FIFO's control), 10,309
overflowing gcell edges at the first global route and 5,544 after the three rounds, and -510 ps of setup at SS
after the stage's repair; it was stopped before detailed routing. 6w adds
counterexamples of the 1,075 endpoints to the samples (425 patterns, after which each of them differs on some
sample) and searches the first 711 endpoints before the rest, which restores the FIFO's rectification; no
rectification was found for the new ones, whose exact cones bring the patch to 7,717 gates. Its first global route
overflowed on 11,601 gcell edges (15,404 tracks) and on 6,387 after the three rounds, setup at SS was -676.8 ps
after the stage's repair, and it was stopped before
detailed routing.

6w's 7,717 gates, by the group of endpoints that each feeds (counted from its patch file; a gate that feeds
several groups counts as shared): the descriptors of the 48 containers 4,241, the take arbiter's registers 731,
the credit FIFO's messages 606, the return FIFO's unproved bits 164, other endpoints 689, the new flops' inputs
63, and 1,223 shared.

The cone method as it stands cannot lay out release 1.3: the changes of DR-37 and of the deferral reach 1,786
endpoints, and a copy of each cone is more logic than the routed layout of release 1.2 can take. The next step is
a rectification of the few controls that those endpoints share (the credit FIFO's entry writes, the descriptor
update's container and enable), which the sample-guided search does not find because no single one of those nets
brings an endpoint right; a search that takes a group of nets together, proved as 6r's one net was, would let
the patch enter the old netlist at those nets.

Not run on release 1.3: ``make signoff`` on a clean checkout, a whole sign-off run that completes, the
release run, the project's own checks on a routed ECO, and the mutant and gate-level checks on an exact patch.
