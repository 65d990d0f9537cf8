Jurmala-shp interface
=====================

jurmala-shp stores packets from the packet engine in a buffer of 512 cells of 32 bytes
and answers every request of the ODU4 mapper with one 128-bit word, six core_clk cycles
after the request. Packets are kept in 256 queues. Queue ``q`` belongs to container
``q[7:2]`` and class ``q[1:0]``. Class 0 has strict priority at packet boundaries and
classes 1 to 3 share a container by deficit round robin. The engine is paced by credits of
one cell each, and the mapper by GMP word counts, one per container and frame.

This document gives everything seen at the ports and registers. A testbench is written
from it alone.

Conventions
-----------

Cycle ``n`` of a clock is the period that ends at its rising edge ``n``. An input driven
in cycle ``n`` is sampled at that edge. Every input is registered at the boundary and
every output comes straight from a flop, so an output changes only just after a rising
edge of its own clock. A signal is said to be high in a cycle when it is high at the edge
that ends the cycle.

Fields of a bus whose valid signal is low are 0 (``egr_*`` with ``egr_valid`` low,
``cred_*`` with ``cred_valid`` low, ``csr_rdata`` with ``csr_ack`` low). Unused register
bits read as 0.

``CONTAINERS`` is the only parameter of ``jurmala_shp`` (default 48, legal 48 to 64). A
container or queue is *served* when its container number is below ``CONTAINERS``.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

========== === ========= ==========================================================
Port       Dir Period    Use
========== === ========= ==========================================================
core_clk   in  1.2214 ns buffer, queues, scheduler, egress and registers
pkt_clk    in  1.1111 ns ingress and credit ports
reg_clk    in  5.0 ns    register port front end
core_rst_n in            reset of the core domain, active low
pkt_rst_n  in            reset of the packet domain, active low
reg_rst_n  in            reset of the register front end, active low
========== === ========= ==========================================================

The three clocks are asynchronous to each other. Each reset is asserted asynchronously and
released through a synchronizer of its own domain, except that the core samples
``pkt_rst_n`` on core_clk (section Resets).

