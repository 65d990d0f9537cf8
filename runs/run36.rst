Run 36: release 1.7, urgent takes ahead of posted writes
========================================================

An urgent take could be admitted past the ``u_qhead`` write of the command in Q2, and that write was posted and
went in the next cycle without a Q2 write, with no take admitted in that cycle. With container 4's class 0 request
take and its promotion admitted in consecutive cycles and container 9's request take admitted past the first of
them, the posted word waited behind the two following Q2 writes and then took the cycle in which the promotion take
of container 15, requested in every cycle, was due. The take went in one cycle late, and the boundary four cycles
after container 15's start gave an idle word while 64-byte packets stored long before waited (design review DR-49).
With one posted-write register held, an urgent take could not pass a Q2 write either.

The bench steps
---------------

Commit a172ab4 adds two steps to ``+test=take_wait``. ``posted_refill`` builds the case in seven arrangements
(container 9 at r+1 to r+3, container 15 requested in every cycle from r+3 to r+6). ``posted_deficit`` makes a
round-robin take of container 36 read its queue while the write of that queue's previous take is posted, at quanta
of 128 bytes, so that a deficit read from the macro ends a turn one packet early. The new run ``+test=posted_backlog``
is the case of DR-50 below. On the release 1.6 RTL, from a copy with the new testbench:

.. code-block:: text

   ERROR 1818.10 ns: container 15: idle word at 1481 with a stored packet ( class 1 packet 1 of 4 words stored at
                     1244 class 3 packet 4 of 12 words stored at 1268), previous packet 0 of class 1 and 4 words
                     started at 1477
   ERROR 2322.78 ns: container 15: idle word at 1894 with a stored packet (...), previous packet 15 of class 1 and
                     4 words started at 1890

These are cases 1 and 2 of ``posted_refill`` (container 15 from r+4 and from r+3). Case 2 gives two idle words, at
r+7 and r+8, and the reference model reports the first of a run. ``posted_deficit`` gave one idle word in each of
its three cases, because the take still waited behind the posted write, and ``take_wait`` failed on the same idle
words. At 64 containers ``posted_refill`` gave the same two errors.

The case fails in a window of one cycle of the stores' timing: with the class 0 packets stored at r-13, r-9, r-5
and r-1, where r is the cycle in which the script drives the request, it fails, and with every store one or two
cycles earlier or later it passes. Its first release is held at a pkt_clk phase of 0.6 to 0.9 ns after the core
edge, inside the 0.3 to 1.1 ns in which case 1 fails. In cases 5 and 7 no write is posted near r, so they pass on
any RTL, and in cases 3, 4 and 6 a write is posted at a cycle that holds no due take. The step checks that
containers 4, 9 and 15 start their class 1 packets in the planned cycles, but not the internal takes, so a change
of the append or arbiter timing could make case 1 pass without reaching a posted write. The class 1 packets of
container 15 are stored about 250 cycles before r.

The change
----------

Commit 4a01e62 gives the queue manager two posted-write registers, oldest first. An urgent take is admitted past a
Q2 write while at most one word is posted, and in a cycle without a Q2 write it goes ahead of the posted words,
which wait for the next cycle without a Q2 write or an urgent take. Neither rule applies while five returns are
queued or a register command has waited 31 cycles. A take whose queue's word is posted takes that word in Q1, deficit
included, and a Q2 write of the same queue still goes first. A posted word is dropped when Q2 writes its queue, so
the two words always belong to different queues.

A review of these rules, given the requirements and the specification, worked traffic through them cycle by cycle.
It found the return FIFO bound of 33 entries still holds, and that urgent takes of other containers made just before
a start can hold both posted words while Q2 writes in the cycle of the promotion's take (DR-50, open). It also found
four faults in the text of the specification (a claim about the cycles after the second posted word, the order of
Q2 forwarding and posted words, the take rate of section Port occupancy and the flop count), which were corrected
before the commit. ``+test=posted_backlog`` builds DR-50's case: container 20 gives one idle word at a binding
boundary while a packet stored 272 cycles before waits, on the release 1.6 RTL and on this one.

Results in the simulator
------------------------

