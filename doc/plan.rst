=========================
Jurmala-shp specification
=========================

Jurmala-shp is the egress shaper between the packet engine and one ODU4
line-side mapper. Packets arrive as 128-bit words on ``pkt_clk`` and are stored
in a shared buffer of 512 cells of 32 bytes. They are kept in 256 queues (64
container numbers of four classes) and leave one word per ``core_clk`` cycle,
six cycles after the mapper names a container. The parameter ``CONTAINERS``
sets how many containers are served, 48 by default and up to 64. Sizes below are given for 48, with the figures for
64 beside them. Class 0 has strict priority at packet boundaries, and classes 1
to 3 share by deficit round robin. Each queue returns
its cells to the engine as credits, so the block never drops a packet that the
engine was allowed to send.

The block is one flat level, ``jurmala_shp``, on ASAP7 with ten SRAM macros. Its
ports, registers and the behaviour seen at them are specified in the Jurmala-shp
interface specification, which this document does not repeat.

Data flow
=========

Ingress words are written into two dual-clock register files (``u_ing_lo`` and
``u_ing_hi``, 64 bits each) with a 64-entry sideband array in packet-domain
flops. The cell writer in the core domain reads one word per cycle, allocates a
cell at every even word of a packet, writes each word into its bank through a
four-entry write queue per bank, and writes the cell links that the refill unit
will read. When a packet is complete, the cell writer hands an append command to
the queue manager.

The queue manager executes append, take and maintenance commands in order in one
pipeline. A take reads the first link of the queue's head packet and hands the
packet to the descriptor of its container as a candidate. The request loop picks
the word to send for every mapper request, promotes candidates to the current
packet, and asks for the next take. The refill unit reads the links of a packet
ahead of the request loop. The egress unit turns the bank read into the egress
word, and the credit unit returns the cells of each sent packet.

Memories
========

.. table:: SRAM macros

   ================== ================== ============ ========================= ===================
   Instance           Macro              Words x bits Use                       Clock
   ================== ================== ============ ========================= ===================
   u_bank0 to u_bank3 fakeram_256x128    256 x 128    cell data                 core_clk
   u_link0, u_link1   fakeram7_256x32    256 x 32     cell links                core_clk
   u_qhead, u_qtail   fakeram_256x64     256 x 64     queue state               core_clk
   u_ing_lo, u_ing_hi fakeregfile_64x64  64 x 64      ingress FIFO data         pkt_clk write,
                                                                                core_clk read
   ================== ================== ============ ========================= ===================

Each kind sits behind its wrapper (``shp_bank_ram``, ``shp_link_ram``,
``shp_queue_ram`` and ``shp_ingress_ram``). Read data is registered in the macro
and valid in the cycle after the read. The banks, link macros and queue-state
macros have one port, and their users are scheduled so that no cycle holds two
accesses. The register files have a write port on ``pkt_clk`` and a read port on
``core_clk``, and an entry is read only after its write pointer has crossed. The
behavioural models in ``rtl/sram`` write the whole word, where the kit's
fakeram model ORs a write into the old word. The kit gives each macro a LEF
abstract and one timing model, which the flow uses at every corner, so the
figures below that rest on the macros (the bank access time, hold at the macro
pins, their area and their power) are estimates.

Cell buffer
===========

A cell is 256 bits, held as two words. Banks 0 and 1 form pair 0 and banks 2 and
3 form pair 1. Cell ``c`` (nine bits) lives in pair ``c[8]`` at address
``c[7:0]``, with word 0 in the even bank and word 1 in the odd bank of the pair.

Each pair has a 256-bit free map with a free count and a ready free address.
The ready address is the lowest free address of the pair. It is taken out of the
map when it is loaded, and a new one is loaded in the cycle in which the cell
writer takes it. At the first word of each cell the cell writer takes the ready
address of the pair with more free cells (pair 0 when the counts are equal). A
pair in which either bank write queue holds two or more words is passed over
while the other pair's queues hold fewer, and a pair without a ready address is
never chosen.

The request loop releases a cell with the read command of its last word (cycle
n+2 in the egress pipeline), and the free map takes it back in n+3, when the read
is already in the bank address register. The earliest word of a new owner enters
a bank write queue at the end of n+5, after the read has been compared with that
queue, so the early release cannot pass a new word to the old read.

Each bank has a write queue of four entries (address and 128 data bits). The
oldest entry writes its bank in any cycle in which the read pipeline does not
read that bank. Reads never wait, so egress keeps one word per cycle even when
one pair is full and every write goes to the pair being read. A read is compared
in n+5 with every entry of its bank's queue and with a write held in the bank
register, and the newest matching word replaces the macro's data. A packet can
therefore be appended, taken and read while some of its words still wait in a
queue.

Words for one bank arrive at most every second cycle, so a queue fills only when its bank is read
in nearly every cycle for eight cycles, which needs several containers reading
that bank in turn. The cell writer then holds its word and the ingress FIFO
absorbs the wait. A container's words alternate between the even and odd bank
of a pair, so every bank is idle at least once in every 49 cycles and no queue
waits forever.

Link store
==========

Link words
----------

``u_link0`` and ``u_link1`` hold the 32-bit link of every cell, in the macro of
the cell's pair at the cell's address. Parity is even over the whole word. A
link read with odd parity increments PARITY_ERRORS and is used as read.

.. table:: First-cell link word

   ======== ===================================================================
   Bits     Field
   ======== ===================================================================
   8:0      next cell of the packet (0 for a one-cell packet)
   17:9     first cell of the queue's next packet, or the cell's own number
            until an append writes it
   30:18    packet length in bytes minus one
   31       parity
   ======== ===================================================================

.. table:: Link word of cell 2k (k of 1 or more) before the last cell

   ======== ===================================================================
   Bits     Field
   ======== ===================================================================
   8:0      next cell
   17:9     cell after next (0 when there is none)
   30:18    zero
   31       parity
   ======== ===================================================================

Cells are counted from 1 within the packet. The refill reads only the first link
and the links of the even cells before the last one. No other link is written,
and those words hold whatever an earlier owner left.

A packet can never follow itself in its queue, so a next-packet field equal to
the cell's own number means that no packet has been appended behind it. This
replaces a valid bit, for which the word has no room.

Link writes
-----------

In a packet of n cells, the cell writer writes the link of cell 2k when cell
2k+2 is allocated, or at the end of the packet when n is 2k+1. The first cell's
link is written at the end of the packet, when the length is known, with the
packet's own first cell in the next-packet field. These writes pass in order
through a commit queue of four entries. The first-cell link and the append
command leave it together, once the link store accepts the write and the queue
manager's append register is free. The append does not wait for the bank write
queues, because a bank read takes a word that is still queued.

The queue manager writes a first-cell link once, when a packet is appended behind
it, from the copy of that word in ``u_qtail``.

Write buffer and reads
----------------------

Each link macro has a write buffer of four entries (address and word). Writes are
presented at most two per cycle per macro (one from the queue manager, one from
the cell writer) and enter the buffer at the end of the cycle. The oldest entry
is written into the macro in a cycle in which the macro is not read.

The cell writer presents a write only when its buffer has at least two free
entries. The queue manager writes in stage 1 of an append, one cycle after the
append is admitted, into the macro of the queue's tail cell, which only the tail
word read in stage 0 names. An append is therefore admitted only when both
buffers have at least two free entries (``link_room``). Each buffer then holds at
most two entries in the cycle of admission and at most three in the next, since
the cell writer adds at most one, and admissions are at least two cycles apart,
so the manager's write always finds a free entry. Release 1.1 admitted appends
without this check, and a run of reads that kept a buffer from draining lost the
manager's write (DR-34).

An append waits for ``link_room`` only while a buffer holds three or four
entries. Such a buffer takes no write of the cell writer and drains one entry in
each cycle in which its macro is not read. While a buffer holds three or more
entries, a new look-ahead request on its macro is deferred, as a waiting take
defers it (section Look-ahead deferral), so the macro is left free for the
drain or for a take. Reads of one macro in consecutive cycles are then a take
and the look-aheads that cannot be deferred, and the append wait is bounded in
section Look-ahead deferral. While an append waits, the commit queue stops the
cell writer after at most three more writes, the ingress FIFO takes the
engine's words, and ``ing_ready`` falls only if the wait outlasts the 56 free
entries above its threshold, about 50 core_clk cycles. Credit returns are not
delayed, because a return command goes whenever the append cannot. The request
loop and its six-cycle latency are unchanged, since ``link_room`` enters only
append admission.

