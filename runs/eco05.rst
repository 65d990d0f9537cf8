ECO 5: release 1.2
==================

Release 1.2 fixes the link write buffer overflow of design review DR-34: an append is admitted only when both
link write buffers have two free entries. The RTL and bench change is ``eco/release_1_2.patch``, which make
applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco/source``. The start is release 1.1's routed database,
which ``make release`` rebuilds from commit b93ea17. The rebuilt final DEF equals S16's byte for byte.

Plan
----

The change is one term in the queue manager's append condition and one AND of the two buffers' room flags.
Synthesis spreads the append condition over the select terms of every register that an append, a return
command or a sweep loads, so the patch touches more than the term's own gates. ``flow/eco_cone.py`` simulates
the routed netlist of release 1.1 and the synthesized netlist of the patched RTL on the same 8,192 random values
of every port, register output and macro output, at four densities of ones, and compares every register input,
macro input and output port. It then makes the old netlist agree in three steps:

#. An old net takes the function of the nearest new net (fewest differing samples for the endpoints it feeds),
   whose cone is copied down to nets that the old netlist has. A buffer tree takes its new value at its root.
#. A changed endpoint's own gate gets one input moved onto a new net that has the needed value wherever that
   input decides the gate's output.
#. Endpoints left over take a copy of their whole new cone.

Gates of the old netlist that then drive nothing are swept. The result is an edit list that
``flow/eco_cone.tcl`` applies to the routed database: new gates are placed at the centre of their pins with
every start cell locked, slew, fanout and the new paths are repaired on global routes with the start's cells
and untouched nets held, and only the touched nets are routed again. Sign-off's equivalence and RTL checks,
not the simulation, prove the result.

Of the 616 changed endpoints, 576 are bits of the return FIFO, whose entries shift when a return command
leaves, which now depends on whether an append goes. The others are the FIFO's count, the queue manager's stage
1 registers (kind, queue and cell count), the append register, and the address and enable pins of the
queue-state macros.

The patch is far larger than the tens of cells that one term suggests. A chip team's tool would find the
append condition as one net of the old netlist and gate it. Here no net of release 1.1's netlist carries it:
the search found no old net that a single new function could replace for more than a handful of endpoints
beyond the return FIFO's shift, whose root takes 43 copied gates. Most other endpoints therefore take their own
gate input, with two to four copied gates each, and the sixteen endpoints of the stage 0 queue multiplexer take
a copy of their cone of about 1,050 gates (section Equivalence below).

The final patch report (below) gives 1,633 gates and 2,226 touched nets. With up to 400 buffers from the repair
of the new paths, the plan predicts about 2,050 cells added, no moved start cell and about 3,300 rerouted nets
(sign-off also counts nets whose wires the router shifted). The goals in ``signoff/jurmala_shp_eco.toml`` are
2,200 cells added and 3,500 nets rerouted.

Runs
----

The first trials took the repair to the whole design. With the start's cells free, ``repair_timing`` on global
routes resized 19,832 cells and rerouted 17,135 nets, because the start's own paths read about 25 ps short on
global routes. With ``-few_cells`` and cell footprints kept, it still added 1,786 buffers. Holding every cell and
net of the start out of the first repair pass, then letting only the 1,799 gates behind the patch change
threshold within their footprint, left the worst path at -17.8 ps on global routes and changed four start
cells. Locking the start's cells during the repair stopped the resizer from shifting 30 neighbours by a site or
more, and holding the untouched nets out of ``repair_design`` kept it off the reset inputs, whose recovery
requirement an earlier trial had moved by 33 ps.

Equivalence
-----------

Sign-off's equivalence check on the first whole trial (S17) proved every register and macro input but fifteen:
seven bits of ``u_queue_manager.queue1`` and the eight address pins of ``u_qhead``.

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 756 s
           fail registers: 7 of 19238 registers' next states differ from the synthesised netlist: u_queue_manager.queue1[0], ...
           fail macros: 8 of 1080 macro inputs differ from the synthesised netlist: u_queue_ram.u_qhead/addr_in[0], ...

The simulation had found these endpoints equal to the new netlist on all 8,192 samples, so the difference lies
in input combinations that random values at the four densities did not reach: both are the queue multiplexer of
stage 0, whose select terms combine the take, register, append, return and sweep conditions. The sixteen
endpoints of that multiplexer (``eco/exact_endpoints.tsv``) now take their own copy of the new cone, and no
earlier step may change any net in their fan-in.

A first version of that copy stopped at old nets with equal samples outside the reach of the earlier steps. The
equivalence check then proved the queue registers but still refuted the eight address pins, and a simulation
with another seed found one differing sample on the fourth: the copy of that pin had stopped at an old net of
the append condition. Copying the whole cone down to registers, macros and ports took 10,654 gates. The copy
now also passes through every new net that the link buffers' count registers reach, the only registers that the
new term reads (``ECO_CHANGED`` in the Makefile), since only those nets can differ from release 1.1's; the
other nets it stops at are functions that release 1.1 computes unchanged. The patch report of this version:

.. code-block:: text

   endpoints changed 616
   nets rectified 27, gate inputs moved 163, endpoints given a copied cone 18 (16 of them exact)
   gates added 1633

On that version the equivalence check proved the queue registers (S17 had refuted them) and the frozen check
passed, but the eight address pins of ``u_qhead`` stayed refuted:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 204 s
           note: placement: frozen.except allows 177 changes
   FAIL  equiv        5 of 6 items passed, 262 s
           fail macros: 8 of 1080 macro inputs differ from the synthesised netlist: u_queue_ram.u_qhead/addr_in[0], ...

