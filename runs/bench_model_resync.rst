Credit returns around a packet reset in the bench model
=======================================================

``+test=model`` with seed 1 failed in the simulator and passed in Verilator. The cause was the bench model's
rule for returns that arrive while a reset or resync has suspended the credit invariant, not the RTL and not a
race. Step 15 of the run resets the packet domain under traffic on container 12 (queues 49 and 51). Within this
window the model gave each return to the oldest waiting packet of its queue with the same cell count, and kept
every waiting packet until 200 ns after the last resync. Only then did it drop the packets that left before
their queue's absolute value (plus 100 ns) and require a return for the others.

Packets 1832 and 1834 of queue 51 left while ``pkt_rst_n`` was low. Their returns are replaced by the resync that
follows the release (the interface specification, section Resets), and none came. After the second resync,
which followed the discard of the packet that the reset cut, packet 1840 of the same queue left with 18 cells,
as packet 1832 had. Its return went to packet 1832, so packet 1840 stayed waiting with a return that was owed.
A trace of the credit port, the model's departures and its list of waiting returns (seed 1, simulator) shows
the sequence:

.. code-block:: text

   46661.83 ns  packet reset falls (released at 46701.83)
   46687.49 ns  left packet 1832 queue 51 cells 18
   46694.82 ns  left packet 1834 queue 51 cells 3
   46854.79 ns  absolute queue 51 cells 64   (first resync, queue 0 at 46792.51, queue 255 at 47103.87)
   47269.56 ns  absolute queue 51 cells 64   (second resync, queue 0 at 47207.29, queue 255 at 47518.65)
   47605.21 ns  left packet 1838 queue 51 cells 5
   47608.72 ns  return queue 51 cells 5      waiting q51/p1832 q51/p1834 q51/p1838
   47665.09 ns  left packet 1840 queue 51 cells 18
   47668.77 ns  return queue 51 cells 18     waiting q51/p1832 q51/p1834 q51/p1840, given to p1832
   47718.81 ns  window closes: p1834 dropped (left before 47369.56), p1840 kept
   47739.94 ns  ERROR credit return for queue 49 ahead of an older packet of queue 51
   47754.39 ns  ERROR credit return for packet 1840 of queue 51 missing

In the simulator, seeds 2, 4 and 6 failed the same way, with the wrong packet found as a missing return, a
return ahead of an older packet, or a cell count that does not match. Verilator passed seed 1 and failed seed 5
the same way. There, packet 1828 of queue 49 (8 cells) left at 46702.15 ns, 0.32 ns after the release, and got
no return. Its entry took the return of packet 1832, and so on down the queue, until packet 1837 was reported
missing when the window closed at 47304.03 ns.

The two simulators run the same traffic up to step 13 of the run and differ from there. In that step the test
waits at ``posedge pkt_clk`` until the engine has driven eight words and then drops ``core_rst_n`` in the
same time step. The simulator ran the engine's block first, so the test saw the eighth word at 38246.79 ns and
dropped the reset at once. A simulator that wakes the test first sees seven words and drops the reset one
pkt_clk cycle later. Which order Verilator took was not traced. Both orders are legal, so the bench has a race
there. It only decides which traffic a seed gives, and the failure comes from the model's rule with either.

Fix
---

Returns come in the order in which the packets left (section Credit return). Inside the window a return
therefore also settles every packet ahead of it in the model's list, which gets no return. In the trace, the
return of packet 1838 settles packets 1832 and 1834, and the return of packet 1840 then finds its own packet. A
packet settled this way that left 100 ns or more after its queue's last absolute value owed a return. The model
reports it when the window closes (``credit return for packet N of queue Q missing, a packet that left after it
was returned first``).

A return that the window gave to a packet left before its queue's absolute value may instead have been for a
later packet of the same queue and size. When such a return arrived after the later packet left, that packet
no longer needs a return of its own. Its credit is still checked by the credit invariant, which is exact
there. Each run prints how often the window used these two rules. In seed 1 of ``+test=model`` in the
simulator, the window matched 8 returns and settled 2 packets (1832 and 1834). The second rule was not used.

Bad inputs
----------

``+test=return_fifo +inject=lost_return`` dropped the first return outside a window, 34 ns before a resync
command, with the return still due. The resync may replace such a return, and the old model reported it only
through the same mismatch, naming packet 329, whose return had arrived. ``+inject=lost_return`` now holds the
first return of a queue that is not withheld. If a window opens before the return is due, the window gets it
late and the next return is held. Otherwise the return is lost. In ``return_fifo`` every such return is followed
by a window, so the case now runs in ``+test=resync``, where it fails with ``credit return for packet 5 of queue
49 missing`` and with the credit invariant. ``+inject=window_return`` loses a return that a window owes.
``return_fifo`` fails with ``credit return for packet 151 of queue 37 missing`` during the payoff, and
``model`` fails with the new line for packet 1837.

Results
-------

Before is the bench of c26ed5a and after is the bench of e7210ac. Both ran on the RTL of release 1.1, and rtl/
is unchanged. The Verilator runs before the fix used a copy of the old bench with trace prints added, built
like ``make bench-verilator``. The bench-bad figures are for the simulator.

.. table:: Bench runs

   ========================================== ================= =================
   Run                                        Before            After
   ========================================== ================= =================
   ``make bench``, simulator, seed 1          10 of 11 pass     11 of 11 pass
                                              (``model`` fails)
   ``make bench``, simulator, seed 5          11 of 11 pass     11 of 11 pass
   ``make bench-verilator``, seed 1           11 of 11 pass     11 of 11 pass
   ``make bench-verilator``, seed 5           10 of 11 pass     11 of 11 pass
                                              (``model`` fails)
   ``+test=model``, simulator, seeds 2 to 4   2, 4, 6 fail      all pass
   and 6 to 8
   ``make bench-bad``                         9 of 9 fail       11 of 11 fail
   ========================================== ================= =================

Not checked
-----------

The rules were checked on the traffic of these runs only. No run used the second rule (a later packet of the
same queue and size), so it has not been seen to act. ``+test=link_overflow`` (``make bench-open``) was not
run. ``make bench-64``, ``bench-random-reset``, ``bench-return-fill`` and the gate-level netlists were not run
with this bench.

The race of step 13 was left in place. The test could poll the engine at the falling edge of pkt_clk instead,
but that changes the traffic of every run that waits for the engine, so it is left for a change of its own.