In the cycle after its macro access, a read is compared with every entry that
was in its macro's buffer during the access, and the newest matching entry
replaces the macro's word. A buffer entry does not drain in a cycle in which its
macro is read, so none can leave between the access and the compare. A stale
link therefore cannot be read, even when the buffer holds two writes to one
address (the cell writer's first link and the queue manager's next-packet
update, or the writes of a cell's old and new owner).

Each macro serves one access per cycle, in this order of priority:

#. a look-ahead read, which was reserved in the cycle before,
#. a take read of the queue manager,
#. the oldest write of the buffer.

The refill reserves at most one look-ahead read per cycle, and the queue manager
admits a take only when the look-ahead register has not reserved the take's
macro for the following cycle. Every read is therefore made in the cycle for
which it was planned, and no link read waits at the macro.

Queue manager
=============

Queue-state words
-----------------

.. table:: ``u_qtail`` word of queue q

   ======== ===================================================================
   Bits     Field
   ======== ===================================================================
   8:0      first cell of the tail packet
   40:9     copy of the tail packet's first-cell link word
   50:41    cells received, cumulative modulo 1,024
   63:51    zero
   ======== ===================================================================

.. table:: ``u_qhead`` word of queue q

   ======== ===================================================================
   Bits     Field
   ======== ===================================================================
   15:0     deficit in bytes, two's complement
   29:16    quantum in bytes (1024 after initialization)
   39:30    cells taken, cumulative modulo 1,024
   49:40    withheld cells (returns still owed to a lowered allowance)
   50       forgiven (a quantum write found the deficit not positive)
   63:51    zero
   ======== ===================================================================

The head of a queue is not kept in the queue-state macros. The descriptor of the
container holds the first cell of each queue's next packet (its next head), and
the queue manager keeps two 256-bit flop maps: ``untaken`` (the queue has a
packet that no take has handed out) and ``withhold`` (the queue owes withheld
cells). The occupancy of a queue is the difference of the two counts plus the
cells of its packets held in the descriptor. A queue never holds more than 512
cells, so counts of ten bits give the difference exactly.

Commands
--------

.. list-table:: Queue manager commands (Q0 is the admission cycle)
   :header-rows: 1
   :widths: 14 26 28 32

   * - Command
     - Q0
     - Q1
     - Q2
   * - append (q, P, L, n)
     - ``u_qtail`` read
     - Newest state by forwarding. If ``untaken`` is set, the tail's link is
       written (the copy with next packet P). ``untaken`` is set.
     - ``u_qtail`` written (tail, link copy, received + n). If the queue was
       empty, the next head P goes to the descriptor.
   * - take (q, Z, turn, double, clear)
     - ``u_qhead`` read
     - Link macro access for Z. If the take starts a new turn, the quantum is
       added to the deficit as read, or twice the quantum when the turn was
       owed (``double``), and the deficit counts as zero when the take carries
       ``clear`` or the forgiven bit is set. The sum is limited to twice the
       quantum.
     - The link word arrives and the candidate goes to the descriptor. The next
       head is the next-packet field if that differs from Z, else ``untaken``
       is cleared. ``u_qhead`` written (deficit less the length, cells taken,
       forgiven bit cleared). A refused take writes only the credited deficit
       and clears the forgiven bit, and the slot gets its next head back. A
       refused take never counts as emptying its queue, also not for an
       append in Q1.
   * - sweep (q)
     - ``u_qtail`` and ``u_qhead`` read
     - counts taken from the words as read, with the cells of the descriptor,
       the return FIFO and the open packet
     - Absolute message written. ``u_qhead`` written (withheld) only when the
       withheld count changes.
   * - return (q, n)
     - ``u_qhead`` read
     - newest state by forwarding
     - ``u_qhead`` written (withheld less n), the rest of n sent as a return
       message
   * - quantum (q, value)
     - ``u_qhead`` read
     - newest state by forwarding
     - ``u_qhead`` written (quantum). A deficit that is not positive gets the
       forgiven bit, so the next turn starts from zero, and the descriptor then
       sets the turn bit of the class.
   * - read (q)
     - ``u_qtail`` and ``u_qhead`` read
     - quantum, counts and descriptor cells to the register block
     -

The initialization after a core reset writes both words of every queue, one
queue per cycle, for 256 cycles, before any command is admitted.

Admission and forwarding
------------------------

One command enters Q0 per cycle. A command that reads ``u_qtail`` is not admitted
in a cycle in which the command in Q2 writes ``u_qtail``, and likewise for
``u_qhead``, with one exception. An urgent take is admitted in such a cycle when
at most one posted write is held and the word written belongs to another queue or
is written by a quantum command. The Q2 write then goes into the posted-write
registers, which hold two words in the order of their writes.

Posted words are written, oldest first, in cycles without a Q2 write. While one
is held, only an urgent take reads ``u_qhead``, and an urgent take is admitted in
a cycle without a Q2 write ahead of the oldest posted word, which then waits for
the next such cycle. A posted write therefore never takes the cycle in which an
urgent take is due. Such a take is kept out only by two held words with a Q2
write in the same cycle, or by a Q2 write of its own queue by a return command or
a sweep (section Take timing and the class 0 boundary). Neither rule for
urgent takes applies while the return FIFO holds five or more returns or a
register command has waited 31 cycles, so that the posted words are written first.

A take that reads a queue whose word is posted has read the word from before
that write, so in Q1 it uses the posted word in place of the word read. This
covers a take admitted past a quantum write of its own queue and a take whose
queue's last take still has its write posted. A posted word is dropped when Q2
writes the same queue again, because that word was formed by forwarding from it,
so the two posted words always belong to different queues. For a quantum write of
the take's own queue this happens at the latest when the take itself reaches Q2.
A word that Q2 writes to the take's queue in its Q1 cycle goes before a posted
word, as for every command (below).

A take is not admitted when its link macro is reserved for the next
cycle. The order of priority is: takes (in the order of the take registers,
section Slots), register commands, appends, return commands, then sweeps. No
take is admitted while the return FIFO holds five or more returns, and an append
then waits while a return command is ready, so that the returns go first (section
Resync). A sweep is admitted only when no
append waits and no return is ready. A register command is admitted only when
the return FIFO holds nothing, no other register command is in Q1 or Q2, and its
queue-state words are not written in that cycle, and forwarding covers the
commands in Q1 and Q2. It goes ahead of takes once it has waited 16 cycles, so
that a steady stream of takes cannot hold it off, and a take then waits one
cycle. An urgent take still goes first until the
command has waited 31 cycles. Appends
wait in an append register of their own, which takes the next append from the
cell writer in the cycle after it empties.

A command in Q1 replaces the word it read with the word that the command in Q2
writes to the same queue. The ``untaken`` map is written at the end of Q1 by an
append and at the end of Q2 by a take, and the append wins when both address one
queue in one cycle. An append in Q1 treats the queue as empty when the take in
Q2 of the same cycle finds no next packet. Without this forwarding, the append
writes the link of a packet that has already left and its own packet is never
taken (the pipeline model finds this in 183,000 states).

The deficit of a take needs no forwarding from Q2, because a queue has at most
one take in Q0 to Q2 and only takes change it, but it comes from a posted word
like the rest of the word. The quantum and the forgiven bit of a take are
forwarded like the rest of its word (section Round-robin choice). The sweep's
counts are taken as read, without forwarding, on purpose (section Resync).

A take admitted in cycle t reads its link in t+1 and delivers the candidate at
the end of t+2, so the descriptor can start the packet from t+3. Every append
ahead of the take in command order has presented its link write by then, and the
read returns it from the buffer.

Port occupancy
--------------

At one 64-byte packet in and one out every four cycles, each packet costs one
append (one read and one write of ``u_qtail``) and one take (one read and one
write of ``u_qhead``). Each queue-state macro is then busy two cycles in four
(50%). The link macros see the first-cell link write, the next-packet update
and the take read, three accesses in eight macro cycles. Because a take blocks
the admission of another take two cycles later, the queue manager admits two
takes in four cycles, which is one take per packet of 64 bytes or more at full
rate. Urgent takes admitted past a Q2 write or ahead of a posted word can make
more for a few cycles (section Take timing and the class 0 boundary).

First-cell release
------------------

A candidate is built from its take's own link read, so a packet cannot be sent,
and its first cell cannot return to the free map, before the queue manager has
executed its take. Every append ahead of the take has written its link before
the take reads it, and an append behind the take writes the link only while the
queue still has an untaken packet, which is then the tail. The rule that a
first cell returns only after its take and every append queued ahead of it
therefore holds by construction and needs no gate at the free map.

Descriptors
===========

Bit list
--------

.. table:: Descriptor of one container

   ========================================================= ======
   Field                                                     Flops
   ========================================================= ======
   word credit of the current frame                          10
   pending word count for the next frame                     10
   current packet valid, class                               3
   words left in the packet                                  9
   word within the cell                                      1
   end-word byte count                                       4
   packet cells (for the return message)                     9
   current cell and three further cells                      36
   further cells named, one bit each                         3
   cells of the packet not yet named                         8
   look-ahead outstanding, cells asked for, window position  4
   class 0 slot: state, class, first cell, second cell       22
   class 0 slot: length in bytes minus one                   13
   round-robin slot: state, class, first and second cell     22
   round-robin slot: length in bytes minus one               13
   next head and valid, classes 0 to 3                       40
   positive deficit, classes 1 to 3                          3
   turn bit, classes 1 to 3                                  3
   skip bit, classes 1 to 3                                  3
   round-robin pointer                                       2
   **total**                                                 **218**
   ========================================================= ======

Synthesis removes the class of the class 0 slot, which is constant, so 216 flops
a container remain: 10,368 for 48 containers and 13,824 for 64. The trial
synthesis ran on the RTL before the turn and skip bits, and its 10,536 flops in
``u_prefetch`` at 48 containers are exactly the 210 flops a container of that
RTL with 456 flops of request, read command, return and frame registers. The
turn and skip bits add 288 flops at 48 containers, which no synthesis has
counted yet. Each container has one clock gate,
enabled by any write to the container or by the synchronized core reset.
Descriptors exist only for served containers. The order of the take registers
(section Slots) adds three flops in the refill unit, the second promotion
register 22 and the express register 21, and the return FIFO of 33
entries (section Return FIFO) 450 in the queue manager, and the ran-empty bit of
each descriptor 48. The two posted-write registers of the queue manager
(section Admission and forwarding) add 148. The synthesis of the current RTL
counts 19,435 flops (run 36).

Slots
-----

Each slot (class 0, and round robin for classes 1 to 3) is in one of the states
below. Only the round-robin slot uses WAIT, which takes the fourth code of the
two state bits, so the bit list is unchanged.

.. table:: Slot states

   ======== ================================================================
   State    Meaning
   ======== ================================================================
   EMPTY    no packet in the slot
   PENDING  a take for the slot is registered or in the queue manager
   READY    first and second cell and length known, so the packet may start
   WAIT     the class of the current packet may go on with its turn but has
            no next packet yet, and the next class is chosen later
            (section Round-robin choice)
   ======== ================================================================

An EMPTY slot whose queue has a valid next head requests a take. The next head
of a class is delivered by a take (the next-packet field of the packet it took)
or by an append to an empty queue (the appended packet).

Takes reach the queue manager by four registers. A promotion registers the take
of its own slot's next head in the same update, and the slot goes straight to
PENDING. A promotion is made when one of the two promotion registers is empty,
or when both hold takes and the take arbiter's register is empty with no slot to
pick. These conditions use registered state only, because the admission of a
take in that cycle depends on the request take below. The promotion uses the
first promotion register when that is free or its take is admitted in that
cycle, the second promotion register otherwise, and the arbiter's register when
both promotion registers keep their takes. The take of the second moves up into
the first when the first empties. Without a promotion the slot goes to EMPTY
with its next head kept, and requests its take like any other.

The update of a request takes an EMPTY slot of the requested container whose
queue has a valid next head, class 0 first, as the take arbiter would pick it.
This request take is offered to the queue manager in the same cycle, and the
express register holds it when it is not admitted then. It reaches the
descriptor as the pick of its cycle, so the arbiter picks nothing in that cycle,
and the slot goes to PENDING in the following update. No request take is made
while the express register holds one, or for a container that the pick of the
cycle before names. The take arbiter registers one of the requesting slots,
class 0 slots first and containers in rotation, one cycle before admission, and
the chosen slot goes to PENDING in the following update. Its pick depends on
registered state alone.

An urgent take is offered first, and otherwise the older take. A take is urgent
from the first cycle in which its container is requested while it waits,
because that container may reach its next boundary within three requests. A
request take is urgent from its first cycle, and only the urgent takes of the
other registers, which are older, go ahead of it. The
first promotion register is older than the second. The take of the second
counts as younger than the arbiter's take, also after it moves up, so it goes
ahead of the arbiter's take only while it is urgent and the arbiter's take is
not. An arbiter's take therefore waits for one older promotion at most. A
register waits while a look-ahead has reserved its link macro, and the others
are then offered.

Round-robin choice
------------------

The round-robin slot serves classes 1 to 3 in surplus deficit round robin. Every
take of these classes charges the packet's length in bytes, and one cycle after
its candidate it sets two bits of its class in the descriptor. The positive bit
tells that the new deficit is positive. The turn bit tells that one more quantum
would make it positive, and the descriptor sets it when a turn of the class ends
with its queue empty, because that deficit counts as zero at the next turn. The
descriptor also keeps
a skip bit for each class, which is set when a turn of the class was passed over
and its quantum is owed. A core reset sets every turn bit and clears every skip
bit, because the deficits are then zero and the quanta 1024 bytes.

A class is eligible for a new turn when it has a valid next head and its turn
bit or its skip bit is set. When the slot empties, it takes:

#. the current class, if it has a valid next head and its positive bit is set,
   which continues the turn,
#. otherwise the first eligible class in rotation order, the two following
   classes first and then the current class,
#. otherwise the first class in rotation order with a valid next head.

The take of the second or third case starts a new turn and adds the quantum to
the deficit before the length is charged. It adds twice the quantum when the
class's skip bit is set, and in the third case, in which every class with a
packet is visited once and the first one also gets its next quantum. Every other
class with a valid next head that the choice passes over gets its skip bit set,
and the chosen class's skip bit is cleared. A class whose skip bit is set is
always eligible, so at most one quantum is ever owed, and it is paid at the
class's next take. The shares are therefore those of the surplus deficit rule.
The doubled quantum is a shift of the quantum, so the adder in Q1 is unchanged.
Beside the adder, the deficit as read is compared with the quantum, or with zero
when the quantum is doubled, and a larger deficit selects twice the quantum in
place of the sum. A new turn therefore starts from at most twice the quantum,
32,766 bytes at the largest quantum, so the 16-bit deficit cannot wrap, and a
turn limited in this way is never refused.

A take that starts a new turn and still finds the deficit not positive takes
nothing. It writes the credited deficit back, leaves ``untaken`` and the next
head as they are, and the slot returns to EMPTY and chooses again. A class ends
its turn with a deficit above minus its longest packet, because the deficit was
positive before the last charge. One quantum then suffices when the turn bit is
set, and two quanta suffice whenever the quantum is at least half the longest
packet, so no take is refused in that case. The interface specification
therefore requires every quantum to be at least half the longest packet of its
queue (section Register map). A quantum written since the last take of its queue
would leave the turn bit of the old quantum, so a QUANTUM command also sets the
forgiven bit of a deficit that is not positive. The next turn then starts from
zero with the new quantum, which is positive. In the cycle after the command
leaves Q2 the queue manager raises ``forgiven_valid`` with the queue on
``positive_queue``, and the descriptor sets the turn bit of the class, so the
class is eligible at the pointer's next visit. The command gives up at most one
longest packet of debt per write.
A take in Q1 has read its queue word before the write of a QUANTUM command of
the same queue in Q2. It therefore takes the quantum and the forgiven bit from
that command's registers. A take that was admitted past the posted write of such
a command takes both from the posted word instead. A take that starts a turn uses and clears the bit, and
a take that continues a turn writes it back unchanged, so the next turn starts
from zero with the new quantum (design review DR-38).

The deficit of a class whose queue holds no packet at the boundary after the
last packet of its turn is cleared at its next turn, and that of a class whose
queue still holds a packet there is kept, and counts for at most one quantum at
the class's next turn. The choice that ends a turn is made
before that boundary, at the start of the last packet or four words before its
end, so the descriptor leaves the turn end open until the boundary. Until then
the class field of the current packet names the class whose turn is ending. The
boundary writes the class of the next packet there, or 0 for an idle word, and
a request without word credit is no boundary. A next head of the ending class
that reaches the descriptor before the boundary (an append to its empty queue)
keeps the deficit, in one of two ways:

* When the choice moved the pointer to another class, the positive bit of the
  ending class tells whether its queue holds a packet, because nothing reads it
  as a sign while the class is not current. The choice sets it from the next
  head, and an arrival before the boundary sets it. At the boundary a clear
  positive bit also sets the turn bit, since the next turn then starts from a
  cleared deficit, and the take of that turn carries ``clear``.
* When the pointer stays on the class (no class had a packet at the choice, or
  both take registers were held), the choice sets the ran-empty bit and an
  arrival before the boundary clears it. The positive and turn bits keep the
  values of the class's last take meanwhile, so an arrival with a positive
  deficit continues the turn at the arbiter's pick. At the boundary a set
  ran-empty bit clears the positive bit and sets the turn bit, and a later pick
  of the class clears the deficit. A pick of another class before the boundary
  hands the turn end over to the first case.

A packet stored ``B`` cycles before the boundary has its next head in the
descriptor 17 cycles after it is stored at the latest (section Request loop),
so it always keeps the deficit. A promotion that starts a new turn of the
current class keeps the deficit, because the queue holds the packet being
taken. A turn that continues keeps the charged deficit. ``+test=turn_deficit``
covers a class whose next packet arrives during the last packet of its turn.

A packet starts and empties the round-robin slot together. When its class may go
on with its turn (positive bit set) but has no valid next head, and the packet
has more than four words left after its first, the slot goes to WAIT instead of
choosing. The choice is then made in the update that leaves four words of the
packet, as a promotion would be at the start of a packet of five words: the
current class continues if its next head has arrived by then, and otherwise the
next class is chosen and the current class loses its positive bit. A packet of
the class stored during the long packet therefore continues the turn. In every
other case the next class is chosen when the packet starts. The turn of a class
continues only for a packet whose next head reached the descriptor before that
choice, and when the choice finds no valid next head of the class it clears the
class's positive bit, so the next take of the class starts a new turn.

The change of class needs one link read, because the next heads of all classes
are held. The positive and turn bits of a take reach the descriptor one cycle
after the candidate, because their comparisons sit behind the link read and the
subtraction. The choice of that cycle takes the arriving bits of the current
class directly, so a promotion in the first cycle of a READY slot already sees
them. The choice and its set of passed classes are computed for every container
from registered state, and the request loop and the take arbiter only select
them, the request loop at a promotion and the take arbiter with its pick. The
loop also selects the positive bit of the current class, for WAIT.

Request loop
------------

In cycle n+2 the request register names a container. Its descriptor is read, the
word credit is checked and one word is chosen: the next word of the current
packet if there is one, else the first word of the class 0 slot if it is READY,
else the first word of the round-robin slot if it is READY, else an idle word.
The descriptor is written back at the end of the cycle, so a request for the
same container in the next cycle sees it. Results of the queue manager and of
the look-ahead reads are merged into the same write when they address the
container in that cycle.

The class 0 rule binds for packets stored at least B = 24 core_clk cycles before
the boundary, where a packet is stored at the ingress time of its last word as
the interface specification defines it. The figure adds up the steps from that
time to a READY slot (section Take timing and the class 0 boundary), with the
waits that other commands can cause.

.. table:: Class 0 boundary bound B

   ============================================================== ======
   Step                                                           Cycles
   ============================================================== ======
   FIFO write, write pointer through two synchronizer flops        4
   register file read                                              1
   word decode and the commit queue of the final link writes       2
   append register                                                 1
   admission behind takes and another append                       2
   append in Q0 to a READY slot                                    7
   admission behind the other take register's take                 3
   margin for a full bank write queue or link write buffer         4
   **B**                                                           **24**
   ============================================================== ======

The arbiter's take of a newly stored packet waits behind at most one take of the
other registers, the older one or an urgent one (section Slots), unless urgent
takes follow one another (section Open points). When the packet's own container
is requested first, its request take serves the slot in that update. A take admitted in
cycle t writes ``u_qhead`` in t+2 and blocks admission there, so the take ahead
can be blocked for two cycles by the two takes before it, and the arbiter's take
then follows in the next cycle, three cycles after it could first go. This
holds when promotions come at most once in four cycles on average, which every
packet of 64 bytes or more ensures. With shorter packets, bursts of starts in
consecutive cycles, or when a bank write queue stays full longer than the
margin, a class 0 packet may miss one boundary (section Open points).

A change of round-robin class takes one take, like a turn that continues, so the
bound also holds for the idle words of classes 1 to 3. A late choice of the class
in WAIT is made five cycles before the boundary at the earliest. A packet stored
B cycles before the boundary has its next head in the descriptor 17 cycles
after it is stored at the latest (the first five lines of the table, the three
cycles from Q0 to the next head and the margin), so 19 cycles are enough, and
it continues the turn. A refused take leaves the round-robin slot EMPTY until
the take of the next class delivers its candidate, about seven cycles, and a
boundary in that time can give an idle word although a packet of classes 1 to 3
is stored. With every quantum at least half the longest packet of its queue,
which the interface specification requires, two quanta always make a deficit
positive, and the round robin passes over a class whose turn one quantum would
leave refused (section Round-robin choice).

Link look-ahead
---------------

A packet's first and second cell come with its first link. For every further
pair, the refill reads the link of the packet's cell 2k, which names cells 2k+1
and 2k+2. The read is requested in a descriptor update after which cell 2k is
named, its link has not been read, the packet has a cell 2k+1, and the current
cell is cell 2k-1 or cell 2k. At most three further cells are then named when
the answer arrives. The request is registered at the end of the update (cycle
d), reserves the macro during d+1, reads it in d+2, and is merged into the
descriptor at the end of d+3. The take registers check the registered request
in d+1, so no path runs from the request loop into take admission. A merge that
meets an update of its container lands in that update's write, and the next
look-ahead of the container is requested in its following update.

Only one descriptor is updated per cycle, so at most one look-ahead is requested
per cycle. A request is read in d+2 as above, or it is deferred and read in the
cycle after the next update of its container (section Look-ahead deferral). A
container requests a look-ahead at most once in four of its own requests, apart
from the one at a promotion, and never while its last one has not been merged.
The following argument shows that no request finds a missing cell inside a
packet when every look-ahead is read in d+2.

* Cells 1 and 2 are in the slot before the packet starts.
* The look-ahead of cell 2 is requested by the promotion (update d, first word of
  cell 1). Cell 3 is needed for the fourth word after it, in update d+4 at the
  earliest, and is usable from d+4.
* For k of 2 or more, cell 2k is named by the look-ahead of cell 2k-2, which was
  requested in the update that made cell 2k-3 current and is usable four cycles
  later. The current cell can become cell 2k-1 only after the two words of cell
  2k-3 and the first word of cell 2k-2 have been sent, so not before that
  answer. In that update the look-ahead of cell 2k is requested, and cell 2k+1
  is needed five words later, one cycle after the answer is usable.

A look-ahead requested in update u is therefore never needed before the fourth
update of its container after u. Read in the cycle after the first of these
updates, it is merged at the end of the cycle after that and usable from the
third, which is the deadline that deferral keeps.

Look-ahead deferral
-------------------

A take or a write buffer drain that needs a link macro must not wait behind a
run of look-ahead reads of that macro, which starts of many containers in turn
can make as long as the number of containers (design review DR-35). A
look-ahead can wait instead, as long as its own container is not requested,
because every request that can need its cells is a request of that container.
In each cycle t the refill reserves the link read of t+1 as follows, where the
new request is the one registered in the update of t-1 and the current container
is the one whose descriptor is updated in t:

#. If the current container has a deferred look-ahead, that one is reserved.
   Its cell is the one that the descriptor read by the update names as
   outstanding. A new request is then deferred.
#. Otherwise, a new request of the current container itself is reserved.
#. Otherwise, a new request is deferred when the take that the take registers
   offer in t is for its macro and the queue manager is ready for a take, or
   when its macro's write buffer holds three or more entries.
#. Otherwise, a new request is reserved.

A deferred look-ahead needs no store of its own. Its descriptor keeps the
look-ahead busy bit set and names the outstanding cell. The current container's
look-ahead is deferred when, in t-1, the descriptor of the container then in the
mapper's request had its busy bit set and was not merged in that cycle, and in t
that look-ahead is neither read nor merged. A request reserved in t-1 is read in
t, and a request deferred in t-1 is neither read nor merged in t, so both are
judged correctly. The two facts of t-1 are held in two registers with the macro
of the outstanding cell. The macro that rule 1 or rule 2 will reserve is also
known in t-1, from the same facts, the request in the mapper's port and the
update's own look-ahead request, and is held in a block bit for each macro, so
take admission reads only registers and nothing reaches it from the request
loop. The cell of rule 1 comes from the descriptor that the request loop reads,
and enters only the look-ahead register.

At most one container is current, and a container has at most one look-ahead
outstanding, so at most one look-ahead must be read in t+1 and the rules never
meet a conflict. A deferred look-ahead of a container requested next in update a
is read in a+1, merged at the end of a+2 and usable from a+3. The container's
fourth update after the request is a+3 at the earliest, so the cell is there in
time (section Link look-ahead). A request in t-1 of a container also requested
in t is never deferred, since its fourth update can be t+3.

A take for macro M is admitted in t unless the read of t+1 is reserved on M by
rule 1 or rule 2, or M's write buffer holds three or more entries (besides the
reasons of section Take timing and the class 0 boundary). Rule 2 applies only to a container requested in t-1 and t that
requested a look-ahead in t-1. It had no deferred look-ahead, and no container
requests look-aheads in two consecutive updates, so the cycle before a rule 2
reservation has neither a rule 1 nor a rule 2 reservation. A take therefore
waits behind look-aheads for at most one cycle, plus one cycle for each request
in an unbroken sequence of requests of containers that each find a deferred
look-ahead on M. Rule 3 defers a new request for a take only in a cycle in which
that take is admitted, so each take defers at most one look-ahead.

