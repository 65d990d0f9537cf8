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

The patch report:

.. code-block:: text

   endpoints changed 616
   nets rectified 40, gate inputs moved 162, endpoints given a copied cone 2
   gates added 635

Of the 616 endpoints, 576 are bits of the return FIFO, whose entries shift when a return command leaves, which
now depends on whether an append goes. The others are the FIFO's count, the queue manager's stage 1 registers
(kind, queue and cell count), the append register, and the address and enable pins of the queue-state macros.
The plan predicted 635 gates and about 1,200 touched nets from the patch, up to 300 buffers and resized gates
from the repair, and no moved start cell. The goals in ``signoff/jurmala_shp_eco.toml`` are 950 cells added and
1,850 nets rerouted.

The patch is far larger than the tens of cells that one term suggests. A chip team's tool would find the
append condition as one net of the old netlist and gate it. Here no net of release 1.1's netlist carries it:
the search found no old net that a single new function could replace for more than a handful of endpoints
beyond the return FIFO's shift, whose root takes 43 copied gates. Each of the other 162 endpoints therefore
takes its own gate input, with two to four copied gates on average.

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
endpoints of that multiplexer (``eco/exact_endpoints.tsv``) now take an exact copy of their new cone, down to
registers, macros and ports, which is equal to the new netlist by construction.
