Round-robin order of release 1.0 against the interface
======================================================

The interface specification, section Word selection, now states when the round robin makes each choice, when a
packet counts for it, and when a turn ends with its queue empty. A packet stored within ``B`` cycles of a choice
may count either way, and so may a packet stored near the boundary that follows the last packet of a turn. The
bench model therefore keeps, for each watched container, every round-robin state (pointer and three deficits)
that the rule allows. At each start of a class 1 to 3 packet it expands every free outcome of the choice that
the start serves, keeps the states that give the class the design started, and removes duplicates. A start that
no state allows fails with the line ``class K started at T where the round robin gives class J``. The set is
limited to 65,536 states, and a run that reaches the limit fails with its own line. The check was shown to fail
on a bad input (``make bench-bad``, ``+test=turn_end +inject=order``).

The model first restarted each container with zero deficits when a run began to watch it. On the RTL that judges a
turn end at its boundary, the order sweep of ``+test=single`` then failed with seeds 1 and 5 (``container 2: class
1 started at 60050 where the round robin gives class 2`` in Verilator). The one-word class 1 packets sent to
containers 0 to 39 before the sweep left their turns open with no boundary since, so the interface keeps their
positive deficit. A probe of the queue-state macro at the sweep (seed 1, containers 0 to 19) read a positive class
1 deficit on every container, 1,008 bytes (1,024 less 16) on most. The model now follows every container from a
core reset and checks only the watched ones. A quantum write to a queue that holds no packet, with no start of its
container during the access, clears a deficit that is not positive. Any other quantum write drops the container's
state until a boundary finds its classes 1 to 3 empty.
The sweep with requests alone now stores one container at a time, because with seed 1 four containers held 510 of
the 512 cells before their first request.

.. table:: Order sweep of ``+test=single`` on the turn-end RTL

   ================================================ ============ ============
   Result                                           Before       After
   ================================================ ============ ============
   seed 1, simulator and Verilator                  fails        passes
   seed 5, simulator and Verilator                  fails        passes
   orders checked in turn, seeds 1 and 5, simulator 274, 292     731, 745
   ``make bench-bad``                               7 of 8 fail  8 of 8 fail
   ``+test=rr_order``, simulator                    1 of 36 fail 1 of 36 fail
   ================================================ ============ ============

The bad input without the quanta limit now runs at the default period, where the turn-end RTL gives its idle
words. ``+test=rr_order`` printed the same 36 lines before and after, and ``+test=model +seed=1`` still fails in
the simulator on the matching of returns during a resync.

``+test=rr_order`` runs 36 configurations of classes 1 to 3, each class kept topped up while served: the
longest packet 128 or 192 bytes (packets of 64 bytes up to it), three sets of quanta, queue depths of one to
three packets per class, and one container requested in every cycle or two requested in turn. Each
configuration prints one RESULT line with its parameters, the boundaries checked, how many of them excluded
a stored class, and its verdict.

.. table:: Quanta of classes 1, 2 and 3

   ===== ======================= =======================
   Set   Longest packet 128      Longest packet 192
   ===== ======================= =======================
   0     65, 65, 65              97, 97, 97
   1     65, 96, 128             97, 144, 192
   2     128, 65, 96             192, 97, 144
   ===== ======================= =======================

Configurations are numbered in the order longest packet, quanta set, depth, containers. Containers are handed
out in turn from 0, so the last six reuse containers 0 to 5 after they have drained. With a depth of one
nearly every choice falls in a window, and only a few boundaries per configuration exclude a class.

Results
-------

Both runs used the bench of this commit on the RTL of release 1.0 (commit 53b587b, whose rtl/ is unchanged
since), seed 1. The simulator run is ``make bench-open``. The Verilator run used the bench binary that
``signoff run signoff/jurmala_shp.toml --only design,bench`` built, with ``+test=rr_order +period_ns=1.2214``
(2.98 s). The two simulators order events in the same cycle differently, so the traffic and the failing
configurations differ. The largest state set was 33,417 in the simulator and 24,452 in Verilator.