An append waits for ``link_room``. A buffer with three or more entries takes no
new write and drains in every cycle in which its macro has no read. A new
request on that macro is then deferred and no take for it is admitted, so the
macro is read only by rule 1 and rule 2, and a rule 2 reservation is never
preceded by another reservation. Outside a sequence of rule 1 reservations the
buffer therefore drains at least one entry in two cycles and falls from four
entries to two within four cycles, which the margin of B covers, and a take
held for the drain waits as long. Without the hold on takes, takes filled the
gaps between rule 1 and rule 2 reservations, and in ``+test=lookahead_rounds``
an append waited 47 cycles (design review DR-46). In the testbench the longest
append wait was 3 cycles in ``+test=link_overflow``, where release 1.2 waited
18, and 6 cycles in ``+test=lookahead_rounds``.

The bound B of the class 0 boundary counts four cycles of margin for a full
bank write queue or link write buffer and nothing for look-ahead reads. Rule 1
sequences and append waits longer than that break it, and so do two cases that
do not involve look-aheads (section Open points): a bank write queue held full
by reads of one bank in every cycle, and an arbiter's take held behind a stream
of urgent promotions. A mapper can make a rule 1 sequence long: when the
containers whose look-aheads were deferred are requested in consecutive cycles,
each of those requests reserves the macro, and a take or an append waits for
the whole sequence, up to one cycle for each container served. Deferrals for
full buffers come in consecutive cycles and so return in consecutive requests of
the same calendar.