Checking each stop of the exact cones again on 8,192 fresh samples with densities of ones from 2% to 98%
rejected none. A SAT run in Yosys on the two cones of the first address pin (440 registers and ports, the
routed netlist's cone against the synthesized one, with the kit's Liberty functions) found a counterexample,
and the project's simulator gives the same two values on it, so the cell models agree and the samples simply
missed the case. Copying the cones of the sixteen endpoints down to registers, macros and ports takes 10,650
gates. That trial, run to the routed repair, added 13,489 cells, read -1,800 ps of setup on global routes and
stopped in extraction with 17,999 layout faults (RCX-0577), so it is not taken either.

Proved stops (ECO 5d, the release build)
----------------------------------------

``flow/eco_cone.py`` now proves each stop of an exact cone before it takes it. For a new net and an old net with
equal samples, it writes the two cones, down to registers, macros and ports, as one BLIF miter whose output is
their exclusive OR, with each cell's Liberty function as its truth table, and runs ABC's ``iprove`` on it
(``yosys-abc``). Only an UNSATISFIABLE answer proves the stop; a satisfiable or undecided miter, an error or a
time-out of 300 s leaves it unproved, and the cone tries the next old net with equal samples (three at most) or
copies the new net's gate and goes one level deeper. Rectified nets and moved gate inputs are found as before;
sign-off's equivalence check judges them.

On the release build the check proved 106 stops and refuted one: new net ``_067479_`` against old net
``_061733_``, the stop that had let the address cones through wrongly. The next old net with equal samples,
``net4845`` (the output of ``rebuffer4845``, one of the 177 gates that ECO 5 had swept), was proved, so the
patch keeps its size. The patch report of ECO 5d (``build/flow/eco_patch.rpt``):

.. code-block:: text

   endpoints changed 616
   nets rectified 27, gate inputs moved 163, endpoints given a copied cone 18 (16 of them exact)
   stops of exact cones proved equal by SAT 106, not proved and copied deeper 1
   gates added 1633

``rebuffer4845`` now drives the new cones and stays, so 176 gates are swept, and the ``[frozen]`` table's
``except`` list lost that name (sign-off's frozen check had failed on it as an exception that matches no change).
Partial sign-off runs on ECO 5d (``--only equiv,frozen`` and ``--only frozen``, on the ``make gds views`` build
of the patched RTL at 45c159b):

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 185 s
           fail pending/macros: nothing fails under the pending row jurmala_shp:equiv:macros: remove the row
           note: compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed, 196 s
           note: placement: frozen.except allows 176 changes

Every register, macro input and output is now proved equal to the resynthesized RTL; the equivalence item's only
miss was the pending row, which is gone. The frozen check counted 2,111 cells added and 3,363 nets rerouted,
against goals of 2,200 and 3,500. After detailed routing the flow read -4.2 ps of setup at SS on one path and
8.2 ps of hold at FF, below the routed repair's floor of 9.5 ps; the routed repair (``flow/eco.tcl``) resized
one cell and inserted 89 hold buffers, which left setup at +4.9 ps and hold at +10.6 ps in the flow, with 0
router violations.

Sign-off runs on the trial builds
---------------------------------

``signoff run ... --only design,bench,coverage,mutants,gatesim`` on the build of the patch before the exact
cones (same RTL and bench as ECO 5) passed every item: design 14 of 14, bench 17 of 17, coverage 3 of 3,
gatesim 24 of 24 and mutants 2 of 2, with ``bench_egress_words_per_kcycle=1000``. The mutant draw of the
patched RTL left the same two survivors as S16 (12 in the register port, 103 in the round-robin select), which
the design review argues. S17, the first whole run on the build before that, failed design on 13 runs (the
limit is 12) and on the store checks' binds into the design, and its bench did not build on netlists; the link
overflow traffic became a step of ``+test=ingress``, and the binds left sign-off's bench.

No whole sign-off run and no ``make signoff`` on a clean checkout ran on ECO 5.

S18: a whole run on ECO 5d
--------------------------

S18 is ``signoff run signoff/jurmala_shp_eco.toml --record`` on the ``make gds views`` build of ECO 5d in a work
tree, after the pending list was emptied and the frozen exceptions renewed (commit 7e5ecda). It took 36 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 361 s
   PASS  frozen       7 of 7 items passed, 470 s
   PASS  rtl          7 of 7 items passed, 1310 s
           note: not a full proof: 23 of 59086 compare points rest on 20000 random cycles (u_cell_writer.commit_word[1][31], u_queue_manager.descriptor2[3], u_queue_manager.descriptor2[4] and 20 more)
   PASS  gatesim      24 of 24 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1584 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jurmala_shp: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock comparison had nothing to compare in that work tree, and the record was written rather than compared,
so S18 is not the sign-off of the release; it renewed runs/signoff.csv (commit 2f07e44), whose wire length rose
3.6% from release 1.1's, beyond the record's 2% band. The RTL check's note says that 23 compare points rest on
random cycles rather than a proof; that note is sign-off's own, and the check passed. The project's own checks
on the same build (``make checks``) all passed: clock_tree core_clk 278 ps with 43 ps skew, pkt_clk 113 ps with 6
ps, reg_clk 91 ps with 2 ps; hold_report worst hold 8.2 ps (shift FF) with hold buffers at 1.45% of 15,592 um2;
utilization 55.6% routed with SLVT at 4.7% of 107,117 cells; scan_shift, reset_x and both floorplan checks.