.. table:: Failing configurations

   ===== ======= ======= ===== ========== ============ =================================================
   No.   Longest Quanta  Depth Containers Simulator    Verilator
   ===== ======= ======= ===== ========== ============ =================================================
   9     128     set 1   2     13, 14     fails        fails
   20    192     set 0   2     30         fails        passes
   21    192     set 0   2     31, 32     fails        fails
   22    192     set 0   3     33         passes       fails
   23    192     set 0   3     34, 35     passes       fails
   27    192     set 1   2     40, 41     fails        fails
   29    192     set 1   3     43, 44     fails        fails
   33    192     set 2   2     1, 2       passes       fails
   35    192     set 2   3     4, 5       passes       fails
   ===== ======= ======= ===== ========== ============ =================================================

The simulator failed 5 of 36 configurations and Verilator 8 of 36. The first failure line of each:

.. code-block:: text

   simulator
    9  container 13: class 3 started at 15697 where the round robin gives class 1 (1 states: pointer 3 deficits -12 -27 -48)
   20  container 30: class 2 started at 31734 where the round robin gives class 3 (8 states: pointer 2 deficits -81 -58 -19; ...)
   21  container 32: class 1 started at 32725 where the round robin gives class 2 (1 states: pointer 3 deficits -97 -69 -54)
   27  container 40: class 2 started at 42860 where the round robin gives class 1 (1 states: pointer 1 deficits -58 -172 0)
   29  container 43: class 3 started at 45219 where the round robin gives class 1 (1 states: pointer 3 deficits -1 -81 -7)

   Verilator
    9  container 14: class 3 started at 15730 where the round robin gives class 2 (1 states: pointer 3 deficits -87 -21 -40)
   21  container 32: class 2 started at 32535 where the round robin gives class 3 (1 states: pointer 1 deficits -78 -111 -16)
   22  container 33: class 3 started at 34725 where the round robin gives class 1 (1 states: pointer 2 deficits -41 -68 -168)
   23  container 34: class 2 started at 35889 where the round robin gives class 3 (1 states: pointer 3 deficits -102 -176 -8)
   27  container 41: class 3 started at 42793 where the round robin gives class 1 (1 states: pointer 3 deficits -43 0 -16)
   29  container 43: class 3 started at 45163 where the round robin gives class 2 (1 states: pointer 3 deficits -118 -126 -6)
   33  container 1: class 3 started at 50834 where the round robin gives class 2 (6 states: pointer 2 deficits 0 1 0; ...)
   35  container 5: class 1 started at 54684 where the round robin gives class 2 (1 states: pointer 1 deficits -138 -77 -70)

In most of these lines the class the design started has a deficit deep below zero that it could only have
left behind if the debt of its last turn had been cleared. This is the pattern of ``+test=turn_deficit``,
which fails on the same RTL with ``container 7: class 1 started at 2109 where the round robin gives class 2
(pointer 3 deficits -900 -200 -200)``. The design decides that a queue ran empty when the choice leaves the
class, and the interface decides it at the boundary after the turn's last packet. The failures were not traced
further on that RTL. Both runs were kept in ``make bench-open`` and listed as open in signoff/pending until the
fixes below.

After the turn-end fixes
------------------------

The RTL that judges a turn end at its boundary (DR-32, 0329f66) passed ``+test=turn_deficit`` and failed one
configuration of ``+test=rr_order`` in the simulator: configuration 8, container 12 alone with quanta of 65, 96
and 128 bytes, an idle word at request 13217 (core_clk cycles) while a class 1 packet stored at 13191 waited.
Verilator failed configuration 2 the same way. A per-cycle trace of the descriptor, from a monitor bound into a
copy of the bench, showed the cause (DR-33): the head of class 1's next packet reached the descriptor in the cycle
of the boundary after class 1's last packet, and two updates of that cycle disagreed.

.. code-block:: text

   cyc 13199 | REQ(iss 13198) ... | HINT q12.1 cell1 BOUNDARY1 LATEHEAD1 lastk1 cur2 pos_reg 000 -> pos_next 001 turn_next 111
   cyc 13216 | TAKE1 q12.1 round1 double0 clear0 stored_def -95 quantum 65 base1 -30
   cyc 13217 | RES q12.1 cell1 empty0 ref1 ... TAKE2 q12.1 refused1
   cyc 13218 | REQ(iss 13217) ans1 startr0 wout0 ... slotr st0