Take timing and the class 0 boundary
------------------------------------

A promotion in update d registers the take of the next head. The take can enter
Q0 in d+1 and its candidate is usable from d+4, which is the next boundary of a
container requested in every cycle with 64-byte packets. The own look-ahead of
the promotion can delay the take by a cycle when it uses the same link macro, but
only for packets of three or more cells, whose next boundary is at least d+5.
The promotion's take becomes urgent in the first cycle in which its container
is requested again, and then goes ahead of every take that is not urgent. Only
older urgent takes go ahead of it. A container requested in every second cycle
with 64-byte packets has its next boundary in d+8, which leaves the take four
cycles to wait.

When the registers hold other takes, the promotion is not made and the slot
goes to EMPTY. The next request of the container, in update r, then makes the
slot's request take, which can enter Q0 in r, and its candidate is usable from
r+3. The container's next boundary comes at least three requests after r, so the
candidate is in time whatever takes the other registers hold. For a container
requested in every cycle r is d+1, the cycle in which the promotion's take would
have entered Q0. A late choice, whose boundary is one request later, and any
EMPTY slot with a stored packet at a request of its container are served in the
same way, class 0 first.

A request take misses update r only when the queue manager admits no take in r
(two posted words held while Q2 writes, five queued returns, a register command
that has waited 31 cycles), when a look-ahead holds its link macro, or when an
older urgent take goes first. It then waits in the express register. The
reservation comes from the container's own look-ahead, which is read only while
a packet is in progress and its boundary is further away, or from the deferred
look-ahead of the next request's container (section Look-ahead deferral).
``make bench-promotions`` counts such takes in the sign-off runs of the
testbench: outside the limits of the word selection rule 22 request takes
missed their update, each behind a look-ahead reservation or a write buffer
drain of its macro, and the reference model found no idle word at a binding
boundary in those runs. No proof excludes one.

In d+1, before the promotion is known, ``u_qhead`` may be due to the Q2 write of
a command admitted in d-1 or to a posted word that earlier Q2 writes held back.
The promotion's take is urgent in d+1 when its container is requested in that
cycle. It is then admitted past the Q2 write, which is posted, or ahead of the
posted word, which waits (section Admission and forwarding). A container
requested in every cycle with 64-byte packets therefore gets its candidate by
d+4, whatever commands were admitted before the promotion, except when two
posted words are held and Q2 writes in d+1. Two words are held from the second
of two urgent takes admitted past Q2 writes until the older posted word is
written, and that happens only in a cycle without a Q2 write or an urgent take.
Urgent takes of other containers admitted in the cycles just before d+1 can
therefore still hold the take to d+2 or d+3 (section Open points). A quantum write to the promoted queue itself is passed in
the same way, and the take then uses the posted word. A return command or a sweep
that writes the promoted queue's word still delays the take by a cycle, and both
run only inside the payoff limit of the word selection rule. After a late choice, or at the start of a packet of three or more cells,
the take can be admitted in d+1 or d+2. A look-ahead reservation of its macro can
hold it in d+1 only, and in d+2 it is admitted past the write of a command
admitted in d, unless two posted words are held then. A burst of starts on other containers in consecutive cycles fills
the take registers, and the container's request takes then refill its slot. In
the directed step of ``+test=take_wait`` for this case no burst of 0 to 11
starts cost an idle word. The interface specification keeps its limit of the
word selection rule for such bursts (bursts of starts), because a request take
can still wait behind a posted write or an older urgent take.

Each take reads and writes ``u_qhead``, a single-port macro, so the queue manager
admits at most one take in two cycles over any interval longer than a few cycles.
Urgent takes admitted past Q2 writes and ahead of posted words can make four in
four cycles, and the posted words then take the next cycles without a Q2 write
or an urgent take. A container requested in every cycle with
64-byte packets needs one take in four cycles, but with packets shorter than 64
bytes it can need one in each cycle, and boundaries then give idle words while
packets are stored. The interface specification therefore binds its word
selection rule only while every packet started in the 1,024 cycles before the
boundary is 64 bytes or more. The window covers the takes that short packets leave
waiting, two slots a container, made up at one in two cycles beside new packets
of 64 bytes or more, which need at most one in four: 128 takes at 64 containers in
512 cycles, and the bound ``B``, with margin. A take every cycle would need the
queue state of 256 queues in flops or a second port, which the outline and the
ten macros do not give.

A class 0 packet that arrives at an empty queue reaches its slot in seven cycles
when no other take is waiting: the append enters Q0 in cycle a, the next head is
delivered at the end of a+2, the take arbiter registers the slot's take at the
end of a+3, the take enters Q0 in a+4, and the candidate is usable from a+7.
Strict priority therefore holds at a packet boundary in update b for every class
0 packet whose append entered the queue manager in cycle b-7 or earlier, plus the
wait behind a promotion's take (section Request loop). A class 0 packet
that misses a boundary waits for the end of the packet that wins it.

Egress pipeline
===============

.. table:: Request to egress word

   ======= ========================================== =======================================
   Cycle   Register                                   Work
   ======= ========================================== =======================================
   n       mapper                                     request at the east pins
   n+1     request register                           container decoded, range check
   n+2     descriptor and read command                credit check, word choice, descriptor
                                                      update, look-ahead and take requests,
                                                      cell release
   n+3     bank address register, in the channel      bank select, write queue held off, cell
                                                      back in its free map
   n+4     SRAM input latch                           bank access, 218 ps from the macro clock
   n+5     bank output register, in the channel       write queue forwarding
   n+6     egress register at the east pins           word select, idle marking, return message
   ======= ========================================== =======================================

A request in cycle n is answered in cycle n+6, always. A request for a container
at or above ``CONTAINERS`` or without word credit gives ``egr_valid`` low. At the
first cycle of a frame (``map_frame``), every container's pending count becomes
its credit before the request of that cycle is checked.

Credits and resync
==================

Credit returns
--------------

The engine keeps its credit as the interface specification describes. Its credit
plus the cells of its open packet still to be sent behaves as if each cell were
charged when its first word is sent, and the messages model uses that form. The
engine starts a packet only when its credit and its count against the 512-cell
buffer cover the whole packet, and finishes a packet once started. The block
returns a packet's cells in one message (``cred_init`` low) when its last word
leaves in cycle n+6. Messages pass through a credit FIFO of 16 entries in core
flops with Gray pointers. The FIFO takes two writes a cycle, the queue manager's
message (an absolute message, or the message of a return command) and then a
direct return or a queued return that passes, because the two can come from
independent pipelines in the same cycle. The pointer that crosses to the packet
side advances by one entry a core_clk cycle towards the write pointer, so one of
its bits changes in a cycle, and the second entry of a double write is seen one
cycle later (design review DR-37). The credit port sends at most one message in
each pkt_clk cycle, and at most one a core_clk cycle on average.

The room check counts every entry written, whether the packet side sees it yet
or not, so the rule of section Stores holds as it is. The entries not yet seen
grow by one only in a cycle with two writes, which needs the message of a
command admitted two cycles earlier with at most ten entries used. At most three
more are added by then, so at most 13 entries are unseen at any time, and an
entry reaches the packet side at most 13 core_clk cycles (16 ns) after its
write. Two writes in one cycle come only from sweeps and return commands, so a
return outside a resync or a payoff is not delayed.

ing_ready
---------

``ing_ready`` is a registered output, low when eight or fewer entries of the
ingress FIFO are free (counting the word in the port register), during any reset
and while a resync holds it. Let free entries fall to eight in cycle c. The pin is
low from c+1. The engine may still send the word of c+1, decided on the high
sample of c, and four more words in c+2 to c+5. The five words take five of the
eight entries, which leaves three to spare for the write pointer's delay.

Resync
------

A resync gives the engine the exact credit of every queue. It runs on a write of
COMMAND bit 0, after the release of ``pkt_rst_n`` once initialization has ended,
and after the cell writer has discarded words that arrived before a start word.
A request that arrives while a resync runs is remembered and starts one more
resync after it.

#. Hold. The core lowers its ingress enable (``ingress_enable``, a core register
   that follows the resync step one cycle later). Its level reaches the packet
   domain through a two-flop synchronizer, so ``ing_ready`` is low from the
   third ``pkt_clk`` cycle after it. The core then waits 64 ``core_clk`` cycles (78 ns).
   No marker passes through either FIFO, so the end of the hold rests on this
   wait alone.
#. Drain. The core waits until the cell writer has taken every word in the FIFO
   and no append is waiting or in the queue manager. The open packet, including
   a cell of which only the first word has arrived, stays counted as held.
#. Sweep. The queue manager sweeps queues 0 to 255, one command each, while the
   credit FIFO has more than five free entries. Each sweep counts the cells held
   for its queue: received less taken, the descriptor's packets of the queue
   (current packet, READY slot, and the returns in the four stages before the
   egress register), the returns waiting in the return FIFO, and the cell
   writer's open packet. If the count does not exceed the allowance of the
   queue's class, the absolute message carries the difference. Otherwise it carries zero, the
   excess is stored as withheld cells and the ``withhold`` bit is set. Queues of
   containers at or above ``CONTAINERS`` get zero. An allowance register holds
   up to 1,023 cells, more than the 512 of the buffer, while the count is at
   most 512, since the engine sends no packet that its count against the
   buffer does not cover. The difference therefore lies between -512 and
   1,023, and is formed on eleven bits, whose top bit alone tells that the
   count exceeds the allowance. ``+test=resync`` sends allowances of 511, 512,
   576 and 1,023 cells with queues that hold nothing, 1 cell, 10 and 64.
#. Flush. When the credit FIFO is empty, so every absolute message has been sent,
   the core raises its ingress enable again and sets INGRESS_OPEN.

The wait in the first step must outlast the last word that the engine may still
send, so the skid words must come in the four cycles after the engine first
samples ``ing_ready`` low. A skid word sent later would miss the drain, and its
cells would be missing from the absolute message. The last skid word is on the
pins at most seven ``pkt_clk`` cycles after the enable falls (two synchronizer
flops, the ``ing_ready`` register, the word already decided and four words of
skid), is written into the FIFO two cycles later, and
is seen by the core through the two-flop pointer synchronizer about three
``core_clk`` cycles after that. With the cycle of the enable register the total
is about 15 ns, so the wait of 78 ns leaves a margin of more than five times.

The sweep takes its counts from the queue-state words as read in Q0, without the
forwarding of the command in Q2, and from the descriptor, the return FIFO and the
open packet in Q1. It writes the absolute message in Q2. A take in flight then
counts exactly once: in received less taken until its ``u_qhead`` write, and in
the descriptor from the cycle after its result. A return that enters the return
FIFO in the Q1 cycle of its queue's sweep has already left the descriptor's
count, so it is added to the FIFO's count in that cycle. Every return still in
the FIFO in that cycle is sent after the absolute message, and one admitted from
it earlier is sent before the message and not counted. A direct return written
in the same cycle as an absolute message of its queue goes after it, because the
count still includes the returned packet. The free-entry rule leaves room for
the sweeps in Q1 and Q2 and a direct return in every cycle, with the pointer
synchronizer's delay.

