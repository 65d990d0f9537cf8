Runs 33 and 34: release 1.4, the second promotion register
===========================================================

A late round-robin choice, four words before the end of a long packet, asks for the take of the container's next
packet in the same update. When the promotion register still held another container's take, which was waiting
behind two queue-state writes, and the arbiter's register held a third, the promotion found ``promote_free`` low.
The slot went to EMPTY, its take came through the arbiter's round robin two cycles later, and the ``u_qhead``
writes of the two takes admitted meanwhile held it again. The container gave three idle words while its next
packet had been stored some 220 cycles before (design review DR-49).

Case D of the step ``refill_boundary`` of ``+test=take_wait`` (commit 3eac38a) builds the case: a 12-word class 3
packet whose choice waits for the late choice, two containers that start class 0 packets four and two cycles
before it, and six class 0 packets stored into empty queues around it, at six release offsets. On the release
1.3 RTL two offsets fail:

.. code-block:: text

   ERROR 99046.52 ns: container 9: idle word at 81046 with a stored packet ( class 1 packet 2529 of 4 words
                      stored at 80820), previous packet 2528 of class 3 and 12 words started at 81029
   RESULT refill boundary, case D: container 9, ... started at 81049 with the boundary at 81046, 3 idle words
   ERROR 101777.70 ns: refill boundary, case D: container 12 gave 3 idle words after its class 3 packet, ...

Commit 8df4387 adds a second promotion register to the refill unit. A promotion takes the first register when it
is free or its take leaves in that cycle, and the second otherwise, and the second moves up when the first
empties. Urgent takes of either register are admitted past another queue's posted ``u_qhead`` write. The second
register's take counts as younger than the arbiter's, so the arbiter's take of a new class 0 packet still waits
for one older promotion at most, as the bound B assumes. A first version that ordered the second register by age
against the arbiter's register (run 33) passed the same cases. The order was changed before run 34 to keep that
assumption, and the burst table moved with it.

Results in the simulator
------------------------

.. list-table:: Testbench, release 1.3 RTL against release 1.4 RTL, same testbench
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - case D, idle words at offsets -28, -27, -26, -20, -19, -18
     - 0, 3, 0, 0, 3, 0
     - 0 at every offset
   * - bursts of starts, idle words for m = 0 to 11 (class 0 and class 1 alike)
     - 0 0 0 1 4 0 6 6 8 0 10 10
     - 0 0 0 0 0 0 2 5 8 0 10 10
   * - ``make bench-open``: class 0 packet lost, cycles stored before the request
     - 34, 38, 29
     - 34, 38, 29
   * - flops after synthesis
     - 19,318
     - 19,340

Every count of the burst table stays within the limit Bursts of starts of the interface specification (at most
``m`` idle words). ``make bench`` passed its twelve runs, ``make bench-64``, ``make bench-random-reset``,
``make bench-return-fill`` and ``make bench-bad`` passed, and ``make bench-stores-bad`` caught 44 of 44 faults,
with the promotion registers' check now at depth 2.

``make bench-promotions`` counts the promotions that still find both promotion registers held. Outside the limits
of the word selection rule, a slot was left EMPTY only in runs of starts or late choices of containers requested
one after another (31 in ``return_fifo``, 62 in ``turn_end``, 2 in ``resets``), and a promotion went to the
arbiter's register also while a link write buffer drained (33 in ``ingress``). The reference model found no idle
word at a binding boundary in those runs. No proof excludes such a promotion at a binding boundary.

Layout
------

Both runs are ``make gds views`` on the main work tree, six threads, with the pins from ``flow/pins.tsv``.

.. list-table:: Flow figures, SS for setup and FF for hold
   :header-rows: 1

   * - Run
     - RTL
     - Cells after synthesis
     - Placed
     - core_clk setup at placement, tree, global route, final
     - Hold (final)
     - Cell area (um2)
   * - 32
     - release 1.3
     - 91,989
     - 54.4%
     - +69.4, +37.1, +22.9, +48.5 ps (S24's rebuild)
     - +10.6 ps
     - 15,504.4
   * - 33
     - second register ordered by age against the arbiter's
     - 91,598
     - 54.5%
     - +58.4, +32.6, +29.2, +40.8 ps
     - +10.6 ps
     - 15,480.9
   * - 34
     - release 1.4 (commit 8df4387)
     - 91,300
     - 54.5%
     - +83.7, +53.3, +48.9, +59.9 ps
     - +10.6 ps
     - 15,512.8

Both ended with 0 router violations, and run 34's views passed their summary. Run 34 took 10 minutes. Its
abstract has the same 452 pins, shapes and order as release 1.3's, compared pin by pin, and commit b911c4f takes
it as the committed view. The placed utilization of 54.5% sits at the edge of the floorplan check's band of 1.5
points around 53%, and the check passes. Sign-off's slack and electrical checks on run 34 (``--only
slack,electrical``) passed with +77.4 ps of setup and +8.7 ps of hold.

Not done
--------

No ECO on release 1.3's routed database was tried: the whole flow took 10 minutes and closed. The second
register's effect on the class 0 bound B rests on reasoning and on the bench, not on a proof.