.. list-table:: Testbench, release 1.6 RTL against release 1.7 RTL, same testbench
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
   * - ``posted_refill``, idle words at binding boundaries in cases 1 to 7
     - 1, 2, 0, 0, 0, 0, 0
     - 0 in every case
   * - ``posted_deficit``, cases 1 to 3
     - one idle word each
     - passes; a copy that takes the deficit from the macro word fails with 6 errors
   * - ``posted_backlog`` (``make bench-open``)
     - one idle word
     - one idle word
   * - bursts of starts, idle words for m = 0 to 11 (class 0 and class 1 alike)
     - 0 at every m
     - 0 at every m
   * - ``make bench-open``: class 0 packet lost, cycles stored before the request
     - 34, 29, 38
     - 34, 29, 38
   * - ``make bench-promotions``: request takes not admitted in their update, outside the limits
     - 22
     - 22 (12 in ``quanta``, 9 in ``turn_end``, 1 in ``ingress``)
   * - cells and flops after synthesis
     - 91,969 and 19,361
     - 92,608 and 19,435

On the release 1.7 RTL ``make bench`` passed its twelve runs, and ``make bench-64``, ``make bench-random-reset``,
``make bench-return-fill`` and ``make bench-bad`` (11 of 11) passed. ``make bench-stores-bad`` caught 46 of 46.
The ``take_wait`` run simulates 123.1 us against 119.4 us before the step ``posted_deficit`` and took 8.3 s in the
simulator either way. ``make model`` was not run again: the protocol models contain no ``u_qhead`` port and no
posted write (specification, section Pipeline model), and they did not change.

A probe bound into the block, not committed, counted the new events in the bench runs. Before the new steps, only
``return_fifo`` (short packets and the return FIFO's hold) admitted urgent takes ahead of posted words (65) or past
a Q2 write with one word posted (35), and no run made a take read a queue whose word was posted. With the steps,
``take_wait`` makes three such takes, one in each case of ``posted_deficit``. In ``return_fifo`` a posted word was
held for 19 cycles at the most, and 50 cycles found an urgent take behind two posted words and a Q2 write. Whether
a step still reaches its case after a change of the RTL's timing is seen only with the probe, since the bench reads
the ports: if the timing moved, ``posted_deficit`` would pass without reaching it. Its check covers the deficit;
a fault in the quantum, the forgiven bit or the taken count of a posted word is not aimed at.

Layout
------

Run 36 is ``make gds views`` on a work tree of the release 1.7 RTL, six threads, with the pins from
``flow/pins.tsv``, and took 21 minutes to GDS, while a rebuild of release 1.6 ran beside it.

.. list-table:: Flow figures, SS for setup and FF for hold
   :header-rows: 1

   * - Run
     - RTL
     - Cells after synthesis
     - Placed
     - core_clk setup at placement, tree, global route, final
     - Hold (final)
     - Cell area (um2)
   * - 35
     - release 1.5, and 1.6
     - 91,969
     - 54.5%
     - +40.0, +43.3, +25.4, +47.9 ps
     - +10.6 ps
     - 15,593.1
   * - 36
     - release 1.7
     - 92,608
     - 54.8%
     - +30.6, +27.3, +32.9, +16.4 ps
     - +10.6 ps (func), +8.7 ps (shift, hold report)
     - 15,658.9

The worst final path starts at ``map_req_valid``, whose input delay is 550 ps, and ends at the look-ahead block
flops of the descriptor unit (``u_prefetch.look_block``), 14 cells deep, with a NAND2 of the smallest size driving
a fanout of 8 in 75 ps. The Liberty view's setup requirement of ``map_req_valid`` grew from 301.8 to 409.3 ps at SS (integration
notes, section Changes from release 1.6). Sign-off's timing with ``--only slack,electrical`` on this layout gave
+30.7 ps setup at SS and +8.4 ps hold, against +66.2 and +9.1 ps for release 1.6.

Run 36 ended with 0 router violations and 106,219 cells, its views passed their summary, and the project's own
checks (``make checks``) passed on it: clock tree, utilization 55.8% routed and 54.8% placed, hold report, and the
floorplan and scan check at placement and after routing. Its abstract has the same size and the same 452 pins,
shapes and order as release 1.6's, compared pin by pin, and commit c60d550 takes it as the committed view. The
scan chains of core_clk hold 1,300 or 1,301 flops, and the pkt_clk chain is chain 10.

Not done
--------

No ECO on release 1.6's routed database was tried: the whole flow took 21 minutes and closed. No proof shows that a
posted word keeps no other urgent take out of its cycle inside the limits of the word selection rule; DR-50 shows
one case that does, and the rest rests on the specification's reasoning and the bench.