While any ``withhold`` bit is set, while the return FIFO holds a return, in
the cycle in which a sweep in Q2 sets a ``withhold`` bit, and while a return
command is in Q1, every return goes to the queue manager through the return FIFO (33 entries at 48 containers), so that returns keep
the order in which their packets left. The return at the head of the FIFO passes
when its queue's ``withhold`` bit is clear and no sweep of that queue is in Q1 or
Q2. It then leaves the FIFO in the same cycle and goes whole into the credit
FIFO through the direct port, which no direct return uses while returns are
queued. It waits one cycle while a return command is in Q1, because that
command's message, sent in Q2, must go first, while a return command in Q2 sends
its message ahead of it in the same cycle. A return that arrives while the
command is in Q1 enters the FIFO for the same reason, also when the command has
just emptied it, and passes in the next cycle behind the message (design review
DR-36). Otherwise the head leaves as a return
command, which first pays off withheld cells and sends only the rest. A sweep of
another queue does not order against it, since messages of different queues may
interleave. The sweep guard is needed
because a sweep in Q1 has already counted the entry as held and may still set
the ``withhold`` bit. The ``withhold`` bit is cleared when the withheld count
reaches zero. So the engine's credit of a withheld queue stays zero until the
queue holds no more than its allowance, and never exceeds it.

Returns arrive at up to one a cycle. A queued return of a queue that owes nothing
leaves in the cycle in which it reaches the head, so only return commands hold the
FIFO up. A return command reads and writes ``u_qhead`` like a take. Two return
commands can follow each other in consecutive cycles, and their writes then hold the
macro for the next two, so return commands pay off at least one return in two
cycles once nothing else uses the macro or the command slot.

From five queued returns on, three things hold until the count falls below five:
takes wait, an append waits while a return command could issue, and the request
loop starts no packet on any container (``return_hold``, a flop that the count sets,
read by the loop in the following cycle). Register commands already wait for an
empty FIFO, and sweeps go after return commands. The FIFO has
``6 + (CONTAINERS + 7) / 2`` entries, 33 at 48 containers, by the following bound.

* Let the count reach five in cycle t0, from at most four in t0-1, since at most one
  return is pushed a cycle.
* A return is pushed five cycles after the loop decision that sends the packet's last
  word. Pushes in t0 or later come from decisions in t0-5 or later. The loop sees
  the hold from t0+1, so the decisions t0-5 to t0 can add six returns, and after that
  only the packets in progress can end: one a container, 48.
* While the count is five or more, the head leaves in at least ``floor(L/2) - 1`` of
  any L consecutive cycles: a return command issues unless a command two cycles
  earlier writes ``u_qhead`` or a posted word is held, and a passing head leaves unless a command is in
  stage 1. No take is admitted from t0 on, so the writes of the takes in Q1 and
  Q2 and of at most two posted words end by t0+3. Return commands then issue in
  t0+4 and t0+5 and in two of every four cycles after, which is
  ``floor(L/2) - 1`` of the L cycles from t0+1 at the least. From eight queued returns on no sweep issues, and every message comes
  from a return that leaves the FIFO, at most one a cycle, which is the rate at
  which the packet side sees entries of the credit FIFO, so its free count stays
  above five.
* The count therefore stays at or below ``5 + 54 - (27 - 1) = 33`` in the L = 54
  cycles in which the 54 returns can arrive, and falls after. A count that falls
  below five and reaches it again starts the same argument anew, with the packets
  then in progress.

The RTL asserts that no return is pushed into a full FIFO, and ``+test=return_fifo``
drives the case of the bound: one class lowered on all 48 containers while each of
them sends packets of that class, so that the packets in progress end in consecutive
cycles. The hold gives idle words while it lasts, which the interface specification
allows during the payoff of a lowered allowance. A sweep issues only while the FIFO
holds seven returns or fewer, so that the count of its queue's queued returns in
stage 1 needs only the first eight entries.

A packet-domain reset ends a running resync, whose messages are lost with the
credit FIFO, and a new resync starts after the release. It also clears the
``withhold`` map and empties the return FIFO, and the next sweep of each queue
writes its withheld count afresh. A core reset empties the
credit FIFO from both sides, so that no message of the old state is sent later.

Stores
======

Each store that a writer fills while a reader drains is listed below. A writer
either checks for room before it writes, or has no check and is held within the
depth by a bound on the traffic that the interface specification accepts. A
reader takes an entry only when there is one. Registers that advance in every
cycle without a stall (the look-ahead read and merge registers, the return stages
of the request loop and the egress pipeline) cannot fill and are not listed.

.. list-table:: Stores
   :header-rows: 1
   :widths: 13 19 9 19 15 25

   * - Store
     - Module and signal
     - Depth
     - Writers
     - Readers
     - Check or bound
   * - ingress FIFO
     - ``u_ingress.write_pointer``, ``u_cell_writer.read_pointer``
     - 64 words
     - engine, through the port register (``fifo_write``)
     - cell writer (``fifo_read``)
     - ``room`` (a word that finds none is lost), bounded by ``ing_ready``
   * - bank write queue 0 to 3
     - ``u_bank_array.g_bank[b].count``
     - 4 words
     - cell writer (``push``)
     - bank write in a cycle without a read (``pop``)
     - the FIFO read of the word waits for ``write_space``
   * - commit queue
     - ``u_cell_writer.commit_count``
     - 4 writes
     - word decode, two a cycle at most (``pushes``)
     - link write and append (``commit_pop``)
     - the FIFO read of the word waits for ``commit_space``
   * - link write buffer 0 and 1
     - ``u_link_store.g_macro[m].count``
     - 4 writes
     - cell writer (``writer_write``), queue manager (``manager_write``)
     - macro write in a cycle without a read (``drain``)
     - ``writer_ready`` for the cell writer, ``link_room`` in ``append_go``
       for the queue manager
   * - append register
     - ``u_queue_manager.append_held``
     - 1 append
     - commit queue (``append_valid``)
     - admission (``append_go``)
     - ``append_ready``
   * - promotion registers
     - ``u_refill.promote_held``, ``u_refill.second_held``
     - 2 takes
     - promotion (``promote_load``)
     - admission (``promote_go``, ``second_go``)
     - loads only when one of the two is empty or leaving, and
       ``promote_free`` holds back the promotion unless one is empty or the
       arbiter's register takes it
   * - take arbiter register
     - ``u_refill.chosen_held``
     - 1 take
     - arbiter pick (``pick``), promotion that finds both promotion registers
       held (``promote_overflow``)
     - admission (``chosen_go``)
     - ``pick`` only when empty or leaving, ``promote_overflow`` only under
       ``promote_free``, which then excludes a pick
   * - express register
     - ``u_refill.express_held``
     - 1 take
     - request take not admitted in its update (``request_take_valid``)
     - admission (``express_go``)
     - the descriptor makes no request take while it is held
   * - class 0 slot of each container
     - ``u_prefetch.slot0[c].state``
     - 1 packet
     - take result (``result_valid``)
     - packet start (``start0``)
     - bound by the take rule, a start needs READY
   * - round-robin slot of each container
     - ``u_prefetch.slotr[c].state``
     - 1 packet
     - take result (``result_valid``)
     - packet start (``startr``)
     - bound by the take rule, a start needs READY
   * - cell window of each container
     - ``u_prefetch.packet[c]`` (``cells``, ``known``, ``look_busy``)
     - 3 cells after the current one
     - look-ahead merge, reserved by ``issue``
     - change of cell (``shift``)
     - ``issue`` needs at most one further cell named and no look-ahead
       outstanding
   * - next head of each queue
     - ``u_prefetch.hints[c]`` (``valid``, ``head``)
     - 1 packet
     - take result (``result_valid``), append to an empty queue
       (``hint_valid``)
     - take of the slot (``promote``, ``choose_valid``)
     - bound by ``untaken``, a take needs a valid next head
   * - return FIFO
     - ``u_queue_manager.owed_count``
     - 33 returns (41 at 64 containers)
     - returns while any queue owes cells (``owed_push``)
     - return command or passing return (``owed_pop``)
     - no check, bounded by the hold from five entries
   * - credit FIFO
     - ``u_credit.write_pointer``, ``u_credit.read_pointer``
     - 16 messages
     - queue manager (``message_push``), direct return (``return_push``)
     - credit port (``pop``)
     - sweep and return commands wait for more than five free entries
       (``credit_free``), direct returns have no check and are bounded
   * - free map 0 and 1
     - ``u_free_map.g_pair[p].count``
     - 256 cells
     - cell release of the request loop (``free_valid``), drop of the open
       packet (``release_valid``)
     - allocation (``allocate``)
     - allocation only of the ready address (``ready_valid``), returns have
       no check and are bounded
   * - register request
     - ``u_csr_port.request`` with its address, write bit and data
     - 1 access
     - register port
     - register block in the core (``acknowledge``)
     - loads only while ``request``, ``closing`` and ``acknowledge_sync`` are
       low

The bank write queues and the commit queue are checked one cycle ahead. The
cell writer reads a word from the ingress FIFO only when every bank write queue
has room after its write of that cycle and when the commit queue with the pushes
of that cycle holds two entries or fewer. The word read then adds at most one bank
write and two commit entries in the next cycle.

The ingress port register takes every word that the engine sends. ``ing_ready``
falls when eight entries are free, and the skid rule lets at most five more words
arrive (section ing_ready), so ``room`` never drops a word of legal traffic.

Release 1.1 has no check on the queue manager's link write, and look-ahead reads
in consecutive cycles can keep a buffer from draining, so ``+test=link_overflow``
overflows buffer 1 (design review DR-34). With ``link_room`` an append is
admitted in Q0 only when both buffers have at least two free entries. The append
register refills in the cycle after it empties, so appends are admitted at most
every second cycle and no manager write falls in that Q0. The cell writer adds at
most one entry in Q0 and writes in Q1 only with two entries free, so the manager's
write in Q1 always fits.

A slot is filled only by the result of its own take. The take is registered for
an EMPTY slot, or for a WAIT slot at its late choice, and the slot goes to PENDING
with it, so a result always finds its slot PENDING. The refill of the cell window
beyond the look-ahead check follows the timing of section Link look-ahead, under
which no request finds a missing cell.

A next head is written only while none is held for its queue. The pick or
promotion that takes a next head clears it, and until the take's result no append
delivers another, because the queue still has an untaken packet and the append
writes a link instead. The result then delivers the next packet, or clears the
``untaken`` bit when the queue runs empty, and the next append delivers its own
packet. A refused take gives its next head back to an empty register.

No check stops a return from entering the return FIFO. From five entries on, the
hold bounds the count at ``6 + (CONTAINERS + 7) / 2`` (section Resync).

The direct port of the credit FIFO has no check. It carries at most one return a
core_clk cycle, and the packet side sees at most one new entry a core_clk cycle,
so direct returns alone build no backlog. A command that sends a message is admitted in Q0 while the core
counts at most ten entries used, and that count includes every read it has not
yet seen. Up to the command's write in Q2, its own message, those of the commands
already in Q1 and Q2 and a direct return in each of the three cycles add at most
six entries, which reaches 16 only if the port reads nothing in that time. Direct
returns alone are drained faster than they arrive.

A cell leaves its free map once at allocation and comes back once, at the release
of its packet's word in the request loop or at the drop of the open packet, so the
count of a pair never exceeds 256.

Every store above has an overflow and an underflow assertion in the unit that
owns it, which synthesis ignores and which names the store when it fails (for
example ``store overflow: link buffer 1``). The promotion and take arbiter
registers of the refill unit are the exception, and their checks are in the
testbench, which binds them into the design. Each assertion checks against its
own unit's view, so a FIFO's writer compares with the read pointer that it has
synchronized, and its reader with the write pointer that it has synchronized.
The four Gray pointers that cross a domain (ingress and credit FIFOs, each side)
have an assertion that at most one bit changes in a cycle of their clock.

Sign-off's bench fails a run on any failed assertion, so its runs carry every
check except those of the take registers. The verdict of ``make bench`` and
``make bench-verilator`` also counts them, because the testbench asserts each
named property of the design again and counts its failures. ``make
bench-stores-bad`` forces writes into each store while it is full, reads while it
is empty and a two-bit step on each Gray pointer, one short run each, and fails
unless every run reports its check.

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its domain. The core's copy of the packet reset is the
exception, because the core keeps running through a packet reset. Two flops on
core_clk sample ``pkt_rst_n`` as data and only ``core_rst_n`` clears them, so the
copy asserts as well as releases on a core_clk edge, and every core register
takes it on the same edge. The packet domain's copy of the core reset asserts at
once, which is safe because it clears every packet-domain register that it
reaches. All other flops reset synchronously, and every clock gate takes its
domain's synchronized reset into its enable.

