=========================
Jurmala-shp design review
=========================

The plan was reviewed against the requirements before design work, and each
finding below was shown with a failing case. The fixes are part of the
Jurmala-shp specification, and every finding is covered by a testbench run
(named by its plusargs), a protocol model or a flow run.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - One container on every slot with 1,500-byte packets gets cell 7 late
       through single-link look-ahead, about 134 cycles for 94 words.
     - serious
     - The link of every cell after the first also names the cell after next,
       and the refill reads every second link, so cells arrive two per three
       cycles.
     - ``+test=single``, ``+test=model``, pipeline model
   * - DR-02
     - With 64-byte class 0 packets and a class 1 backlog, the next class 0
       candidate is ready five cycles late, so idle words fill the gap or
       class 1 wins for 94 cycles.
     - serious
     - A candidate starts after its first link, the next head of each queue
       is held in the descriptor so one take refills the slot, the take of a
       promotion is registered in the same update, and class 0 wins every
       boundary for packets stored 24 or more cycles before.
     - ``+test=single``
   * - DR-03
     - At one 64-byte packet in and out every four cycles the queue-state
       macros need six accesses in four cycles.
     - serious
     - Stored-packet count dropped, occupancy from two cumulative counts,
       next-packet field written from the copy in ``u_qtail``, heads held in
       the descriptors. Each queue-state macro is 50% busy.
     - ``+test=workload``, pipeline model
   * - DR-04
     - An append's next-packet write waits behind link reads, and the
       following take reads the stale field and loses the packet.
     - serious
     - Every link read is compared with the write buffer and the newest entry
       wins.
     - ``+test=links``, ``+test=model``, pipeline model
   * - DR-05
     - A GMP count for frame k+1 arriving mid-frame either adds to or
       overwrites the credit of frame k.
     - serious
     - ``map_frame`` input. The count waits as a pending count until the
       frame starts, and unused credit is dropped and counted.
     - ``+test=frames``
   * - DR-06
     - With ``pkt_rst_n`` held after the other resets, egress and the
       register port stay dead and allowances cannot be programmed.
     - serious
     - Only ``ing_ready`` waits for a resync. Egress and the register port
       resume when initialization ends.
     - ``+test=pkt_hold``
   * - DR-07
     - An allowance written later never reaches the engine, and a lowered
       allowance gives a negative credit read as 1,000 cells.
     - serious
     - Resync on a register command. A queue over a lowered allowance gets
       zero, and its returns first pay off the excess through the queue
       manager's return FIFO.
     - ``+test=resync`` (the lowered allowance, and the sections with queue
       0x26 withheld: returns at their own sweeps, returns through a sweep,
       returns at full rate), ``+test=model``, messages model
   * - DR-08
     - With ``CONTAINERS`` = 48, queues of container 49 store packets that no
       descriptor takes and strand every cell, and a request for container 50
       indexes past the array.
     - serious
     - Such packets are discarded without a cell and counted, their queues get
       zero allowance, and their requests and counts are answered with
       ``egr_valid`` low and counted.
     - ``+test=ingress``, ``+test=frames`` (48 is the default build)
   * - DR-09
     - A core reset misses descriptor flops behind a closed clock gate, and a
       stale cell is sent and freed twice.
     - serious
     - Every clock gate takes its domain's synchronized reset into its enable.
     - ``+test=resets``, ``+test=reset_sweep``, the four-state reset
       simulation of the project's checks
   * - DR-10
     - The descriptor list needs about 200 flops a container, the block at
       least 15,800, and the outline is too small.
     - serious
     - Flop count derived from the bit lists (210 a container in the
       synthesized RTL, 216 with the round-robin turn and skip bits) and from
       the trial synthesis (18,430 at 48 containers), ``CONTAINERS`` set to 48,
       outline from the synthesized area, descriptor writes clock-gated.
     - trial synthesis register count, utilization of the routed trial runs
       (52.2% to 53.1%), sign-off placement check on run 5's layout
   * - DR-11
     - A centred bank row leaves the east band 74% full before growth,
       stretching the one-cycle request loop.
     - serious
     - The bank row moves west (west band 30 um, east band about 116 um).
     - request loop slack at placement (core_clk +107.8 ps in run 12), the
       floorplan and scan check
   * - DR-12
     - An SRAM clock pin hung on a leaf after clock tree synthesis raises its
       transition from 29 to 83 ps.
     - minor
     - SRAM clock pins are sinks of the register tree in the same run, each on
       its own leaf buffer.
     - sign-off clocks check on run 5's layout (35.5 ps slew at TT, 244 ps
       latency at SS), the clock tree check of the project
   * - DR-13
     - A packet that outruns its credit stops half-sent and blocks ingress for
       every queue.
     - serious
     - The engine starts a packet only when its credit and its buffer count
       cover the whole packet, and finishes a packet once started.
     - ``+test=ingress``, messages model
   * - DR-14
     - A packet's first cell is freed and reused before its take reads the
       link.
     - serious
     - The candidate comes from its take's own link read, so the first cell
       cannot be freed before the take.
     - ``+test=links``, pipeline model
   * - DR-15
     - With one bank pair full, every cell write needs both banks of the pair
       being read, and egress drops to two words in three cycles.
     - serious
     - Each word is written alone through a four-entry write queue per bank,
       whenever its bank is not read, and a read takes a word that is still
       queued. Reads never wait.
     - ``+test=links``
   * - DR-16
     - A change of round-robin class needs a take and two link reads, leaving
       idle words at the boundary. A new turn that one quantum cannot make
       positive is refused and costs a second take, which gave three idle
       words in ``+test=single +seed=5``.
     - serious
     - The descriptor holds the next head and a positive-deficit bit for each
       class, so the change needs one link read. A turn bit per class tells
       whether one more quantum makes the deficit positive, and the round
       robin passes over a class that would refuse and sets its skip bit. The
       class gets twice its quantum at its next take. A quantum under half the
       longest packet of its queue can still be refused.
     - ``+test=single`` and ``+test=single +seed=5``, which pass
   * - DR-17
     - A resync with a packet partly received, or after a packet or core reset
       alone, gives the engine wrong credit.
     - serious
     - Hold ``ing_ready`` low for 64 ``core_clk`` cycles, more than the last
       skid word needs, drain, and count the open packet and a half cell as
       held. After a reset, discard words before a start word and resync
       again.
     - ``+test=resync`` (a packet partly received, and the resyncs under
       traffic with a queue withheld: returns at their own sweeps and through
       a sweep), ``+test=resets``, ``+test=model``, messages model
   * - DR-18
     - While a queue is withheld every return is a read-modify-write of
       ``u_qhead``, so takes and returns fill its port. 64-byte packets from
       four containers at one request a cycle, with queue 0x26 withheld,
       overflow the eight-entry return FIFO at 33,344 ns, and returns are lost
       or sent out of order.
     - serious
     - A return of a queue that owes nothing leaves the FIFO as a pass
       command, without a ``u_qhead`` access, and takes wait while the FIFO
       holds five or more entries. The returns of a withheld queue whose own
       packets leave at full rate have no derived bound.
     - ``+test=resync`` (returns at full rate)
   * - DR-19
     - A return that enters the return FIFO in the Q1 cycle of its queue's
       sweep is in neither the descriptor's count nor the FIFO's, and is sent
       after the absolute message, so the engine gets its cells twice.
       One-word packets of queues 0xa1 to 0xb9 leaving near their sweeps gave
       queue 0xb9 a credit of 49 against an allowance of 48.
     - serious
     - The sweep adds a return that enters the FIFO in its Q1 cycle to the
       FIFO's count.
     - ``+test=resync`` (returns at their own sweeps, 14 offsets)
   * - DR-20
     - Sweeps were admitted ahead of return commands, so during a resync with
       a queue withheld the return commands wait for the whole sweep of 256
       queues. 64-byte packets from containers 0 to 3, one request every second
       cycle, through a commanded resync lost about 30 returns (queue 3 at a
       credit of 12 against an allowance of 30).
     - serious
     - Return commands go ahead of sweeps: takes, appends, returns, sweeps,
       then register commands.
     - ``+test=resync`` (returns through a sweep)
   * - DR-21
     - Packets of 256 bytes for classes 1 and 2 with quanta of 1,024 bytes,
       all stored before the container is requested in every cycle. The take
       of class 1's first packet ran when it arrived in an empty queue,
       cleared the deficit and ended the turn after one packet (classes
       started 1 2 2 2 2 1 1 1 and so on).
     - minor
     - A take that empties its queue charges the length and sets a ran-empty
       bit in ``u_qhead``, and the next take clears the deficit only when it
       starts a new turn. A class without a next head when its packet starts
       loses its positive bit.
     - ``+test=single`` (turns of four packets in containers 26, 40 and 47),
       ``+test=single +seed=5``
   * - DR-22
     - Queue 0x26 withheld with 100 packets of 64 bytes, its container
       requested in every second cycle and eight other containers sending
       64-byte packets. The take of the container's next packet waits in the
       take arbiter about seven cycles behind other containers' takes, and the
       container gives three idle words at a boundary with that packet stored.
     - serious
     - See DR-24.
     - ``+test=take_wait``
   * - DR-23
     - Queue 0x26 withheld and 64-byte packets on all 48 containers in turn.
       Every return passes through the return FIFO while a withhold bit is set,
       and each one of a queue that owes nothing needed an admission cycle of its
       own as a pass command, behind takes and appends, so the eight entries
       overflowed and returns were lost. With one class lowered on all 48
       containers the packets held at the sweep leave together and need 48 return
       commands in 48 cycles, against one command in two cycles.
     - serious
     - A queued return of a queue that owes nothing leaves the FIFO as it
       reaches the head, through the credit FIFO's direct port, and return
       commands may follow each other. From five queued returns on, no packet
       starts and appends wait for return commands, so only the packets in
       progress can add returns, and the FIFO has the 33 entries that this
       bounds at 48 containers (specification, section Return FIFO). The
       interface specification lets the word selection rule lapse during the
       payoff of a lowered allowance.
     - ``+test=return_fifo`` (one withheld queue, and class 2 lowered on all 48
       containers under traffic with 64-byte and one-word packets)
   * - DR-24
     - A container requested in every second cycle between eight containers
       that start 64-byte packets in a burst. The promotion register went ahead
       of the arbiter's register in every cycle, the arbiter's take was offered
       only in cycles that the queue-state write of a take two cycles before
       blocked, and it waited 14 cycles, giving idle words with a packet stored.
     - serious
     - A take whose container is requested while it waits is urgent. Urgent
       takes go first, and otherwise the older take register. A promotion that
       finds the promotion register held uses the arbiter's register when that
       has nothing to pick. The take admission line of ``B`` is three cycles.
     - ``+test=take_wait``
   * - DR-25
     - Quanta below half the longest packet of their queue, or a quantum lowered
       while its queue holds packets, so that a new turn stays not positive and
       its take is refused. A refused take that found no next packet also made an
       append of the same cycle treat the queue as empty, and the refused packet
       was skipped, so packets left out of order.
     - serious
     - A refused take no longer counts as emptying its queue. A QUANTUM write
       clears a deficit that is not positive. The interface specification
       requires every quantum to be at least half the longest packet of its
       queue, and states that a smaller one can give idle words but keeps order
       and credit.
     - ``+test=quanta``
   * - DR-26
     - A class 1 packet of 1,500 bytes, the last stored of its class, with class
       2 backlogged and a class 1 packet stored during it. The next class was
       chosen when the long packet started, so the new packet waited behind
       class 2 (classes 1 2 2 1 where the deficit rule gives 1 1 2 2).
     - minor
     - A class that may go on but has no next packet keeps the round-robin slot
       in a waiting state, and the choice is made four words before the end of
       the packet. The pipeline model contains the waiting state.
     - ``+test=turn_end``, pipeline model
   * - DR-27
     - Containers 1 to 4 start 64-byte packets in consecutive cycles and
       container 4 is then requested in every cycle. The take of container 2,
       admitted two cycles before container 4's promotion take, blocks it with
       its queue-state write, and the candidate comes one cycle late. Longer
       bursts of starts on other containers cost more (ten idle words after
       eleven starts).
     - serious
     - Bounded. The single-port queue-state macro admits one take in two
       cycles. The interface specification states the bound as a third limit
       of its word selection rule (bursts of starts): a burst of ``m`` starts
       on other containers costs a container at most ``m`` idle words in its
       next 40 requests, none for ``m`` of 0 or 1. Since release 1.5 the
       container's request take refills its slot ahead of the burst's takes,
       and the step counts no idle word for any ``m`` up to 11.
     - ``+test=take_wait``, whose step repeats the counts that the interface
       specification tabulates and holds every idle word to the bound
   * - DR-28
     - Four containers with one-word packets requested in turn. Every request
       is a boundary that the interface binds, four cycles after the container's
       previous start, and needs a take, while the queue manager admits one take
       in two cycles.
     - serious
     - The rate of takes is that of the single-port queue-state macro. The
       interface specification binds its word selection rule only while every
       packet started in the 1,024 cycles before a boundary is 64 bytes or
       more, and the testbench shows that shorter packets keep order and
       credit.
     - ``+test=quanta`` and ``+test=return_fifo`` (short packets, inside the
       limit of the word selection rule)
   * - DR-29
     - A class's first packet is taken as it reaches an empty queue, and more
       packets of the class arrive before it is sent. The take set the
       ran-empty bit, so the class's next turn started from a cleared deficit
       although its queue was never empty at a boundary (container 26 started
       classes 2 3 3 1 1 2 2 where the deficit rule gives 2 3 3 1 1 2 3).
     - minor
     - The descriptor decides the clearing when the choice leaves a class and
       keeps it in the class's positive bit, which nothing reads meanwhile. The
       take of the next turn carries it as a clear flag.
     - ``+test=turn_end``
   * - DR-30
     - Container 10 requested in every cycle with 64-byte packets in every
       class while QUANTUM is written. A register command waited for Q1 and Q2
       to be empty together, which the stream of takes and appends never
       allowed, and the access was not acknowledged.
     - serious
     - A register command needs only its queue-state words and no other
       register command in flight. It goes after takes, and ahead of them once
       it has waited 16 cycles.
     - ``+test=quanta``
   * - DR-31
     - ``+test=single +seed=5`` as the sign-off bench builds it. Container 15
       with quanta of 71, 93 and 145 bytes, each at least half the longest
       packet of its queue, in the order sweep with containers in turn.
       Classes 1 and 2 each got a quantum and stayed at or below zero, and at
       the next boundary class 3 started again where the surplus round robin
       gives class 1 (deficits -33, -35 and -82). The same run fails with the
       RTL of 2120b52, and other simulators draw other traffic from the seed
       and pass.
     - serious
     - Class 3's last packet of a turn started while both take registers
       were held, so its slot went empty with packets stored, and the take
       arbiter's later pick of class 3 set the clear flag meant for a queue
       that ran empty: the new turn started from 0 + 145 where the rule gives
       -126 + 145 = 19. A ran-empty bit in each descriptor now tells whether
       the current class's queue was empty at the choice, and only then does a
       pick of that class clear the deficit.
     - ``+test=single +seed=5``

   * - DR-32
     - Container 7 with quanta of 600 bytes. Class 1 sends a 500-byte and a
       1,000-byte packet, and its next 1,000-byte packet is completed only as
       the 1,000-byte packet starts, long before the boundary. The class
       started again at 2109 where the deficit rule gives class 2 (deficits
       -900, -200 and -200).
     - minor
     - The descriptor judged the queue empty when the choice left the class,
       at the start of its last packet, and cleared the debt at the next turn.
       It now leaves the turn end open until the boundary after that packet.
       A next head of the class that arrives before it sets the class's
       positive bit, or clears the ran-empty bit when the pointer stayed on
       the class, and the bits of the last take are kept. The boundary
       finalizes an empty queue, and an idle word clears the packet's class
       so that later arrivals count as after it.
     - ``+test=turn_deficit`` and ``+test=rr_order``, now steps of
       ``+test=turn_end``
   * - DR-33
     - ``+test=rr_order``, configuration 8: container 12 alone, quanta of 65,
       96 and 128 bytes, packets of up to 128 bytes, two packets a queue. The
       head of class 1's next packet reached the descriptor in the cycle of the
       boundary after class 1's last packet (13,198). The late head set the
       class's positive bit, and the boundary, which read the old bit, ended
       the turn as if the queue had run empty. Class 1 was then promoted with
       its debt of 95 bytes kept, its take was refused, and requests 13,217
       to 13,220 gave idle words while a packet stored at 13,191 waited.
     - serious
     - A boundary that comes with a late head of its class leaves the turn
       and positive bits as the late head set them, so the head counts as
       stored before the boundary, which the interface allows.
     - ``+test=rr_order`` (a step of ``+test=turn_end``), which failed one of
       36 configurations before the fix
   * - DR-34
     - Pair 0 of the cell buffer is held full, ten containers start 400-byte
       packets in consecutive cycles, and short packets are appended behind
       stored packets of container 30 every three cycles. The ten look-ahead
       reads all fall on link macro 1, whose write buffer drains only in a
       cycle without a read, so it fills. At 6,212 ns a queue-manager link
       write meets the full buffer and is lost, and so is a second one at
       6,313 ns. Queues 121 and 122 then look empty when taken, and 49 cells
       are never sent. Release 1.0 fails the same way, cycle for cycle.
     - serious
     - Fixed in release 1.2. The write buffer's room check held back only the
       cell writer, and the queue manager's write, one cycle after the append
       is admitted, was accepted unconditionally, on an argument that holds
       for one cycle only. An append is now admitted only when both link
       buffers have two free entries (``link_room``), so the manager's write
       always fits. Appends then wait through runs of reads of one macro
       (section Link store of the specification).
     - ``+test=link_overflow``, now a step of ``+test=ingress`` in sign-off's
       bench, the store checks on both link buffers, and the pipeline model with other containers' reads
       (``make model-no-room`` finds the overflow on release 1.1's rule)
   * - DR-35
     - Pair 0 is held full as in DR-34, containers 0 to 39 are each given one
       96-byte class 1 packet and requested in turn, and a 96-byte class 0
       packet of container 45 is stored at cycle 6,274. The 40 starts each
       issue a look-ahead read on link macro 1, in every cycle from 6,267 to
       6,306, and the class 0 take of container 45, which needs the same
       macro, waits behind every reservation until 6,307. Container 45 sends
       an idle word at 6,304 with a class 0 packet stored 30 cycles before,
       where the bound B is 24.
     - serious
     - Fixed in release 1.3 by look-ahead deferral (section Look-ahead
       deferral of the specification). A new look-ahead request gives way to
       a take offered for its macro or to a write buffer with three or more
       entries, unless its container is requested again at once, and a
       deferred look-ahead is read in the cycle after its container's next
       request, which is early enough for every cell. A take then waits
       behind look-aheads for at most one cycle plus a run of requests that
       each find a deferred look-ahead, and an append at most eight cycles
       plus such a run. A mapper that requests those containers in
       consecutive cycles can still make the run long (section Open points).
     - ``+test=lookahead_burst``, now a step of ``+test=take_wait`` in
       sign-off's bench, which fails on release 1.2; the pipeline model with
       other containers' deferrable look-aheads (``make model``), and ``make
       model-no-deferral``, which finds the unbounded take wait on release
       1.2's rule
   * - DR-36
     - During a resync, a return command is issued for the last queued return
       of a queue whose sweep is in stage 1 or 2. A return of another packet
       that arrives while that command is in stage 1 goes straight into the
       credit FIFO, one cycle ahead of the command's message.
     - minor
     - Fixed in release 1.3. While a return command is in stage 1, returns
       go through the return FIFO (``kind1 == RETURN`` joins the routing
       condition), so they follow the command's message and returns leave in
       the order in which their packets left, also inside a resync window.
     - ``+test=resync``, step with a return behind a sweep's return command
       (two rounds), and the bench model's order check of returns inside
       resync windows; both rounds fail on release 1.2
   * - DR-37
     - Two messages pushed into the credit FIFO in one cycle move its write
       pointer by two, so two bits of its Gray code change at once, and a
       sample on the packet side during the change can decode one entry
       ahead of those written.
     - minor
     - Fixed in release 1.3. The FIFO still writes both entries in the cycle,
       but the pointer that crosses into pkt_clk follows the write pointer by
       at most one entry a cycle, so it moves one Gray step at a time. The
       room check uses the write pointer itself. A message can reach the
       packet side one core_clk cycle later than before.
     - An assertion on each Gray pointer that crosses a domain (at most one
       bit changes in a cycle of its own clock), in every bench run; it
       fails on release 1.2's RTL, and ``make bench-stores-bad`` forces a
       two-bit step into each pointer
   * - DR-38
     - A quantum write in stage 2 that sets the new-turn bit of a queue is
       overwritten by a take of the same queue in stage 1, which writes the
       bit as 0.
     - minor
     - Fixed in release 1.3. A take in stage 1 that starts a turn takes the
       quantum and the bit of a quantum write in stage 2 as forwarded, and a
       take that continues a turn keeps the bit.
     - ``+test=quanta``, step 7, which aims a take at the cycle after the
       quantum write and one cycle on either side; release 1.2 passes class
       1 over there
   * - DR-39
     - Pair 0 is held full and 40 containers start 96-byte packets in turn as
       in DR-35, and one 128-byte packet of container 46 is stored just before
       a class 0 packet of container 45. The 40 starts read word 0 of their
       first cells, all in bank 2 of pair 1, in every cycle from 6,277 to
       6,316, so bank 2's write queue, holding container 46's even words,
       stays full and the cell writer stops. Container 45 sends an idle word
       at 6,314 with a class 0 packet stored 34 cycles before.
     - serious
     - Open. Cell reads never wait, and nothing bounds a run of reads of one
       bank. No data is lost. Release 1.2 fails the same way. The class 0
       rule is not kept in this case (specification, section Open points).
     - ``+test=bank_burst`` (``make bench-open``), which fails
   * - DR-40
     - Containers 0 to 29 each hold two 64-byte class 1 packets and are each
       requested twice in a row, and a class 0 packet of container 45 is
       stored at 6,327. The arbiter's register holds container 45's take from
       6,338, but each promotion is urgent at once, since its container is
       requested in the next cycle, and goes first. Container 45 sends an idle
       word at 6,355 with the packet stored 28 cycles before.
     - serious
     - Open. An arbiter's take becomes urgent only when its container is
       requested. Making it urgent once a promotion has gone ahead of it
       removes the idle word but changes the idle words of bursts of starts
       against the interface's table, so it was not taken. Release 1.2 fails
       the same way.
     - ``+test=promotion_stream`` (``make bench-open``), which fails
   * - DR-41
     - The deferral status of the current container, if judged in cycle t-1
       as "busy and not the request or the read or merge in flight" of that
       cycle, misses a request deferred in t-1 and counts a look-ahead
       reserved by rule 1 in t-1 a second time. With pair 0 full and the
       calendar 5, 6, 5, 5, 5, container 5's cell window then shifts into an
       unnamed cell.
     - serious
     - Fixed. The specification states the status exactly, and the RTL takes
       it in t-1 from the descriptor of the next request's container, less a
       merge, a read and a reservation of that container in t-1, so a request
       deferred in t-1 counts and one reserved in t-1 does not.
     - ``+test=single``, step with a deferred look-ahead racing its
       container's next requests (three calendars)
   * - DR-42
     - The deferral's first derivation let a full write buffer drain one
       entry in two cycles. Rule 2 reservations every second cycle with takes
       between them leave one drain in four cycles; with 16 containers each
       requested twice in a row an append waited 5 cycles.
     - minor
     - The specification states one drain in four cycles and up to eight
       cycles from four entries to two.
     - the append wait monitor of ``make bench`` (3 cycles at most in
       ``+test=link_overflow``) and the pipeline model's append bound
   * - DR-43
     - With a take for macro 0 in the promotion register and one for macro 1
       in the arbiter's register, a new request on macro 1 is deferred for
       the arbiter's take while the promotion's take is admitted, and the
       next request on macro 1 is deferred again.
     - minor
     - Rule 3 defers a request only for the take that the registers offer in
       that cycle, which is then admitted, so a take defers at most one
       look-ahead.
     - the specification's derivation; no bench run isolates it
   * - DR-44
     - The interface specification's paragraph Ingress time still cited an
       18-cycle append wait behind runs of look-ahead reads.
     - minor
     - The paragraph gives the deferral's bound and the bank write queue case.
     - none (a document fault)

   * - DR-45
     - Container 30 sends 512-byte packets of classes 1 and 2 (quanta 450 and
       512 bytes). Class 1 ends a turn at -496 bytes and QUANTUM is then
       lowered to 260 bytes. The write finds the deficit at or below minus
       the old quantum and sets the forgiven bit, but the descriptor's turn
       bit still says that one quantum is not enough, so class 2 starts twice
       in a row before class 1 starts again.
     - minor
     - Fixed in release 1.3. A QUANTUM write that sets the forgiven bit also
       sets the turn bit of its class in the descriptor, so the class is
       eligible at the pointer's next visit.
     - ``+test=quanta`` (its step ``quantum_forgive``: class 1 starts after
       47 class 2 packets, where the RTL before the fix gave 94)
   * - DR-46
     - With the deferral alone, all 48 containers starting 96-byte packets in
       turn for several rounds with pair 0 full and link writes arriving:
       rule 1 reservations and the takes that fill the gaps between them read
       link macro 1 in every cycle for 50 cycles, its full write buffer never
       drains, and an append waits 47 cycles.
     - serious
     - Fixed in release 1.3. While a link write buffer holds three or more
       entries, no take for its macro is admitted, so the macro is read only
       by rule 1 and rule 2 reservations and the buffer drains at least one
       entry in two cycles outside rule 1 sequences.
     - ``+test=lookahead_rounds`` (``make bench-open``), whose append wait
       fell from 47 to 6 cycles; the run still fails on DR-39
   * - DR-47
     - A packet reset alone while a packet of several cells is received:
       the core's copy of the reset asserts asynchronously, so at one core
       edge the open packet is closed while the free maps see no release.
       With a delayed copy of the reset at the free maps, FREE_CELLS read 466
       after draining, where 512 is right.
     - serious
     - Fixed in release 1.3. Two flops on core_clk sample ``pkt_rst_n`` as
       data, cleared asynchronously by ``core_rst_n`` alone, so every core
       register takes the packet reset on the same edge.
     - ``+test=reset_skew`` (``make bench``; its timing model delays the free
       maps' copy of the reset by half a period and reaches a net inside the
       RTL, so sign-off's bench does not run it)
   * - DR-48
     - One container requested in every cycle, class 2 packets stored just
       after each choice that ends its turn: each turn end keeps a positive
       deficit and the next turn adds a quantum, until the 16-bit deficit
       wraps, the take is refused and a stored class 2 packet is passed over.
     - serious
     - Fixed in release 1.3. A new turn starts from at most twice the
       quantum, so a kept deficit counts for at most one quantum, and the
       interface specification states the fairness bound's exception.
     - ``+test=quanta`` (its step ``deficit_wrap``)
   * - DR-49
     - The take that refills a container's slot after a start or a late
       choice is held by another command's ``u_qhead`` write two cycles
       earlier (another container's take, a register command, a return
       command) or by a look-ahead reservation, and the next boundary of a
       container requested in every cycle gives an idle word. When the
       promotion register still holds another container's take at the
       promotion, the slot's take goes through the take arbiter instead and
       waits behind the takes ahead of it, and up to three idle words
       follow while a packet stored hundreds of cycles before waits. A
       posted write that two later Q2 writes held back takes the cycle in
       which the take is due, and the boundary four cycles after the start
       gives an idle word.
     - serious
     - Fixed in releases 1.3 to 1.7. An urgent take is admitted past that
       write, which is posted, also when the write is a QUANTUM command of
       the take's own queue, whose word the take then uses (release 1.3). An
       urgent take goes ahead of a posted word, which waits for a cycle
       without a Q2 write or an urgent take, and two words can be posted
       (release 1.7). A second promotion register takes a
       promotion that finds the first held, and its take goes ahead of every
       take that is not urgent (release 1.4). When all take registers hold
       takes of containers that are not requested, the slot is left EMPTY, and
       the container's next request takes it in its own update and offers the
       take at once, ahead of every take that is not urgent (release 1.5).
     - ``+test=take_wait`` (its step ``refill_boundary``, cases A to F, and
       its step ``posted_refill``)
   * - DR-50
     - A backlog of takes in the take arbiter, whose containers are requested
       in the two cycles before another container starts a packet, makes two
       urgent takes that are admitted past Q2 writes. Both posted-write
       registers are then held while Q2 writes in the cycle in which the
       starting container's promotion take is due. The take goes in one or
       two cycles later, and a container requested in every cycle with
       64-byte packets gives one or two idle words at a binding boundary,
       with no start on another container.
     - moderate
     - Open. A third posted word moves the case to three such requests,
       because the macro still takes one take in two cycles. A mend must
       admit takes in the order of their boundaries, which the queue manager
       does not know.
     - ``+test=posted_backlog`` (``make bench-open``), which fails

DR-15 to DR-22, DR-24 to DR-26, DR-29 to DR-38 and DR-41 to DR-49 were fixed in
the design, DR-39, DR-40 and DR-50 are open, and
DR-13 and DR-14 were settled in the specification, as a rule for the packet
engine and as an order that holds by construction. Under DR-16 and DR-25 the
interface specification now bounds the quantum from below. DR-23 is fixed by a
bound, and DR-27 and DR-28 are settled by limits of the interface's word
selection rule. DR-18 to DR-34 were found after the
review, in testbench runs, directed simulations and a comparison of the RTL with
the specification. DR-35 to DR-38 come from a later review of the RTL's
departures from the plan, given the requirements, the specification and the
RTL, which worked concrete traffic through them cycle by cycle. DR-39 to DR-44
come from a review of the look-ahead deferral rule before its RTL was written,
given the requirements, the specification with the rule and release 1.2's RTL,
which built the rule into private copies of the RTL and ran the bench and
directed cases on them. DR-45 and DR-46 were found while the bench steps for
these findings were written. DR-47 to DR-49 come from traffic worked cycle by
cycle through release 1.3's RTL before its layout, and each bench step was seen
to fail on that RTL before its fix. The remainder of DR-49 came from the same
kind of traffic worked through the signed-off release 1.3, and case D of its
step failed on that RTL before the second promotion register was added. Its
last part came from traffic worked through release 1.4, with every take register
held by takes of containers that were not requested, and cases E and F failed on
that RTL before the request take was added. A further part came from traffic worked
through release 1.6, in which a posted write held back by two Q2 writes took the
cycle of a promotion's take, and cases 1 and 2 of the step ``posted_refill``
failed on that RTL before the second posted-write register and the rule that
urgent takes go first. DR-50 comes from a review of release 1.7's posted-write
rules, given the requirements and the specification, which worked traffic
through them cycle by cycle. DR-27's limit still holds with the rule: the cause is
the single port of ``u_qhead``, and ``+test=take_wait`` gives the interface's
table. With 96-byte lead packets and pair 0 full, release 1.2 gave more idle
words than the table, and the rule brings them back to it (a step of
``+test=take_wait``).

Surviving mutants
=================

Sign-off's mutant check on release 1.1 (S16) caught 29 of 30 mutants over all
modules and 19 of 20 in control logic. The two survivors cannot be told apart
from the design by any input that the interface accepts, for these reasons.
On release 1.3 (S23) the same two survived, with two more. Mutant 14 held the
test-mode bypass of the core's packet reset synchronizer at 1, which no bench
step reached because none drove ``test_mode``; the step ``test_mode_capture``
of ``+test=resets`` now fails with that change. Mutant 108 is explained in the
table. Release 1.4's draw (S25 and S26) left two survivors: mutant 12 as
before, and mutant 104, which is release 1.1's mutant 103 at its current line.
Sign-off proved mutant 21, a constant bit in the held-cell select, equivalent to
the design. Release 1.5's draw (S27) left the same two survivors, mutant 104 at
line 267, and sign-off again proved mutant 21, now a bit of the held-packet
select, equivalent. Release 1.6's draw (S29), with the resync run's step for
allowances of 512 cells and more, left the same two survivors, and mutant 21
was again proved equivalent. Release 1.7's draw (S31), with two posted-write
registers and the steps ``posted_refill`` and ``posted_deficit``, left the same
two survivors, and mutant 21 was again proved equivalent. None of its mutants
lies in the posted-write logic.

.. list-table:: Surviving mutants of S16, S23, S25, S27, S29 and S31
   :header-rows: 1
   :widths: 10 35 35 20

   * - Mutant
     - Change
     - Why no accepted input shows it
     - Inputs tried
   * - 12
     - ``rtl/shp_csr_port.sv``, line 54: ``!acknowledge_sync`` stuck at 1 in
       the closing term of the register port.
     - The register interface lets a new request rise no earlier than three
       reg_clk cycles after the acknowledge, and by then the core's falling
       acknowledge has passed its two-flop synchronizer, so the term is
       already 1. Only a handshake faster than the interface allows, or
       clock periods outside the specification, would show it.
     - the twelve runs of the sign-off bench in S16, whose register
       accesses (``+test=resync``, ``+test=quanta``, ``+test=resets``) run at
       the specified periods; no faster handshake was tried
   * - 103 (S16), 104 (S25, S27, S29, S31)
     - ``rtl/shp_prefetch.sv``, line 245 in S16, line 256 in S25 and line 267
       in S27 and S29: the
       positive bit of the selected container stuck at 1 in the round-robin
       select.
     - It moves the round-robin choice to the request that leaves four words,
       which the interface's word selection rule leaves free, and the late
       choice still leaves time for the candidate, so neither the class order
       nor the idle words change.
     - the twelve runs of the sign-off bench in S16, S25, S27 and S29, among them
       ``+test=turn_end`` with its ``turn_deficit`` and ``rr_order`` steps
       and, in S25 and S27, ``+test=take_wait`` with the late choices of
       cases D and F
   * - 108 (S23)
     - ``rtl/shp_cell_writer.sv``, line 313: bit 0 of a constant inverted in
       the write condition of one commit queue entry.
     - A change to entry 0, 1 or 2 would misplace pushes that the bench's
       runs make, so the surviving change is taken to be the one on entry 3,
       which is then written with entry 2. No push reaches entry 3, and its
       value is read only when the queue holds four entries, which no run
       reached. Whether any accepted input fills the queue to four entries
       was not proved, and sign-off's proof of the mutant did not decide.
     - the twelve runs of the sign-off bench in S23; a monitor outside the
       repository saw at most three entries held, and pushes to entries 0
       to 2 only, in every run of ``make bench``