Packet ingress (pkt_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

========= === ==== ===========================================================
Port      Dir Bits Use
========= === ==== ===========================================================
ing_valid in  1    a word is transferred in this cycle
ing_sop   in  1    first word of a packet
ing_eop   in  1    last word of a packet
ing_bytes in  4    valid bytes of the last word, 0 for 16, ignored on other words
ing_queue in  8    queue of the packet, read from the first word only
ing_data  in  128  word data, byte 0 in bits 7 to 0
ing_ready out 1    the engine may send
========= === ==== ===========================================================

Credit return (pkt_clk)
~~~~~~~~~~~~~~~~~~~~~~~

========== === ==== ==========================================================
Port       Dir Bits Use
========== === ==== ==========================================================
cred_valid out 1    a credit message in this cycle
cred_init  out 1    1 for an absolute value, 0 for cells returned
cred_queue out 8    queue of the message
cred_cells out 10   cells returned, or the absolute credit
========== === ==== ==========================================================

Mapper (core_clk)
~~~~~~~~~~~~~~~~~

================= === ==== ======================================================
Port              Dir Bits Use
================= === ==== ======================================================
map_req_valid     in  1    one word is requested
map_req_container in  6    container of the request
map_cnt_valid     in  1    a GMP word count for the next frame
map_cnt_container in  6    container of the count
map_cnt_words     in  10   words for the next frame, at most 956
map_frame         in  1    first cycle of a frame
================= === ==== ======================================================

Egress (core_clk)
~~~~~~~~~~~~~~~~~

============= === ==== ==========================================================
Port          Dir Bits Use
============= === ==== ==========================================================
egr_valid     out 1    a word answers the request of six cycles before
egr_idle      out 1    the word is an idle word
egr_sop       out 1    first word of a packet
egr_eop       out 1    last word of a packet
egr_bytes     out 4    valid bytes of a last word, 0 for 16, 0 on other words
egr_container out 6    container of the request
egr_data      out 128  word data, 0 in an idle word
============= === ==== ==========================================================

Registers (reg_clk)
~~~~~~~~~~~~~~~~~~~

========= === ==== =============================================================
Port      Dir Bits Use
========= === ==== =============================================================
csr_req   in  1    request, held until acknowledged
csr_write in  1    1 for a write
csr_addr  in  12   word address
csr_wdata in  32   write data
csr_ack   out 1    acknowledge, one cycle
csr_rdata out 32   read data with csr_ack, 0 for a write
========= === ==== =============================================================

Test
~~~~

========= === ==== =============================================================
Port      Dir Bits Use
========= === ==== =============================================================
test_mode in  1    0 in function, 1 in test (reset synchronizers follow their pins)
scan_en   in  1    scan shift enable, 0 in function
scan_in   in  16   scan chain inputs, ignored in function
scan_out  out 16   scan chain outputs, without meaning in function
========= === ==== =============================================================

Packet ingress
--------------

A word is transferred in every pkt_clk cycle in which ``ing_valid`` is high. A packet is
1 to 8,192 bytes, so 1 to 512 words and 1 to 256 cells. ``ing_sop`` marks its first word
and ``ing_eop`` its last word (both on a one-word packet). The queue is taken from the
first word and the length from the last, ``16 * (words - 1) + ing_bytes`` with 0 read as
16. A packet of ``w`` words uses ``ceil(w / 2)`` cells. Every bit of every word is sent on
the egress port as received, bytes beyond ``ing_bytes`` in the last word included.

The engine may drive a word in cycle ``n + 1`` only if it sampled ``ing_ready`` high at
the end of cycle ``n``. After the first edge at which it samples ``ing_ready`` low, it may
still send at most four words, in the four cycles that follow that edge, and then sends
nothing until it samples ``ing_ready`` high again. Each fall that follows a high sample
allows four words again.

============ ========= ===== ===== ===== ===== ===== ===== =====
pkt_clk      n         n+1   n+2   n+3   n+4   n+5   n+6   n+7
============ ========= ===== ===== ===== ===== ===== ===== =====
ing_ready    1         0     0     0     0     0     0     1
ing_valid    1         1     1     1     1     0     0     0
sent words   any       skid  skid  skid  skid  none  none  none
============ ========= ===== ===== ===== ===== ===== ===== =====

In this example the engine samples ``ing_ready`` low at the end of cycle ``n + 1``, sends
its four words of skid in cycles ``n + 2`` to ``n + 5`` and may send again from cycle
``n + 8``, having sampled ``ing_ready`` high at the end of ``n + 7``.

The ingress FIFO holds 64 words. ``ing_ready`` is low whenever eight or fewer entries are
free, and also during any reset of the packet or core domain, during initialization,
during every resync and until the first resync after a core or packet reset has completed
(register bit ``STATUS.INGRESS_OPEN``). Words sent under the rule above are never lost.

Ingress time
~~~~~~~~~~~~

Every packet needs an append to its queue, and the queue manager admits an append at most
once in two core_clk cycles, and only in a cycle in which it admits no take. With packets
of 64 bytes or more, the core domain takes one word from the FIFO in every core_clk cycle
in which one is there, except in a cycle in which a bank write queue or a link write buffer
is full, or in which the commit queue is full behind an append that waits for room in the
link write buffers. ``B`` below allows four cycles for these waits. A look-ahead read gives
way to a drain of its macro's full write buffer, so an append waits at most eight cycles
unless containers whose look-ahead reads were deferred are requested in consecutive cycles
(design review DR-35). A bank write queue can stay full while containers start packets in
turn, one a cycle, on one bank (design review DR-39). The longest append wait in the
testbench was 3 cycles, in ``+test=link_overflow``. Shorter packets are taken at the append
rate, so one-word packets for 24 containers at the engine's full rate are taken at about
one word in three cycles. Words held back stay in the FIFO, and ``ing_ready`` falls only
when the FIFO fills.

The *ingress time* of a word is the first core_clk edge after it was sampled on the pins,
or one core_clk cycle after the ingress time of the word sent before it, whichever is
later, plus the cycles for which the core's take of the word from the FIFO was held back
by the waits and the append rate above. With packets of 64 bytes or more and none of those
waits it is the first of the two times alone. A packet is *stored* at the ingress time of
its last word. Bounds below that speak of a packet stored some cycles before an event
count core_clk cycles from that time.

Credit return
-------------

One credit is one cell. The engine keeps a credit per queue and starts a packet only when
that credit and its own count against the 512-cell buffer both cover the whole packet.
``cred_valid`` is high for one cycle per message, at most one message per cycle, without
back-pressure.

``cred_init = 0``
    ``cred_cells`` are added to the credit of ``cred_queue``.
``cred_init = 1``
    The credit of ``cred_queue`` is now exactly ``cred_cells``.

When the last word of a packet leaves on the egress port, its cells return as one message
(``cred_init = 0``) within 64 pkt_clk cycles, outside resets, resyncs and the payoff of a
lowered allowance (section Word selection). During that payoff every return passes through
a return FIFO of the block that holds at most 33 returns at 48 containers, and a return
comes within 128 pkt_clk cycles. Returns appear in the order in which the
packets left, also during a resync. Over any interval the port sends at most one message
per core_clk cycle, plus the messages already waiting at its start. A return of zero cells
is not sent. A packet's cells count against its queue, in the credit, in ``OCCUPANCY`` and
in a resync's value, from the ingress of its first word until its last word leaves. These
are the cells that the queue *holds* below.

Resync
~~~~~~

A resync sends one absolute message for every queue, in increasing queue number from 0 to
255. The value for a served queue is its allowance (the register of its class) less the
cells that the queue holds, and 0 when it holds more than its allowance. An unserved queue
gets 0. A resync runs:

- when software writes 1 to ``COMMAND`` bit 0 (a command during a resync starts one more
  resync after it ends, and further commands before then are merged),
- after the packet domain leaves a reset, once the core domain has finished initializing,
- after the words discarded following a reset have ended (section Resets).

A reset of either domain ends a resync in progress, and no message of it is sent after the
reset. The resync that follows the reset replaces it.

A resync first holds ``ing_ready`` low, takes the words of skid and empties the FIFO.
Cells held by a queue then include every word sent to it, with a partly filled cell counted
as one cell, and the open packet's words so far. Messages are then sent, and ``ing_ready``
may rise after the last one. A resync that no reset interrupts ends within 4,096 core_clk
cycles of the acknowledge of its command, or of the event that started it. Returns for other queues may be interleaved with the absolute
messages. Receiving its absolute message, the engine subtracts from it the cells of its
own open packet that it has not yet sent (the words still to come, less a half cell that
is already counted). At an absolute message ``v`` of a queue whose allowance is ``A``, the
engine sets its count of that queue's cells to ``A - v`` plus the cells of its open packet still to be sent when
``v`` is above 0, and keeps its own count otherwise. Cells withheld in a payoff leave that
count only at a later resync that gives the queue a value above 0.

The messages of one queue keep this invariant. Once every message in flight has arrived,
``C + R = max(0, A - H)``, where ``C`` is the engine's credit for queue ``q``, ``R`` the
cells of the engine's open packet for ``q`` still to be sent, ``A`` the allowance that the
last resync sent and ``H`` the cells that ``q`` holds. The invariant is suspended from a
reset to the end of the resync that follows the discard after it. A packet that leaves during a resync is therefore either counted
in its queue's absolute value or returned after it. A queue that holds more than ``A``
gets returns only for the cells that bring it below ``A``, so the engine's credit never
exceeds ``A``. A write to an allowance register changes nothing on the credit port until
the next resync.

Mapper and egress
-----------------

Latency
~~~~~~~

A request (``map_req_valid`` with ``map_req_container``) in core_clk cycle ``n`` is
answered in cycle ``n + 6``, always, by one of:

=========================================== ========= ======== ===========================
Request                                     egr_valid egr_idle data
=========================================== ========= ======== ===========================
no request                                  0         0        0
unserved container (protocol error)         0         0        0
served container without word credit        0         0        0
credit, no packet word ready                1         1        0
credit, packet word                         1         0        next word of the container
=========================================== ========= ======== ===========================

Each answer with ``egr_valid`` high spends one word of credit. ``egr_container`` is the
request's container whenever ``egr_valid`` is high. ``egr_sop``, ``egr_eop`` and
``egr_bytes`` describe the packet word as on ingress.

============= ===== ===== ===== ===== ===== ===== =====
core_clk      n     n+1   n+2   n+3   n+4   n+5   n+6
============= ===== ===== ===== ===== ===== ===== =====
map_req_valid 1     0     0     0     0     0     0
egr_valid     0     0     0     0     0     0     1
============= ===== ===== ===== ===== ===== ===== =====

Requests for one container may come in every cycle, and each sees the effect of the one
before it.

Word counts and frames
~~~~~~~~~~~~~~~~~~~~~~

Each container has a word credit, spent by requests, and a pending count. A count
(``map_cnt_valid``) sets the pending count of its container to ``map_cnt_words``. A
second count in the same frame replaces the first. A count above 956 is taken as 956 and
counted in ``COUNT_OVERRUNS``. A count for an unserved container is ignored and counted in
``PROTOCOL_ERRORS``.

``map_frame`` marks the first cycle of a frame (956 cycles apart in normal operation). In
that cycle every container's pending count becomes its credit, the pending count is
cleared, and the credit left from the old frame is dropped and added to
``DROPPED_CREDIT``. A container with no count in a frame therefore has no credit in the
next. The block relies on no particular frame length.

Between two ``map_frame`` cycles, the words answered with ``egr_valid`` high for a
container equal the smaller of its requests and its credit.

Word selection
~~~~~~~~~~~~~~

Words of one queue leave in the order in which the packets were stored, and every packet
leaves whole, word after word, before the container starts another. A container never
gives an idle word inside a packet. At a packet boundary of a container (a request that
finds no packet in progress) the block starts:

1. the oldest class 0 packet of the container, if there is one,
2. otherwise a packet of classes 1 to 3 chosen by deficit round robin,
3. otherwise an idle word.

The rule binds for a packet stored at least ``B`` core_clk cycles before the boundary,
at a boundary at least four cycles after the request that started the container's
previous packet. A class 0 packet stored at least ``B`` cycles before a packet boundary
of its container wins that boundary, and a container with any such packet gives no idle
word there. ``B`` is 24 cycles, as
derived in the Jurmala-shp specification, section Request loop. For packets stored later,
or at a boundary that comes sooner, the choice is free among the stored packets and an idle
word. A boundary whose choice counted a packet stored less than ``B`` cycles before it may
give idle words until that packet starts.

The rule has three limits, and at a boundary inside any of them the choice is also free:

* Short packets. The rule binds only while every packet that the block has started, on
  any container, in the 1,024 core_clk cycles before the boundary is 64 bytes or more.
  Every take of a packet reads and writes the queue-state macro, which has a single
  port, so the block takes at most one packet in two cycles, while a container
  requested in every cycle with packets shorter than 64 bytes can start one in each
  cycle. Once short packets stop, the takes that they left waiting (two slots a
  container) are made up at one in two cycles beside new packets of 64 bytes or more,
  which take at most one in four; the window covers that for 64 containers with
  margin. Packets shorter than 64 bytes are stored and sent whole and in order, and
  their credit is returned, as for any other packet.
* Payoff of a lowered allowance. The rule does not bind while a queue holds more cells
  than its allowance, or in the 1,024 core_clk cycles after the last such queue comes
  within its allowance. After a resync that finds a queue above its allowance, the block
  withholds that queue's returns until it is paid off (section Credit return), and
  while five or more returns wait for that in the block's return FIFO, it starts no
  packet on any container, so that the FIFO has a fixed bound and no return is lost.
* Bursts of starts. Every start of a stored packet needs a take of the queue-state
  macro, and that macro admits one take in two cycles. When ``m`` other
  containers start packets in consecutive cycles just before a container starts
  a packet, the take that refills the container's slot can wait behind theirs,
  and a container requested in every cycle with 64-byte packets can then give
  idle words at its following boundaries while packets are stored. The rule does
  not bind at the container's boundaries in the 40 requests after that start.
  The limit applies for ``m`` of 2 or more. Inside it class 0 priority is not
  kept and at most ``m`` idle words are given. The block makes the refill take
  again at each request of the container, ahead of the takes of the burst, and
  the testbench run that checks this limit counts no idle word. In that run,
  ``m`` containers start one 64-byte packet each (class 0, and class 1 in a
  second round) in consecutive cycles, and the next container is then requested
  in each of 40 cycles with ten 64-byte packets of the same class stored. Both
  rounds gave the same counts.

  ===== == == == == == == == == == == == ==
  m     0  1  2  3  4  5  6  7  8  9  10 11
  idle  0  0  0  0  0  0  0  0  0  0  0  0
  ===== == == == == == == == == == == == ==

The block does not keep the rule in four cases, which lose no data (design review DR-35,
DR-39, DR-40 and DR-50, and the specification, section Open points): when containers whose
look-ahead reads were deferred are requested in consecutive cycles, when containers
starting packets in turn read one bank in every cycle while its write queue is full,
when urgent promotions of containers requested twice in a row keep a take for another
container's packet waiting, and when containers with takes waiting are requested in the
two cycles before another container starts a packet, which can cost that container up to
two idle words at its next boundaries. In the testbench's cases of the second and third, a class
0 packet stored 34 and 29 cycles before a boundary lost it, where ``B`` is 24, and in its case of
the fourth, a container requested in every cycle gave one idle word while a packet stored 272
cycles before waited.

Deficit round robin runs per container in its surplus form. A pointer visits the classes
1, 2 and 3 that have a stored packet, in turn. When the pointer reaches a class its quantum
(``QUANTUM`` of its queue, in bytes) is added to its deficit. The class then starts packets
while its deficit is positive, each charging its length in bytes, and its turn ends when
the deficit is no longer positive or its queue holds no further packet. A class whose
deficit is still not positive after its quantum starts no packet in that visit and keeps
the quantum, so it gets its quantum again at its next visit and starts packets at the
first visit after which its deficit is positive.

The round robin makes each choice ahead of the boundary that it serves. When a container
starts a packet of classes 1 to 3, the choice for its next packet of these classes is
made at that start: whether the class goes on with its turn, and otherwise which class
the pointer reaches next. When the class may go on (its deficit is still positive after
the charge) but no further packet of it counts, and the packet has six words or more, the
choice waits until the request for word ``w - 4`` of a packet of ``w`` words, after which
four words remain. A choice that finds
no class with a packet that counts is made again when a packet of classes 1 to 3 is
stored. For a choice, a packet counts when it was stored at least ``B`` cycles before the
request at which the choice is made, and does not count when it is stored after the
boundary at which the chosen packet starts. A packet stored in between may count or not.
Class 0 packets between the two boundaries change nothing in the choice.

A turn ends with its queue empty when the queue holds no packet at the boundary that
follows the last packet of the turn. For this, a packet stored at least ``B`` cycles
before that boundary keeps the queue non-empty, one stored after it does not, and one
stored in between may count either way. The deficit of a class whose turn ends with its
queue empty is cleared, so its next turn starts from its quantum alone. The deficit of a
class whose turn ends with a packet in its queue is kept, positive or not, and its next
turn adds the quantum to it. A kept deficit above the quantum counts as the quantum, so a
turn starts with a deficit of at most twice the quantum.

Over any interval throughout which two classes ``i`` and ``j`` of one container each hold
a packet stored at least ``B`` cycles earlier, and outside the three limits above, their
bytes ``S`` started in the interval satisfy
``|S_i / Q_i - S_j / Q_j| <= 3 + M / Q_i + M / Q_j``, with ``Q`` the quanta and ``M`` the
longest packet of either queue. A class that runs empty can lose the rest of a positive
deficit, and a class whose packet is stored within ``B`` cycles of a boundary can wait
one more visit, so the bound is not kept across such a point. A class whose turn ends
with a positive deficit and a packet in its queue keeps at most one quantum of that
deficit, and the bound is not kept across such a turn end or in the class's next turn,
which can start with twice the quantum.

Throughput
~~~~~~~~~~

The block sends one data word per request for backlogged containers with packets of 64
bytes or more, in any calendar, including one container requested in every cycle, outside
the three limits of the word selection rule above. The
egress port then carries 128 bits at 818.7 MHz (104.8 Gb/s).

Registers
---------

Handshake
~~~~~~~~~

Every access is a four-phase handshake on reg_clk:

========= ======== ========= ========= ============================
reg_clk   r        r+1 .. a  a+1       a+2
========= ======== ========= ========= ============================
csr_req   1        1         0         0, or 1 for the next access
csr_ack   0        0, 1 in a 0         0
========= ======== ========= ========= ============================

``csr_req`` rises with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and they stay
stable until ``csr_ack``. ``csr_ack`` is high for exactly one cycle (``a``), with
``csr_rdata`` valid in that cycle and 0 for a write. ``csr_req`` falls in cycle ``a + 1``
and stays low for at least one cycle. A write takes effect in the core before its
acknowledge. Outside resets and initialization an access is acknowledged within 64
reg_clk cycles.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reads of other addresses give 0 and writes there are
ignored. Writes to read-only registers are ignored. Reset values are those after a core
reset and its initialization.

======= =============== ==== ======= ====== ==============================================
Address Name            Bits Access  Reset  Meaning
======= =============== ==== ======= ====== ==============================================
0x000   COMMAND         0    w, r    0      write 1 starts a resync, reads 1 while one runs
0x001   STATUS          0    r       1      INIT_DONE, queue-state initialization finished
0x001   STATUS          1    r       0      RESYNC_BUSY, a resync runs or is waiting
0x001   STATUS          2    r       0      INGRESS_OPEN, a resync has completed since the
                                            last core or packet reset
0x002   FREE_CELLS      9:0  r       512    free cells, where a cell of a packet being
                                            sent counts as free once both its words
                                            have been read
0x003   CONTAINERS      6:0  r       param  the CONTAINERS parameter
0x004   ALLOWANCE0      9:0  rw      0      cells per queue of class 0
0x005   ALLOWANCE1      9:0  rw      0      cells per queue of class 1
0x006   ALLOWANCE2      9:0  rw      0      cells per queue of class 2
0x007   ALLOWANCE3      9:0  rw      0      cells per queue of class 3
0x008   PARITY_ERRORS   15:0 r, wc   0      link words read with a parity error
0x009   PROTOCOL_ERRORS 15:0 r, wc   0      protocol errors (section Protocol errors)
0x00A   COUNT_OVERRUNS  15:0 r, wc   0      word counts above 956
0x00B   DROPPED_CREDIT  15:0 r, wc   0      words of credit dropped at map_frame
0x00C   DROPPED_PACKETS 15:0 r, wc   0      packets dropped for want of a free cell
0x010   QUEUE_SELECT    7:0  rw      0      queue for QUANTUM and OCCUPANCY
0x011   QUANTUM         13:0 rw      1024   quantum in bytes of the selected queue
0x012   OCCUPANCY       9:0  r       0      cells held by the selected queue
======= =============== ==== ======= ====== ==============================================

The counters saturate at 0xFFFF, and a write of any value clears one (``wc``). An event is
seen by a read that starts 256 core_clk cycles or more after it. ``QUANTUM`` and
``OCCUPANCY`` are reached through the queue manager and cover every queue, served or not.
``OCCUPANCY`` counts the cells of the queue's stored packets until each packet's last
word leaves, and is exact when no packet of the queue is stored or sent in the 256
core_clk cycles around the access.
``FREE_CELLS`` is 512 whenever the block has held no packet for 256 core_clk cycles.

``QUANTUM`` must be at least half the longest packet that its queue receives, and 4,096
bytes or more covers every packet length. The block adds at most two quanta to a class
before it chooses the class, so a smaller quantum can leave a new turn without a positive
deficit, and a boundary of the container can then give idle words while a packet of
classes 1 to 3 is stored. Packet order and credit are still kept. A quantum of 0 is not
allowed, and its effect is left open. A write to ``QUANTUM`` also clears the deficit of
its queue if the deficit is not positive, so the next turn of the queue starts from the
new quantum.

Protocol errors
---------------

Each event below adds one to its counter and has the outcome given.

=================================== ================ ==========================================
Event                               Counter          Outcome
=================================== ================ ==========================================
request for an unserved container   PROTOCOL_ERRORS  answered with egr_valid low
count for an unserved container     PROTOCOL_ERRORS  ignored
packet for an unserved queue        PROTOCOL_ERRORS  discarded without a cell or credit
first word while a packet is open   PROTOCOL_ERRORS  open packet dropped, its cells freed
                                                     without credit, the new packet taken
word while no packet is open        PROTOCOL_ERRORS  discarded through the next last word,
                                                     counted once for the words that it
                                                     discards. A first word ends the
                                                     discard and starts a packet.
packet longer than 512 words        PROTOCOL_ERRORS  dropped, cells freed without credit,
                                                     rest discarded through the last word
packet that finds no free cell      DROPPED_PACKETS  dropped, cells freed without credit,
                                                     rest discarded through the last word
count above 956                     COUNT_OVERRUNS   taken as 956
link word with a parity error       PARITY_ERRORS    the word is sent as read
=================================== ================ ==========================================

The discard that follows a reset (section Resets) is not counted. A request without credit is not an error. Words sent against the skid rule, and packets
sent without credit, are not detected as such. They can overflow the FIFO or the buffer,
and the block then stays consistent but the words concerned can be lost. Every dropped or
discarded packet is dropped whole, and no part of it leaves on the egress port.

Resets
------

Each reset must be held low for at least 40 ns, with all three clocks running. The figure
is eight reg_clk cycles, the slowest clock, and covers the reset synchronizers and the
register handshake in flight, as derived in the Jurmala-shp specification, section Minimum
length.
The resets may be asserted and released in any order and at any time.

The core takes ``pkt_rst_n`` through two flops on core_clk. Its registers take the packet
reset at the third or fourth rising edge of core_clk after ``pkt_rst_n`` falls (2.4 ns to
4.9 ns later) and leave it at the third or fourth edge after ``pkt_rst_n`` rises. For the
core to take it, ``pkt_rst_n`` must be low for at least eight core_clk cycles, which the
40 ns cover. Every other reset, and ``pkt_rst_n`` in the packet domain, is asserted
asynchronously and released through a synchronizer of its own domain.

============ ====================================================================
Reset alone  Effect
============ ====================================================================
core_rst_n   Every queue, descriptor, credit, pending count, register and counter
             is cleared and every packet in the block is lost without credit. The
             ingress and credit FIFOs are emptied from both sides. After the
             release the queue-state macros are initialized in 256 core_clk cycles
             (``INIT_DONE``). A core reset also resets the packet side, so a
             resync with every allowance 0 runs by itself once initialization
             ends and ``ing_ready`` then rises with no credit. Software writes the
             allowances and commands a resync.
pkt_rst_n    The ingress and credit FIFOs are emptied. A packet not yet stored is
             discarded and its cells freed without credit. Stored packets are still
             sent, and their returns are replaced by the resync that follows the
             release.
reg_rst_n    The register front end is cleared. An access already passed to the core
             completes there, and its acknowledge is not given. A
             write open when the reset fell may or may not take effect.
============ ====================================================================

During a reset the ports behave as follows.

============ =============================== ================================ ====================
Port         core_rst_n low                  pkt_rst_n low                    reg_rst_n low
============ =============================== ================================ ====================
ing_*        ignored, ing_ready low          ignored, ing_ready low           no effect
cred_*       cred_valid low                  cred_valid low                   no effect
map_*        ignored                         no effect                        no effect
egr_*        all 0                           no effect                        no effect
csr_*        request held, no csr_ack        no effect                        ignored, csr_ack low
============ =============================== ================================ ====================

An output of the reset's own domain reaches its reset value within two cycles of the
reset falling. While ``core_rst_n`` is low, an acknowledge already on its way can still
appear on ``csr_ack`` within four reg_clk cycles of the fall. ``ing_ready`` and ``cred_valid`` reach 0 within four pkt_clk cycles of
``core_rst_n`` falling, and a credit message in that window is still a valid message.

After ``core_rst_n`` rises, the map inputs are ignored and every request is answered with
``egr_valid`` low until initialization ends, at most 264 core_clk cycles after the
release. From then on requests, counts and frames are taken as in normal operation, and
credit starts at the first ``map_frame``. A register request that is open, or that rises,
while the core is in reset or initializing is acknowledged after initialization.

After ``pkt_rst_n`` rises, a resync starts once the core has finished initializing. A
packet stored 32 core_clk cycles or more before ``pkt_rst_n`` fell is kept, and a packet
whose words are still in the FIFO when ``pkt_rst_n`` falls is discarded. Any other packet
is either sent whole or discarded.

After ``reg_rst_n`` rises, a request may rise in the first reg_clk cycle and is
acknowledged normally. The requester must hold ``csr_req`` low while ``reg_rst_n`` is low.

After a core or packet reset, the words that arrive before a first word are discarded
through the next last word (the engine may go on with the rest of the packet it was
sending). A first word ends the discard and starts a packet. This discard is not a protocol error, and a further resync follows once it ends,
so the engine's credit again matches the cells held.

Requests that meet
------------------

Where two requests reach one address or resource, the outcome is as follows.

================================================ =============================================
Requests                                         Outcome
================================================ =============================================
count and request for one container, one cycle   independent: the request spends the current
                                                 credit and the count sets the pending count
``map_frame`` and a request, one cycle           the request is served from the new credit
``map_frame`` and a count, one cycle             the count is pending for the following frame
two counts for one container in one frame        the later one is kept
requests for one container in successive cycles  each sees the one before
append and take on one queue                     a packet stored while its queue is served is
                                                 sent whole, once and in queue order, and the
                                                 boundary it wins is free within ``B``
link read and buffered write of one cell         the read returns the written link, seen at
                                                 the ports as packets sent intact
bank read and cell write on one bank             the read goes first and the write waits, so
                                                 egress and ingress each keep one word a cycle
register access and command on one queue         either order: OCCUPANCY reads the value before
                                                 or after the command, and a QUANTUM write
                                                 applies from the first quantum added after
                                                 its acknowledge, or from the one before, and
                                                 clears the deficit it finds if that is not
                                                 positive
resync and packet completion on one queue        either order, with the credit invariant kept
resync and write to an allowance register        the resync sends the old or the new value for
                                                 each queue not yet sent
resync command while a resync runs               one further resync follows
counter event and clearing write, one cycle      the order is free
credit return and absolute message, one cycle    one waits for a later cycle, with the credit
                                                 invariant kept
================================================ =============================================
