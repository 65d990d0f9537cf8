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
     - ``+test=resync``, ``+test=model``, messages model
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
     - Flop count derived from the bit lists (210 a container) and from the
       trial synthesis (18,430 at 48 containers), ``CONTAINERS`` set to 48,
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
       idle words at the boundary.
     - serious
     - The descriptor holds the next head and a positive-deficit bit for each
       class, so the change needs one link read. A refused turn still costs a
       take.
     - ``+test=single`` (fails with ``+test=single +seed=5``)
   * - DR-17
     - A resync with a packet partly received, or after a packet or core reset
       alone, gives the engine wrong credit.
     - serious
     - Hold ``ing_ready`` low for 64 ``core_clk`` cycles, more than the last
       skid word needs, drain, and count the open packet and a half cell as
       held. After a reset, discard words before a start word and resync
       again.
     - ``+test=resync``, ``+test=resets``, ``+test=model``, messages model

DR-15 and DR-17 were fixed in the design, and DR-13 and DR-14 were settled in
the specification, as a rule for the packet engine and as an order that holds by
construction. DR-16 was fixed in the design but stays open, because
``+test=single +seed=5`` still gives three idle words at a boundary after a
round-robin class runs empty, where a refused round-robin turn costs a second
take. The run stays in the testbench as a listed miss. The RTL's later
departures from the plan (bank write queues that forward
to reads with an earlier cell release, the take registers, and the larger credit
and return FIFOs) have not had this review.