The late head set the positive bit (keep the debt), and the boundary, reading the old bit, set the turn bit as
if the queue had run empty. Class 1 was promoted with its debt of 95 bytes, the take was refused, and requests
13217 to 13220 gave idle words. Every outcome that the interface allows gives a packet at 13217. With the fix
(4d9b677), a boundary that comes with a late head of its class leaves the bits as the late head set them.

.. table:: ``+test=rr_order`` on the three RTLs

   ========================= ========================= =========================
   RTL                       Simulator                 Verilator
   ========================= ========================= =========================
   release 1.0 (53b587b)     5 of 36 fail              8 of 36 fail
   turn-end (0329f66)        1 of 36 fail              1 of 36 fail
   release 1.1 (4d9b677)     0 of 36 fail, seeds 1-5   0 of 36 fail
   ========================= ========================= =========================

``+test=turn_deficit`` and ``+test=rr_order`` are now steps of ``+test=turn_end``, which S16 ran in Verilator on
the RTL and on both netlists, all passing. ``rr_order`` kept at most 49,020 round-robin states.

Not checked
-----------

Release 1.0's RTL was run with seed 1 only, and release 1.1's with seeds 1 to 5 in the simulator and seed 1 in
Verilator. Configurations with a depth of one check little, because the rule leaves nearly every choice free
there. The gate-level netlists ran ``rr_order`` only as a step of ``+test=turn_end`` in S16.

Surviving mutants
-----------------

Two tests in ``+test=turn_end`` kill mutants of the last sign-off draw, and ``--only mutants`` on the bench's
branch, with release 1.0's RTL, caught 29 of 30 over all modules and 17 of 20 in control logic. Steps of
``+test=ingress`` and ``+test=take_wait`` now kill mutants 108 and 109. Each was applied by hand to a copy of the
RTL and run in both simulators, because the mutant check cannot run while ``+test=single`` fails. Sign-off's
mutant check on release 1.1 (S16) then caught 29 of 30 over all modules and 19 of 20 in control logic, with
mutants 12 and 103 surviving.

* Mutant 6 (refill index) made the take arbiter pick container 44 when its pick wrapped round to 46. Container
  46 takes a class 0 and then a class 1 packet while 44 holds a taken packet with more behind it, and the mutant
  fails with ``queue 177: packet 69 left out of order``.
* Mutant 29 (next-class flag of container 38) read the turn-end flag of class 3 for class 2. A class 2 turn ends
  in debt with packets left just after class 3 ran empty, and the mutant fails the order check.
* Mutant 12 (register port closing): a new request can rise three reg_clk cycles after the acknowledge at the
  earliest, by when the core's falling acknowledge has passed its two-flop synchronizer, so no handshake inside
  the specified clock periods tells it apart. This rests on that timing argument; no tighter handshake was tried.
* Mutant 103 (positive bit of the selected container) only delays the round-robin choice to the request that
  leaves four words, which the interface's rule leaves free, and the late choice still leaves time for the
  candidate. ``turn_end`` and ``quanta`` passed with it.
* Mutant 108 (commit slot of the cell writer) reads 2 for 3 in the slot compare of commit entry 3. When a
  packet ends with two link writes (its last link and its first link with the append) while the commit queue
  holds two entries, entry 3 takes a second copy of the last link, and the packet never reaches its queue. The
  queue holds two entries at a packet's end only while the link write buffer of the head's macro stays full,
  which needs a read of that macro in every cycle. The step ``link_stall`` of ``+test=ingress`` makes it: 24
  containers start 128-byte packets in consecutive cycles, and each reads ahead the link of its second cell in
  pair 1, while 60 one-word and three-cell packets arrive into empty queues. The first cells of the 24 packets
  lie in pair 0, so its bank queues stay busy and the arriving cells take pair 1 too. Twelve rounds start the 24
  containers at offsets 3 cycles apart. A probe of the simulator's run saw the design take the two link writes
  at entries 2 and 3 seven times. With the mutant, both simulators fail the run with ``traffic did not drain,
  3 cells held`` and then ``queue 109: packet 1695 left out of order``.