.. table:: A reset of one domain alone

   ============== ===================================================================
   Reset          Effect
   ============== ===================================================================
   ``core_rst_n`` Queues, descriptors, free maps and registers cleared, allowances
                  zero. Both FIFOs emptied from both sides, and ``ing_ready`` held
                  low in the packet domain. ``egr_valid`` and ``csr_ack`` stay low
                  until the 256-cycle initialization ends. The packet side is reset
                  too, so a resync with every allowance 0 runs once initialization
                  ends and ``ing_ready`` then rises with no credit. Software
                  programs the allowances and starts a resync.
   ``pkt_rst_n``  Ingress and credit FIFOs emptied from both sides. The packet being
                  received is discarded and its cells freed without credit. Stored
                  packets are still sent. A running resync restarts, or a resync
                  starts, at the release.
   ``reg_rst_n``  Register front end cleared. An access already passed to the core
                  completes there, and its acknowledge is dropped.
   ============== ===================================================================

After a core or packet reset the cell writer waits for a start word. Words before
it are discarded through the next end word, and that end word starts a resync,
because the engine has charged credit for them.

Minimum length
--------------

Every reset must be held for at least 40 ns, with all clocks running. The reset
must reach every flop of its domain on a clock edge, flush the synchronizers of
its domain, and clear the far side of every crossing it touches, before its
release.

.. list-table:: Reset length
   :header-rows: 1
   :widths: 15 70 15

   * - Reset
     - What must be cleared
     - Time
   * - ``reg_rst_n``
     - reset synchronizer (2 edges), synchronous reset and clock gates (2
       edges), the acknowledge synchronizer (2 edges), at 5 ns
     - 30 ns
   * - ``core_rst_n``
     - core domain as above (4 edges at 1.22 ns), and in parallel the
       packet-domain copy of the reset, which asserts at once and clears the
       FIFO write side and the credit port (4 edges at 1.11 ns)
     - 4.9 ns
   * - ``pkt_rst_n``
     - packet domain as above (4 edges at 1.11 ns), and in parallel the
       core-domain copy. Two flops on core_clk sample the pin, so the core takes
       the reset at the third or fourth core_clk edge after the fall, clears the
       FIFO read sides, the open packet and the resync on that edge, and closes
       the ingress enable on the next (5 edges at 1.22 ns). The closed enable
       then crosses to the packet side (3 edges at 1.11 ns) before the packet
       domain releases.
     - 9.4 ns

The register domain sets the figure. Six ``reg_clk`` cycles, one more for a reset
that starts just after an edge, and one of margin give eight cycles, 40 ns. For the
core to sample it, ``pkt_rst_n`` must be low for at least eight core_clk cycles
(9.8 ns), which the 40 ns cover, and the core leaves the packet reset at the third
or fourth core_clk edge after the pin rises. One
figure is used for all three resets, so they can be applied together and tested
at one length.

Registers
=========

The register map and the handshake are in the interface specification. The front
end in the register domain synchronizes ``csr_req`` into the core with two flops
and the core's acknowledge back with two flops. Address and write data are taken
in the core when the synchronized request is seen, because the handshake holds
them stable. QUANTUM and OCCUPANCY go through the queue manager as commands and
are answered within about 20 cycles once the return FIFO is empty.

Clocks and modes
================

.. table:: Clocks

   =========== ========= ========== ================================== ===================================
   Clock       Frequency Period     Source                             Domain
   =========== ========= ========== ================================== ===================================
   core_clk    818.7 MHz 1.2214 ns  OTN clock synthesizer, shared with buffer, queues, descriptors, egress,
                                    the mapper                         registers
   pkt_clk     900 MHz   1.1111 ns  packet engine                      ingress port, credit port
   reg_clk     200 MHz   5.0 ns     management                         register front end
   scan_clk    100 MHz   10.0 ns    tester, mode ``shift`` only        every flop
   =========== ========= ========== ================================== ===================================

The three functional clocks are asynchronous to one another. Every crossing is a
two-flop synchronizer, a Gray-coded pointer or a signal held stable by its
handshake (the ingress sideband entry behind the write pointer, the credit FIFO
entry, the register address and data). Each synchronized level leaves its own
domain from a flop with no logic behind it: the register request and
acknowledge, and the ingress enable, which is the core register
``u_queue_manager.ingress_enable`` and not the resync state that sets it. The
flop ``ingress_open`` behind STATUS.INGRESS_OPEN does not cross. In mode
``func`` the three clocks are separate groups. In mode ``shift`` one ``scan_clk`` is created on all three clock
ports, so every path between domains is a timed path and its hold is fixed, not
excepted. Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

.. table:: Port timing budgets in ``func``

   ================== ============ ================ =============================
   Ports              External     Uncertainty      Left inside the block
   ================== ============ ================ =============================
   ``map_*`` in       550 ps       37 ps            634 ps to the input flops
   ``egr_*`` out      490 ps       37 ps            694 ps from the output flops
   ``ing_*`` in       500 ps       33 ps            578 ps to the input flops
   ``cred_*`` out     445 ps       33 ps            633 ps from the output flops
   ``ing_ready`` out  445 ps       33 ps            633 ps from the output flop
   ``csr_*``          2.5 ns       150 ps           2.35 ns each way
   ================== ============ ================ =============================

Budgets count from the mean clock arrival at the port registers, because the
mapper and the engine build their trees to the same latency. Each port register
is placed within a few microns of its pin, which leaves most of each budget to
the input buffer and wire.

Size
====

Flop count
----------

The first estimate was 47,000 cells and 15,800 flops, from about 150 flops a
container and two other cells a flop. The latest trial synthesis at 48
containers gives 83,449 standard cells, 18,430 flops and 11,932 um2 of standard
cells at SS (the RTL drops of the hour before it gave 83,505 to 83,555 cells and
18,415 to 18,445 flops). Both parts of the estimate were low. The flops follow
from the bit lists: the descriptor of the synthesized RTL needs 210 flops a
container (section Bit list), and the bank write queues, the commit queue, the
return FIFO and the sixteen-entry credit FIFO add about 2,700 flops that the estimate left out. The
other cells come to 3.5 a flop instead of two. At ASAP7 the 48-way selection of
every descriptor field for the request loop, the choice among up to seven writers
for every descriptor flop and the forwarding comparators of the queues map to
AND-OR cells of two to five inputs, while each flop is one cell.

The first trial synthesis, of an earlier RTL at 64 containers, gave 90,789 cells
and 20,910 flops. ``CONTAINERS`` is therefore 48 by default, the accepted value
that comes nearest the planned count. At 64 containers the RTL would add
16 descriptors of about 210 flops and 950 cells each, about 21,800 flops and
98,700 cells, an estimate that no synthesis has checked. The round-robin turn
and skip bits of the current RTL add six flops a container to these figures
(288 at 48 containers and 384 at 64), with the logic of the round-robin choice.

.. table:: Flops by unit, latest trial synthesis at 48 containers

   ==================================================================== ========
   Unit                                                                 Flops
   ==================================================================== ========
   descriptors and request loop (``u_prefetch``)                        10,536
   bank array with its write queues (``u_bank_array``)                  3,032
   ingress port, sideband array and pointers (``u_ingress``)            1,070
   queue manager, flop maps and return FIFO (``u_queue_manager``)       1,068
   cell writer and its commit queue (``u_cell_writer``)                 883
   free maps (``u_free_map``)                                           558
   credit FIFO and port (``u_credit``)                                  364
   link store (``u_link_store``)                                        362
   registers and front end (``u_csr``, ``u_csr_port``)                  285
   egress (``u_egress``)                                                187
   refill and take registers (``u_refill``)                             77
   reset synchronizers                                                  8
   **total**                                                            **18,430**
   ==================================================================== ========

The scan chains of run 26 hold 18,015 flops of the core domain, 1,097 of the
packet domain and 91 of the register domain. The 27 first stages of
synchronizers and the 8 reset synchronizer flops are not scan flops.

Area and outline
----------------

The flow sizes the outline from the synthesized area of each RTL drop, in the way
shown below. The figures are those of the latest trial flow run.
They rest on the area of the SRAM abstracts and are estimates until the frozen
RTL is synthesized.

.. list-table:: Outline at 48 containers
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um2
   * - standard cells of the trial synthesis
     - 11,932
   * - scan flops in place of plain flops (18,422 flops, 0.073 um2 each)
     - 1,341
   * - growth for repair, clock tree and hold buffers (10%)
     - 1,327
   * - macros (four banks, two queue-state, two link and two ingress macros)
     - 8,193
   * - cells and macros
     - 22,793
   * - core at 53% utilization
     - 43,006
   * - core outline at 1.40 to 1
     - 245.4 um x 175.0 um

The die adds a margin of 2.16 um on each side, 249.7 um by 179.3 um. The 10%
growth comes from the trial runs, in which repair, the clock tree and hold
buffers added about 11% to the synthesized and scan cells. With 12% on the RTL of
the earlier trial runs (11,081 um2) the flow gave a core of 241.5 um by 172.8 um
and a die of 245.8 um by 177.1 um. The routed trial runs ended at 52.2% to 53.1%
utilization.

The outline was frozen with the RTL of run 17 at a die of 44,920 um2, the most
that the locked die area allows. The later RTL synthesizes about 580 um2 larger,
276 um2 of it for the return FIFO of 33 entries, and 53% would now give a die of
about 46,200 um2, so the flow holds the core at 246.24 um by 174.96 um. Run 27
placed the design there at 53.7% and ended at 54.6% after routing, inside the
band of one point around the target that the floorplan and scan check allows.

Floorplan
=========

Data enters on the west edge, leaves on the east edge, and the register port is
on the north edge. The four banks (16.72 um by 84 um each) stand in a row along
the south edge, starting 30 um from the west edge, as two mirrored pairs. In each
pair the pin edges face a shared channel of 16 um, which holds the bank address,
write and output registers and the hold buffers of both banks. The pairs abut,
so the row spans about 99 um and ends about 129 um from the west edge.

``u_link0`` and ``u_link1`` (8.36 um by 42 um) hang from the north edge above
pair 0, facing a channel of 16 um, and ``u_qhead`` and ``u_qtail`` (16.72 um by
42 um) hang above pair 1 with a channel of their own, so the north row ends where
the bank row ends. The band of about 49 um between the bank row and the north
macros holds the queue manager, the refill unit, the cell writer and the free
maps. The ingress register files (8.36 um by 28 um) stand at the middle of the
west edge, and the packet domain sits in the west band of 30 um, next to the
ingress and credit pins.

The descriptors, the request loop and the egress registers fill the east band of
about 116 um by 175 um. If ``u_prefetch`` takes the same share of the logic cells
as of the flops (57%), the 48 descriptors take about 8,300 um2 after growth and
fill the band to about 41%, which keeps the one-cycle request loop compact.

Every macro keeps a halo of 1 um. Routing crosses the SRAMs on M5 to M7, because
they block M1 to M4, and signals use M1 to M7.

Scan
====

All flops except the first stages of the synchronizers and the reset
synchronizers are scan flops (SDFH, whose QN output inverts the chain). There
are sixteen chains, each in one clock domain: one for the register domain, one
for the packet domain and fourteen for the core domain. Chains are stitched by
location after the first global placement. Clock gates use the ICG cell with its
test enable on ``scan_en``, and in ``test_mode`` the reset synchronizer outputs
follow the reset pins.

Each chain holds the flops of one domain, so the sixteen scan ports give one
chain each to the register and packet domains and fourteen to the core domain.
The stitch gives every further chain to the domain whose chains are then the
longest, and cuts each domain into chains that differ by at most one flop. With
``n`` scan flops in a domain of ``k`` chains, its longest chain therefore holds
``ceil(n / k)`` flops, and no split of sixteen one-domain chains gives a shorter
longest chain.