* Mutant 109 (held promotion) keeps a promotion out while the promotion register waits and the arbiter's
  register is empty, where the design moves it into the arbiter's register at once. The slot is then left for
  the arbiter to pick in the next cycle, so the take comes one cycle late. Containers 13 and 14 start 64-byte
  class 0 packets two cycles apart, and container 15 is requested in every cycle from the next one. The take of
  13 blocks the promotion of 14 with its queue-state write, and 15's promotion then waits behind it. The burst
  ahead of 15 is one start, so the interface allows no idle word. The design gives none, and with the mutant
  ``+test=take_wait`` fails with ``container 15: idle word at 19037 with a stored packet``.

Mutant 0 of the draw on the RTL with the turn-end boundary (``boundary_here`` of container 3 held low) leaves the
turn and positive bits of a class as its last take set them. A class whose queue runs empty in debt is then passed
over at its next visit, where the interface clears the debt. The last step of ``+test=turn_end`` kills it. Every
container gets quanta of 64 bytes, and one class sends a single 128-byte packet, so its turn ends at -64 with its
queue empty at the boundary after it. Two 64-byte packets of the next class and then one of the first class are
stored well after that boundary, and the first class must start between the two. With the mutant the other class
started twice:

.. code-block:: text

   container 3: class 2 started at 86011 where the round robin gives class 1 (classes so far 1 2 2, 1 states: pointer 2 deficits 0 0 0)

The same mutant applied by hand to the RTL fails this step in the simulator and in Verilator, and the step passes
on the unchanged RTL in both. With the mutant, configuration 34 of ``rr_order`` (container 3) fails as well.
``--only mutants`` on this bench caught 46 of 50 mutants, with mutant 0 caught in ``turn_end`` and mutants 12,
103, 108 and 109 surviving, on a bench that did not yet hold the tests for 108 and 109 above.

Bursts of starts
----------------

The interface's limit Bursts of starts (DR-27) is a step of ``+test=take_wait``. While it runs, the bench model
lets a container give at most ``m`` idle words with a stored packet in the 40 requests after a start that
follows starts of ``m`` other containers in consecutive cycles, and none for ``m`` of 0 or 1. A further idle
word fails with ``idle word N at T in the 40 requests after a burst of m starts``. Outside the step the model
keeps the stricter rule, so the other runs judge idle words as before.

The step repeats the interface's directed simulation. For each ``m`` from 0 to 11, containers 1 to ``m`` hold
two 64-byte packets each and start one in consecutive cycles, and container ``m + 1`` holds ten and is requested
in each of the next 40 cycles. Class 0 runs first and class 1 second. A count that differs from the interface's
table fails the run. A last round starts container 13, leaves a cycle, and starts 14 just ahead of 15, which
must give no idle word (mutant 109).

.. table:: Idle words of container m + 1 in its 40 requests

   ======= == == == == == == == == == == == ==
   m       0  1  2  3  4  5  6  7  8  9  10 11
   ======= == == == == == == == == == == == ==
   class 0 0  0  2  1  4  0  6  6  8  0  10 10
   class 1 0  0  2  1  4  0  6  6  8  0  10 10
   ======= == == == == == == == == == == == ==

Both simulators gave these counts, the same as the interface's table: ``make bench`` in the simulator and
``signoff run signoff/jurmala_shp.toml --only design,bench --out build/so_bench`` in Verilator, seed 1, on the
head's RTL. The last round gave no idle word, and the run printed

.. code-block:: text

   RESULT bursts of starts, class 0: idle words after 0 to 11 starts 0 0 2 1 4 0 6 6 8 0 10 10
   RESULT bursts of starts, class 1: idle words after 0 to 11 starts 0 0 2 1 4 0 6 6 8 0 10 10
   RESULT bursts of starts: a start two cycles before a burst of one gave 0 idle words
   RESULT bursts of starts: 94 idle words inside the limit

The bound was seen to fail on a bad input: ``+test=take_wait +inject=burst_bound`` allows one idle word less
(``make bench-bad``) and fails with ``container 3: idle word 2 at 10945 in the 40 requests after a burst of 2
starts, which allows 1``. A copy of the bench whose table gives 2 for ``m`` of 3 failed with ``bursts of starts,
class 0: 3 starts gave 1 idle words, the interface's table 2``.

The two steps lengthen their runs in Verilator from 12 to 24 us (``take_wait``, 0.9 s) and from 48 to 66 us
(``ingress``, 2.1 s). The twelve runs took 22.9 s together. Only seed 1 was run, and the gate-level netlists
were not run with the new steps.