.. table:: Scan chains, routed run 26 (48 containers)

   ========== ========== ====== ================
   Domain     Scan flops Chains Flops a chain
   ========== ========== ====== ================
   core_clk   18,015     14     1,286 or 1,287
   pkt_clk    1,097      1      1,097
   reg_clk    91         1      91
   ========== ========== ====== ================

The figure of about 1,000 flops a chain followed from the first flop estimate,
and it cannot be met with one domain a chain and sixteen ports. The chain length
is therefore ``ceil(n / k)`` of the table, and the floorplan and scan check
computes it from the netlist and holds each domain's chains to it, within two
flops of each other. At 100 MHz a chain of 1,287 flops shifts in 12.87 us.

The stitch also builds the ``scan_en`` tree by location, with leaves of 16 pins
and branches of 12. Its cuts fall on whole leaves, so the 19,251 pins of run 27
take 1,204 leaves, 101 branches and nine buffers at the top. Halving each group
instead gave 2,048 leaves of about nine pins and 85 um2 more buffers.

Clock tree
==========

Each domain has its own tree. Insertion delay is at most 350 ps on ``core_clk``
and ``pkt_clk``, SRAM clock pins included, and skew at most 80 ps within each
domain. The SRAM clock pins (25 fF each) are sinks of their domain's register tree,
built in the same run, each on a leaf buffer of its own sized for the pin. The
bank clocks are driven from the channel, next to the bank registers. ``u_ing_lo``
and ``u_ing_hi`` have their write clock on the ``pkt_clk`` tree and their read
clock on the ``core_clk`` tree. The 48 descriptor clock gates (64 at 64
containers) sit at the level above the descriptor flops in the east band. In
trial run 13 the ``core_clk`` tree reached its sinks at SS in 200 to 264 ps, with
64 ps of skew, and ``pkt_clk`` in 86 to 108 ps.

Power grid
==========

Rails run on M1 and M2, straps on M5 and M6 run over the SRAMs, and a mesh on M8
and M9 carries the block's supply pins. Static IR drop is at most 2.5% of
0.63 V (15.75 mV) per rail at SS, using 2.0 mW for each bank and 1.0 mW for each
other macro (14 mW for the ten macros), and the standard-cell power from the
workload run of the testbench. The block is one level, so it takes the whole
figure. At chip level the drop of the top grid adds to it, and the chip must keep
its own share apart.

Hold plan
=========

Hold is met at SS, TT and FF in both modes, with hold buffers under 9% of the
standard-cell area. It is repaired in three named passes, each recorded in the
per-corner hold report.

.. table:: Hold passes

   ==================== ======================================================== ======== ==========
   Pass                 Paths                                                    Estimate Trial run
   ==================== ======================================================== ======== ==========
   SRAM pins            address, data and enable pins of the ten macros, and     1.3%     0.36%
                        their read data into the channel registers
   scan paths           scan-in to scan-out within each chain, in ``shift``      3%       0.44%
   cross-domain paths   packet to core and register to core paths, which are     2%       0.07%
                        real hold paths in ``shift`` at FF under a capped tree
   other paths          every other end that misses hold                         none     0.11%
   ==================== ======================================================== ======== ==========

The SRAM pass runs first, because its buffers land in the crowded channels. The
dual-clock register files are the largest cross-domain case, since in ``shift``
their write and read clocks are one clock. Buffers for other paths, and repairs
after routing, are recorded as passes of their own, so that the report accounts
for all hold-buffer area. The estimates come to about 6%, below the limit of 9%.
The trial run column is the routed run 11. The routed trial runs on RTL drops of
the last hour came to 0.98% to 1.09% of the standard-cell area, with worst hold
slack between +2.3 ps and +3.4 ps. Their
figures for the SRAM pass rest on the SRAM timing models, which have one
corner, and stay estimates for that pass.

Protocol models
===============

Two Murphi models, in ``model/``, were checked with Rumur before the RTL of the
queue manager, link store, refill and descriptors was written. ``make model``
builds and runs them from a clean ``build/model`` and fails on an error, a
deadlock or a search that does not finish in five minutes. Each verifier runs on
two threads.

Pipeline model
--------------

``model/pipeline.m`` follows the core pipeline cycle by cycle, with one
descriptor, two queues of one container (class 0 and one round-robin class),
four cells in two pairs and packets of one to six words (one to three cells). It
contains the free maps with the pair choice, the cell writer with its link
writes and append register, both link macros with their write buffers,
forwarding and drain, the look-ahead register with its reservation, the queue
manager stages Q0 to Q2 with ``u_qtail`` forwarding and the ``untaken`` map, the
slot states with the next heads, the request loop and the cell release one cycle
after the last word. The cell writer presents a link write only when its buffer
has two free entries, and Q0 issues an append only when both buffers have two
free entries (``link_room``, the fix of design review DR-34 in release 1.2, which
release 1.1 did not have), so the queue manager's write in Q1 always
fits.
Requests and new packets are chosen freely in every cycle. A boundary that the
return FIFO's hold leaves idle changes the loop's state as a cycle without a
request does, so the model already contains it and was not changed for it.

The model has five slot states. Its WANT state is the RTL's EMPTY slot with a
valid next head, and the model admits a take straight from WANT into Q0. The RTL
passes every take through a promotion register, the take arbiter's register
or the express register instead, and a take can wait there for a cycle or more. The model
therefore checks the order and ownership rules with takes that are admitted at
once, and the take registers, with their order and their hold under a
look-ahead conflict, are covered only by the testbench. The WAIT state of the
round-robin slot is modelled: a packet of six words of the round-robin class
that starts with no next head known leaves the slot in WAIT when the request
says that the class may go on (a free choice of each request, since the model
has no deficit), and the choice falls in the update that leaves four words.

It checks that a free cell is allocated and a held cell released, each exactly
once, that every word is read from the right cell of the right packet, that the
packets of a queue leave in order, that no request finds a missing cell inside a
packet, that no take read meets a look-ahead read, that the write buffers never
overflow, and, as a liveness property, that from every state all packets can
leave and every cell return (which also rules out deadlock and lost cells).

A constant selects the look-ahead timing. ``pipeline`` reads in d+2, as the RTL
does, and ``pipeline_early`` checks the alternative of a read in d+1, which the
RTL does not use. ``make model`` runs both.

The link macros also serve the look-ahead reads of other containers, and in the
modelled container alone a buffer never stays undrained long enough to fill.
``pipeline_others`` therefore adds another container's look-ahead read to either
macro as a free choice in every cycle without a request of the modelled
container, because a look-ahead is issued only in a request of its own
container. The read is reserved in the next cycle and made in the one after, as
the refill does, so at most one look-ahead read falls in a cycle, and a take is
not admitted into Q0 while any look-ahead is reserved on its macro. To keep the
search within the limit, only class 0 receives packets in this model, and the
liveness property is left out because in a trial run its pass alone went past
the limit. ``make model`` runs ``pipeline_others`` with ``link_room``, and
``make model-no-room`` runs it with release 1.1's rule, in which an append is
issued without regard to the buffers. That target passes only when the search
stops on a write buffer overflow.

It leaves out the bank write queues (data is written at allocation), the deficit
and its quantum (the round-robin slot has one class), word credit and frames,
the queue-state counts, the sweep and return commands, parity, and other
containers apart from the look-ahead reads of ``pipeline_others``. The cell
writer allocates one cell per cycle, faster than the real two words per cell,
which widens the set of interleavings. It writes the same links as the RTL,
because packets have at most three cells, but it issues the append one cycle
after the last link write, where the RTL issues them together. Each write buffer
has three entries where the RTL has four, with the same rule of two free
entries. The model releases a cell one cycle after its last word, as the RTL
does. In the RTL that early release is safe only because a new owner's word
reaches a bank write queue after the old read has been compared with it, and
because that compare forwards queued words, neither of which the model contains.
These rest on the timing argument in section Cell buffer and on the testbench.

The model contains the look-ahead deferral of section Look-ahead deferral. The
refill reserves at most one read for the next cycle, by its four rules, for the
modelled container's own look-ahead and for those of other containers. A take
whose macro is reserved is not admitted, and a look-ahead that is deferred is
read in the cycle after the next request of its container. The modelled
container's deferred look-ahead keeps no cell, and the request that reserves it
names the cell from the descriptor, as the refill does. A constant selects the
rule: the deferral, or release 1.2's rule, in which every look-ahead is reserved
in the cycle after its request. ``pipeline_early`` has no reservation cycle, so
the deferral does not apply to it.

In ``pipeline_others``, every cycle without a request of the modelled container
can be a request of another container, which is one of these:

* a container that asks for a look-ahead of either macro,
* the container that asked in the cycle before, whose request is then reserved
  (rule 2),
* a container whose look-ahead is deferred, which is then reserved (rule 1).

Other containers are not named. Each new look-ahead comes from a container that
has none outstanding, and a count for each macro holds the deferred ones. A
container asks only while fewer than ``DEFERRED`` other containers hold a
deferred look-ahead after that cycle's reservation, so that a deferral always
finds a place. ``make model`` runs it with ``DEFERRED`` of 1. Under release
1.2's rule nothing is deferred and the same input gives a new look-ahead in
every such cycle, as the earlier ``pipeline_others`` did.

The model counts the cycles in which a take is offered, the queue manager is
ready for it and only a look-ahead reservation of its macro holds it back, and
the cycles in which an append is ready and only ``link_room`` holds it back.
Two invariants check them against the bounds of section Look-ahead deferral for
the modelled case, in which at most ``DEFERRED`` + 1 look-aheads can be deferred
on one macro (those of other containers and the modelled container's own):

* a take waits at most one cycle for a container requested twice in a row, plus
  one cycle for each look-ahead that can be deferred, which is 3 cycles for
  ``DEFERRED`` of 1,
* an append waits at most four cycles for its buffer to drain from three entries
  to one, plus one cycle for each look-ahead that can be deferred, which is 6
  cycles.

``pipeline`` and ``pipeline_others`` hold both bounds together with every other
property of the model. In ``pipeline``, the own look-ahead of a promotion is
deferred when a take waits for the same macro or the buffer lacks room, and no
request finds a missing cell. The longest waits were found by lowering each
bound until the search failed. In ``pipeline_others`` a take waits at most 2
cycles and an append 5, one below each bound, and in ``pipeline`` each waits at
most 1 cycle (bounds of 2 and 5, since it has no other containers). The
model's limit counts the container of a rule 2 reservation among the
``DEFERRED`` containers, so a rule 2 reservation of another container and a
rule 1 reservation of another container cannot meet behind one take. In one
trace of a wait of 2, another container's look-ahead of macro 1 is
deferred behind a take, a promotion asks for the modelled container's own
look-ahead, the container with the deferred look-ahead is requested and takes
the macro (which defers the new request), and the modelled container is
requested in the next cycle and takes it again. ``make model-no-deferral`` runs
``pipeline_others`` with release 1.2's rule and passes only when the search
stops on the take's bound. In one of its traces a two-word packet of class 0 gets cell 0
and joins its empty queue, its take is offered from cycle 7, other containers
ask for look-aheads of macro 0 in cycles 6 to 9, each is reserved in the next
cycle, and the take loses cycles 7 to 10, one more than the bound.

Without ``link_room`` the deferral alone keeps the buffers from overflowing only
while few look-aheads are deferred. With ``DEFERRED`` of 1 or 2, a search
without ``link_room`` found no overflow (2,110,245 states in 81 s, and 6,214,132
in 265 s), and with ``DEFERRED`` of 3 it overflowed after 1,823,732 states in 59
s, with the buffer of macro 0 held by other containers' look-ahead reads, some
of them rule 1 and rule 2 reservations, and a take. ``link_room`` therefore
stays. ``make model-no-room`` keeps release
1.1's rules for appends and for look-aheads. Its takes wait without bound as
well, so that target sets their bound to 20 cycles, beyond the depth of the
overflow.

The deferral model leaves out the following, beside what is listed above for
the pipeline model:

* The take registers. The model offers a promotion's take in its own update,
  one cycle before the RTL's promotion registers, and the deferral counts it in
  that cycle, so the own look-ahead of a promotion never holds back its take.
* Other containers' takes, appends and link writes. Rule 2 reservations of other
  containers can come every second cycle, and their takes fit between them, so
  a macro can be read in three cycles of four. No model checks the append wait
  for that case.
* The limit of one look-ahead in four requests of a container, for other
  containers. Each new look-ahead comes from a container without one
  outstanding, which allows more reads than the RTL.
* Queue manager readiness apart from the ``u_qhead`` write in Q2, so the return
  FIFO and register commands do not hold takes, and the model's takes wait for
  every such write, where the RTL admits an urgent take past it.
* The write buffer threshold. The rule defers at three or more of four entries,
  and the model, with three entries, when fewer than two are free.
* The hold on takes while their macro's buffer must drain (design review
  DR-46). Only the modelled container's takes exist in the model, and they
  never fill the gaps between reservations for long.

With ``DEFERRED`` of 2 the search took 7,521,350 states and 317 s, beyond the
limit, without an error, and with ``DEFERRED`` of 3, 15,671,392 states in 684 s.
Both were run outside ``make model``.

In ``pipeline`` a write buffer never holds two writes to one address when a read
meets it. In ``pipeline_others`` it does, because reads hold the buffer: a take
of a packet can meet both its first link from the cell writer and the queue
manager's update of it, so the newest-entry rule is exercised there. The word of
a released cell is dropped from the macro and from its buffer entries, since its
next owner must write the link before reading it, and a read of a dropped word
fails as a read of a word never written.

Messages model
--------------

``model/messages.m`` follows the messages between the engine, the packet domain
and the core domain, with the two domains stepping independently. It has two
queues with allowances of zero to two cells, packets of one word or of two cells,
a seven-entry ingress FIFO, a four-entry credit FIFO, withheld returns, allowance
writes and either reset at any time. The ingress enable is modelled by a hold
and a release message in the credit FIFO, so that its fall and rise are ordered
with the credit messages as the flush step orders them. The end of the hold wait
is modelled by a quiet marker that the packet domain writes into the ingress
FIFO a fixed number of cycles after ``ing_ready`` falls, and the drain ends when
the core takes it. A hold, release or quiet message that arrives in a state that
does not expect it is an error.

The RTL has neither the hold and release messages nor the quiet marker. Its
ingress enable is a level through a two-flop synchronizer, and the end of the
hold is the wait of 64 ``core_clk`` cycles. The model therefore checks the order
that the markers give, in which every skid word is in the FIFO before the drain
ends and the enable falls and rises in order with the credit messages. The RTL
meets the first by the timing derived in section Resync, which no model checks,
and the testbench covers it at maximum skid (``+test=model``) and with a packet
partly received (``+test=resync``). The model's credit FIFO has four entries and
one write a step, and its returns pay off withheld cells at once. The RTL's
sixteen-entry FIFO with two writes a cycle, and its return FIFO in the queue
manager, are not modelled, so their ordering rules rest on section Resync and on
the testbench.

It checks that, once the last absolute message of a queue has arrived and none is
in flight, the engine's credit plus the cells held, the charged cells in the
ingress FIFO and the returns in flight equal the allowance plus the withheld
cells, that the credit never exceeds the allowance, that neither FIFO overflows,
and, as a liveness property, that a resync can always complete and open ingress.

Software writes allowances of one or two cells at any time and issues the resync
command after each such write and after a core reset.

It leaves out the sweep's cycle timing (each queue's count and message are one
step, which the count rule of the sweep must match in the RTL, unchecked by any
model), the packet and cell
contents, the synchronizer latency (a reset clears both sides of each crossing in
one step, as the 40 ns length ensures) and the engine's buffer count. Because a
reset or a software command can always restore the count, the liveness property
cannot show that the automatic resyncs (after a packet reset and after a
discard) are needed. The testbench covers them.

Results
-------

.. table:: Model results (two threads)

   =========================== ============ ======= ===============================
   Model                       States       Time    Result
   =========================== ============ ======= ===============================
   pipeline                    1,163,575    66 s    no error
   pipeline_early              1,159,178    71 s    no error
   pipeline_others             2,466,493    98 s    no error
   pipeline_others_no_room     20,556 to    1-5 s   write buffer overflow, expected
                               174,688
   pipeline_others_no_deferral 3,720 to     0-1 s   take wait beyond the bound,
                               13,605               expected
   messages                    6,272,914    108 s   no error
   =========================== ============ ======= ===============================

The figures are those of ``make model``, ``make model-no-room`` and ``make
model-no-deferral`` on the model of commit fee1eed, which added the deferral.
The two targets that must fail stop at a different state count in each run,
because the two threads explore in a different order. The ranges are those of
five and six runs. ``make model`` took 5 minutes 56 s in all.

The models found these faults in earlier drafts, all now fixed above:

* A second promotion can request a take while the first still waits for
  admission, so a single take register overflows. Each slot now keeps its
  request until a take register holds it (the WANT state of the model, an EMPTY
  slot with a valid next head in the RTL).
* A hold that ended two cycles after ``ing_ready`` fell let skid words arrive
  after the drain, and their cells were left out of the absolute message. The
  hold must outlast the last skid word, which the wait of 64 cycles does with
  margin.
* A threshold that counted only the four skid words overflowed the FIFO,
  because the engine also sends the word decided on its last high sample. The
  threshold derivation above counts it.

Release 1.1 issues an append without ``link_room`` and can lose the queue
manager's link write (design review DR-34), which ``pipeline_others_no_room``
finds in twelve cycles. In the shortest trace (one thread), packet A (three words, cells 0 and
2), B (one word, cell 1) and C (one word, cell 3) enter class 0, and another
container's look-ahead reads of macro 0 hold its buffer from draining.

.. table:: Link write buffer overflow under release 1.1's append rule

   ===== ================== ======= ==============================================
   Cycle Macro 0 access     Entries Event
   ===== ================== ======= ==============================================
   1     none               0       A gets cell 0
   2     none               0       A gets cell 2
   3     none               1       A's first link (cell 0) is buffered
   4     look-ahead         1       append A ready
   5     look-ahead         1       append A issued, B gets cell 1
   6     look-ahead         2       A joins the empty queue with no link write,
                                    B's first link is buffered
   7     look-ahead         2       append B ready
   8     look-ahead         2       append B issued (``link_room`` would hold it),
                                    C gets cell 3
   9     look-ahead         3       manager writes A's link (next packet B), C's
                                    link goes to macro 1, take of A admitted
   10    take of cell 0     3       take reads A's newest link from the buffer
   11    look-ahead         3       append C issued
   12    look-ahead         3       manager writes B's link (next packet C) into
                                    the full buffer, which overflows
   ===== ================== ======= ==============================================

Entries are counted at the end of each cycle. With ``link_room`` the append of
B waits until macro 0 is idle for a cycle and its buffer drains to one entry.

Each mechanism was also removed in turn to see that a model fails without it.

.. table:: Model checks without each mechanism

   ================================================= ==================================================
   Removed                                           Failure
   ================================================= ==================================================
   write buffer forwarding                           packets of a queue out of order
   ``u_qtail`` forwarding from Q2 to Q1              append finds no tail
   take-to-append forwarding of an empty queue       deadlock (a packet never taken)
   look-ahead reservation at take admission          take read meets a look-ahead read
   look-ahead requested one cell later               request meets a missing cell
   late choice of the round-robin class in WAIT      deadlock (a packet never taken)
   hold ended one cycle before the last skid word    credit not exact
   ``ing_ready`` threshold one entry lower           ingress FIFO overflow
   open packet left out of the held count            credit not exact
   resync restart at a packet reset                  release without a hold
   credit FIFO emptied at a core reset               hold while a hold is open
   withheld returns                                  credit not exact
   ``link_room`` on an append                        link write buffer overflow (``pipeline_others``)
   ================================================= ==================================================

A release without a hold, or a hold while a hold is open, is the model's form of
an ingress enable that rises or falls out of order with the credit messages.

.. table:: Model checks without each part of the deferral (``pipeline_others``)

   ================================================= ==================================================
   Removed                                           Failure
   ================================================= ==================================================
   deferral (release 1.2's rule)                     take waits beyond the bound
   rule 2 for the modelled container                 request meets a missing cell
   deferred look-ahead read one cycle later          request meets a missing cell
   waiting take as a reason for deferral             take waits beyond the bound
   full write buffer as a reason for deferral        append waits beyond the bound
   ================================================= ==================================================

Open points
===========

These points are known to be open in the current design and its trial runs.

* Bursts of starts. An urgent take is admitted past the ``u_qhead`` write of
  the command admitted in the cycle before and ahead of a posted word, but the
  posted-write registers hold two words, so a request take after a burst of
  starts on other containers can still wait behind them, and the interface specification keeps the bound. In a
  step of ``+test=take_wait``, ``m`` containers start a 64-byte packet each in
  consecutive cycles and the next container is then requested in each of 40
  cycles: it gives no idle word for ``m`` from 0 to 11, with class 0 and with
  class 1 alike. The bench model allows idle words inside the bound only while
  that step runs and flags every other idle word with a packet stored.
* Deferred look-aheads requested in a row (design review DR-35). A
  look-ahead gives way to a take or a write buffer drain on its macro, but it
  is read in the cycle after its container's next request. When the containers
  whose look-aheads were deferred are requested in consecutive cycles, their
  reads hold the macro, and a take or an append that needs it waits for the
  whole sequence, up to one cycle for each container served. B then does not
  hold (section Look-ahead deferral). In ``+test=lookahead_rounds`` (``make
  bench-open``) all 48 containers start packets in turn for twelve rounds with
  pair 0 full, and class 0 packets lose boundaries, stored up to 38 cycles
  before. In that run the case of a bank write queue held full (below) comes
  with the longest runs of look-ahead reads, and the two cannot be told apart.
* A bank write queue held full by a run of starts (design review DR-39). Cell
  reads never wait, and containers starting packets in turn with one pair of
  the cell buffer full read word 0 of their first cells, which can all lie in
  one bank, in every cycle. A packet of another container whose even words fill
  that bank's write queue then stops the cell writer for the whole run, and a
  class 0 packet stored behind it reaches its slot late. In
  ``+test=bank_burst`` (``make bench-open``) container 45 sends an idle word
  with a class 0 packet stored 34 cycles before the boundary, where B is 24.
  Release 1.2 fails the same way. No data is lost.
* An arbiter's take behind urgent takes (design review DR-40). A take in
  the arbiter's register becomes urgent only when its container is requested,
  which for a container with no packet in progress is its boundary. Promotions
  of containers requested twice in a row, and request takes, are urgent at once
  and go first, so a run of them holds the arbiter's take. In
  ``+test=promotion_stream`` (``make bench-open``) container 45 sends an idle
  word with a class 0 packet stored 29 cycles before the boundary. Making the arbiter's take urgent once a promotion
  has gone ahead of it removed the idle word but changed the idle words of the
  bursts of starts in ``+test=take_wait`` against the interface's table, so it
  was not taken. Release 1.2 fails the same way.
* Posted words of other containers' urgent takes (design review DR-50). With
  takes waiting in the take arbiter, requests of their containers in the two
  cycles before another container's start make them urgent, and both can be
  admitted past Q2 writes. The two posted-write registers are then held while
  Q2 writes in the cycle in which the promotion's take of the starting
  container is due, and the take goes in one or two cycles later. A container
  requested in every cycle with 64-byte packets then gives one or two idle
  words at a boundary where the word selection rule binds, because the
  requests start no packet and the limit for bursts of starts does not apply.
  In ``+test=posted_backlog`` (``make bench-open``) container 20 gives one idle
  word in this way while packets stored 272 cycles before wait. More posted
  words only move the case to longer runs of such requests, since the macro
  takes one take in two cycles, and a mend must admit takes in the order of
  their boundaries, which the queue manager does not know.
