  // runs, selected by +test=NAME

  task automatic wait_resyncs();
    int waited = 0;
    while (resyncs_awaited > 0 && waited < 20000) begin
      wait_core(50);
      waited += 50;
    end
    if (resyncs_awaited > 0)
      tb_fail("an expected resync did not come");
    wait_core(100);
  endtask

  task automatic wait_frames(int frames);
    wait_core(frames * frame_length);
  endtask

  task automatic pause_and_empty(int limit_cycles);
    gen_mode = GEN_OFF;
    wait_drained(limit_cycles);
  endtask

  function automatic void print_shares(int c, string what);
    $display("RESULT %s container %0d bytes by class %0d %0d %0d %0d quanta %0d %0d %0d", what, c,
             m.class_bytes[c][0], m.class_bytes[c][1], m.class_bytes[c][2], m.class_bytes[c][3],
             m.quantum[c * 4 + 1], m.quantum[c * 4 + 2], m.quantum[c * 4 + 3]);
  endfunction

  function automatic void print_quanta_idle(int c, string what);
    $display("RESULT %s container %0d idle words with a stored packet %0d", what, c, m.quanta_idle[c]);
  endfunction

  // all containers on a tributary-slot calendar, backlogged
  task automatic test_workload();
    int slots[80];
    int flex_slots;
    int used;
    real words_per_cycle;
    watchdog_ns = $realtime + 40000.0;
    bring_up(48, 48, 48, 48);

    // four ODUflex containers (9, 21, 33 and 45) share the slots that the ODU0 containers leave
    flex_slots = 80 - (m.containers - 4);
    used = 0;
    for (int c = 0; c < m.containers; c++) begin
      int n = 1;
      if (c % 12 == 9 && c < 48)
        n = flex_slots / 4 + (c / 12 < flex_slots % 4 ? 1 : 0);
      for (int i = 0; i < n; i++)
        slots[used++] = c;
    end
    for (int s = 79; s > 0; s--) begin
      int j = rnd_range(0, s);
      int t = slots[s];
      slots[s] = slots[j];
      slots[j] = t;
    end
    for (int s = 0; s < 80; s++)
      slot_container[s] = slots[s];
    // two packets of every container must fit in the buffer, so 64 containers get shorter packets
    for (int c = 0; c < m.containers; c++) begin
      gen_rate[c] = 0;
      for (int s = 0; s < 80; s++)
        if (slot_container[s] == c)
          gen_rate[c] += 12;
      gen_low[c] = 64;
      if (m.containers > 48)
        gen_high[c] = gen_rate[c] > 12 ? 1024 : 96;
      else
        gen_high[c] = gen_rate[c] > 12 ? 1518 : 128;
      gen_classes[c] = 4'b1111;
    end
    set_quantum(3 * 4 + 1, 256);
    set_quantum(3 * 4 + 2, 512);
    set_quantum(3 * 4 + 3, 2048);
    gen_horizon = 300;
    gen_mode = GEN_DEADLINE;
    auto_counts = 0;
    calendar_start();

    // one frame of counts, two to fill, six measured
    wait_frames(3);
    figure_start = cyc;
    figure_end = cyc + 6 * frame_length;
    wait_frames(6);
    wait_core(10);
    words_per_cycle = real'(figure_words) / real'(figure_cycles);
    $display("FIGURE egress_words_per_kcycle %0d", figure_words * 1000 / figure_cycles);
    $display("RESULT egress %0d data words in %0d cycles, %0.1f Gb/s at %0.1f MHz", figure_words, figure_cycles,
             128.0 * words_per_cycle / core_period, 1000.0 / core_period);
    if (figure_words < figure_cycles)
      tb_fail($sformatf("workload gave %0d data words in %0d cycles", figure_words, figure_cycles));
    print_shares(3, "workload");
    $display("RESULT workload: %0d idle words to containers with nothing stored, %0d with a packet stored late",
             figure_starved, figure_late);
    $display("RESULT workload: %0d engine waits for credit, %0d of them for buffer space", budget_waits, buffer_waits);

    drain(40 * frame_length);
    check_counters("workload");
    check_quiet("workload");
  endtask

  // fill the queues with no request, then request one container in every cycle
  task automatic single_phase(int c, int fill_cycles, int run_cycles);
    map_mode = MAP_IDLE;
    gen_mode = GEN_KEEP;
    wait_core(fill_cycles);
    single_calendar(c);
    calendar_start();
    wait_core(frame_length + run_cycles);
  endtask

  // one container requested in every cycle
  task automatic test_single();
    int c = 5;
    longint boundaries;
    longint changes;
    watchdog_ns = $realtime + 60000.0;
    bring_up(96, 96, 96, 96);

    // 1,500-byte packets, then 64-byte packets
    keep_clear();
    keep(c * 4 + 1, 5, 1500, 1500);
    single_phase(c, 600, frame_length);
    keep_clear();
    keep(c * 4 + 1, 24, 64, 64);
    single_phase(c, 300, frame_length / 2);

    // class 0 stream against a class 1 backlog, then a class 0 backlog
    keep_clear();
    keep(c * 4 + 0, 1, 64, 64);
    keep(c * 4 + 1, 4, 1500, 1500);
    single_phase(c, 300, frame_length / 2);
    keep_clear();
    keep(c * 4 + 0, 12, 64, 64);
    keep(c * 4 + 1, 2, 1500, 1500);
    single_phase(c, 400, frame_length / 2);
    pause_and_empty(4 * frame_length);
    print_shares(c, "class 0");

    // round robin against the quanta, requested in every fourth cycle so that every class stays backlogged
    set_quantum(c * 4 + 1, 512);
    set_quantum(c * 4 + 2, 1024);
    set_quantum(c * 4 + 3, 2048);
    keep_clear();
    keep(c * 4 + 1, 6, 64, 600);
    keep(c * 4 + 2, 6, 64, 600);
    keep(c * 4 + 3, 6, 64, 600);
    map_mode = MAP_IDLE;
    gen_mode = GEN_KEEP;
    wait_core(1000);
    for (int k = 0; k < 4; k++)
      m.class_bytes[c][k] = 0;
    for (int s = 0; s < 80; s++)
      slot_container[s] = s % 4 == 0 ? c : -1;
    calendar_start();
    wait_frames(4);
    print_shares(c, "round robin");
    pause_and_empty(4 * frame_length);

    // classes run empty one after another while the others still hold packets
    for (int round = 0; round < 8; round++) begin
      map_mode = MAP_IDLE;
      for (int k = 1; k < 4; k++) begin
        int packets = rnd_range(1, 4);
        for (int i = 0; i < packets; i++)
          add_job(c * 4 + k, rnd_range(64, 200));
      end
      wait_todo(2000);
      wait_core(100);
      single_calendar(c);
      calendar_start();
      wait_drained(4 * frame_length);
    end

    // a class change at every packet
    set_quantum(c * 4 + 1, 64);
    set_quantum(c * 4 + 2, 64);
    set_quantum(c * 4 + 3, 64);
    keep_clear();
    keep(c * 4 + 1, 8, 64, 64);
    keep(c * 4 + 2, 8, 64, 64);
    keep(c * 4 + 3, 8, 64, 64);
    boundaries = m.boundaries;
    changes = m.class_changes;
    single_phase(c, 300, frame_length / 2);
    boundaries = m.boundaries - boundaries;
    changes = m.class_changes - changes;
    $display("RESULT class changes %0d in %0d packets", changes, boundaries);
    if (changes < boundaries - 2)
      tb_fail($sformatf("class changed at %0d of %0d packets with quanta of one packet", changes, boundaries));

    pause_and_empty(4 * frame_length);

    // every turn of 1,024 bytes sends exactly four 256-byte packets
    drr_turns(26);
    drr_turns(40);
    drr_turns(47);

    drain(10 * frame_length);
    check_counters("single");
    check_quiet("single");
  endtask

  task automatic drr_turns(int c);
    string text = "";
    bit bad = 0;
    set_quantum(c * 4 + 1, 1024);
    set_quantum(c * 4 + 2, 1024);
    map_mode = MAP_IDLE;
    keep_clear();
    for (int i = 0; i < 8; i++) begin
      add_job(c * 4 + 1, 256);
      add_job(c * 4 + 2, 256);
    end
    wait_todo(4000);
    wait_core(100);
    m.started_classes[c].delete();
    single_calendar(c);
    calendar_start();
    wait_core(frame_length + 400);
    foreach (m.started_classes[c][i]) begin
      int turn_first = m.started_classes[c][i - i % 4];
      text = {text, $sformatf(" %0d", m.started_classes[c][i])};
      if (m.started_classes[c][i] != turn_first || (i >= 4 && turn_first == m.started_classes[c][i - 4]))
        bad = 1;
    end
    if (bad || m.started_classes[c].size() != 16)
      tb_fail($sformatf("container %0d: classes started%s, expected turns of four packets", c, text));
    map_mode = MAP_IDLE;
  endtask

  // word counts, frames and their collisions
  task automatic test_frames();
    int length = 240;
    int unserved;
    watchdog_ns = $realtime + 140000.0;
    bring_up(64, 64, 64, 64);
    // the served count is known only after bring-up reads CONTAINERS
    unserved = m.containers < 64 ? 50 : -1;
    keep_clear();
    for (int c = 0; c < 4; c++)
      keep(c * 4 + 1, 3, 64, 256);
    gen_mode = GEN_KEEP;
    wait_core(300);
    map_mode = MAP_SCRIPT;

    for (int f = 0; f < 14; f++) begin
      for (int i = 0; i < length; i++) begin
        bit frame = i == 0;
        int request = -1;
        int count = -1;
        int words = 0;
        if (chance(75))
          request = rnd_range(0, 4);

        // container 1 takes 11 and 12 words in turn, the next count arrives after six words
        if (i == 150) begin
          count = 1;
          words = f % 2 == 0 ? 12 : 11;
        end
        if (i == 10) begin
          count = 0;
          words = rnd_range(0, 40);
        end

        // a second count in one frame replaces the first
        if (i == 20) begin
          count = 2;
          words = 30;
        end
        if (i == 120) begin
          count = 2;
          words = rnd_range(0, 20);
        end

        // count and request for one container in one cycle
        if (i == 60) begin
          count = 3;
          request = 3;
          words = f == 5 ? 1000 : f == 9 ? 1023 : f == 7 ? 956 : rnd_range(5, 60);
        end

        // map_frame with a request, a count, or both for one container
        if (i == 0) begin
          request = f % 3 == 0 ? 0 : f % 3 == 1 ? 2 : 3;
          if (f % 2 == 0) begin
            count = request;
            words = 7;
          end
        end

        if (unserved >= 0 && f == 4 && i == 30)
          request = unserved;
        if (unserved >= 0 && f == 4 && i == 31) begin
          count = unserved;
          words = 20;
        end
        script_cycle(frame, request, count, words);
      end
    end
    wait_script();
    $display("RESULT words by container %0d %0d %0d %0d idle %0d %0d %0d %0d", m.data_words[0], m.data_words[1],
             m.data_words[2], m.data_words[3], m.idle_words[0], m.idle_words[1], m.idle_words[2], m.idle_words[3]);
    check_counters("frames");
    clear_counters();
    check_counters("frames cleared");

    // full counts for every container, dropped twice, saturate DROPPED_CREDIT
    for (int f = 0; f < 3; f++) begin
      for (int c = 0; c < m.containers; c++)
        script_cycle(0, -1, c, MAX_COUNT);
      script_cycle(1, -1);
    end
    wait_script();
    if (m.dropped_credit < 65535)
      tb_fail($sformatf("only %0d words of credit dropped", m.dropped_credit));
    check_counters("saturated counter");

    // an unserved request and a count above 956 in every cycle saturate PROTOCOL_ERRORS and COUNT_OVERRUNS, and one
    // more of each keeps them there
    if (m.containers <= 50) begin
      for (int i = 0; i < 65540; i++)
        script_cycle(0, unserved, i % 4, 957 + i % 67);
      wait_script();
      check_counters("saturated protocol errors and overruns");
      script_cycle(0, unserved, 1, 1000);
      wait_script();
      check_counters("counters past saturation");
    end
    map_mode = MAP_IDLE;
    drain(20 * frame_length);
    check_quiet("frames");
  endtask

  // ingress back-pressure, registers, protocol errors and a full buffer
  task automatic test_ingress();
    logic [31:0] data;
    int held;
    watchdog_ns = $realtime + 40000.0;
    bring_up(128, 128, 128, 128);

    // register map
    reg_expect(REG_STATUS, 5, "status");
    reg_expect(REG_COMMAND, 0, "command");
    reg_expect(REG_FREE_CELLS, CELLS, "free cells");
    reg_write(REG_FREE_CELLS, 7);
    reg_expect(REG_FREE_CELLS, CELLS, "free cells after a write");
    reg_write(12'h013, 32'hffff_ffff);
    reg_expect(12'h013, 0, "unused address");
    reg_expect(12'hfff, 0, "unused address");
    reg_expect(12'h00d, 0, "unused address");
    reg_write(REG_ALLOWANCE0 + 3, 32'hffff_ffff);
    reg_expect(REG_ALLOWANCE0 + 3, 32'h3ff, "allowance width");
    reg_write(REG_ALLOWANCE0 + 3, 128);
    reg_expect(REG_ALLOWANCE0 + 2, 128, "allowance");
    reg_write(REG_QUEUE_SELECT, 32'h1_37);
    reg_expect(REG_QUEUE_SELECT, 32'h37, "queue select width");
    reg_expect(REG_QUANTUM, 1024, "quantum after reset");
    reg_write(REG_QUANTUM, 32'h1_ffff);
    reg_expect(REG_QUANTUM, 32'h3fff, "quantum width");
    reg_write(REG_QUANTUM, 1024);
    reg_expect(REG_OCCUPANCY, 0, "occupancy of an empty queue");
    reg_expect(REG_CONTAINERS, m.containers, "containers");

    // accesses back to back, the next request rising in the second cycle after an acknowledge
    csr_fast = 1;
    for (int i = 0; i < 16; i++) begin
      reg_write(REG_QUEUE_SELECT, 8'(mix(i)));
      reg_expect(REG_QUEUE_SELECT, 8'(mix(i)), "queue select, accesses back to back");
      reg_expect(REG_ALLOWANCE0 + i % 4, 128, "allowance, accesses back to back");
    end
    csr_fast = 0;

    // back-pressure: nothing leaves, the engine sends without gaps
    keep_clear();
    for (int c = 8; c < 12; c++) begin
      keep(c * 4 + 0, 8, 64, 512);
      keep(c * 4 + 3, 8, 200, 1000);
    end
    eng_gap_percent = 0;
    gen_mode = GEN_KEEP;
    wait_core(1500);
    gen_mode = GEN_OFF;
    wait_todo(2000);
    wait_core(400);
    $display("RESULT back-pressure: ready fell %0d times, %0d words of skid", ready_falls, skid_words);
    if (ready_falls == 0 || skid_words == 0)
      tb_fail("ingress back-pressure not reached");
    held = m.held_total();
    reg_expect(REG_FREE_CELLS, CELLS - held, "free cells with packets stored");
    for (int c = 8; c < 12; c++) begin
      reg_write(REG_QUEUE_SELECT, c * 4 + 3);
      reg_expect(REG_OCCUPANCY, m.held_cells(c * 4 + 3), "occupancy");
    end
    drain(20 * frame_length);
    check_quiet("back-pressure");

    // protocol errors
    map_mode = MAP_IDLE;
    eng_gap_percent = 10;
    add_job(9 * 4 + 1, 48, JOB_STRAY);
    add_job(9 * 4 + 1, 500, JOB_NORMAL, 7);
    add_job(9 * 4 + 2, 64);
    add_job(9 * 4 + 2, 16, JOB_STRAY);
    add_job(9 * 4 + 2, 0, JOB_LONG);
    add_job(9 * 4 + 1, 100);
    if (m.containers < 64)
      add_job(8'hc5, 200, JOB_UNSERVED);
    add_job(9 * 4 + 3, 1);
    wait_todo(3000);
    wait_core(300);
    reg_expect(REG_FREE_CELLS, CELLS - m.held_total(), "free cells after errors");
    check_counters("protocol errors");
    drain(10 * frame_length);
    map_mode = MAP_IDLE;

    // a broken credit contract fills the buffer
    for (int i = 0; i < 48; i++)
      add_job((12 + i % 4) * 4 + i % 3, rnd_range(300, 600), JOB_BROKEN);
    wait_todo(20000);
    wait_core(300);
    reg_read(REG_FREE_CELLS, data);
    $display("RESULT full buffer: %0d cells free", data);
    drain(30 * frame_length);
    wait_frames(3);
    for (int q = 0; q < QUEUES; q++)
      while (m.waiting[q].size() > 0 && m.packets[m.waiting[q][0]].droppable) begin
        m.packets[m.waiting[q][0]].state = PKT_DROPPED;
        m.backlog_words[q >> 2] -= m.packets[m.waiting[q][0]].words;
        if (m.packets[m.waiting[q][0]].broken)
          m.dropped_packets++;
        void'(m.waiting[q].pop_front());
      end
    m.track_allowance();
    $display("RESULT full buffer: %0d packets dropped", m.dropped_packets);
    if (m.dropped_packets == 0)
      tb_fail("the buffer never filled");
    check_counters("full buffer");
    resync_and_wait();
    check_quiet("full buffer");
  endtask

  // link chasing, cell reuse and a full bank pair
  task automatic test_links();
    int a = 2;
    int b = 7;
    int stalled = 20;
    watchdog_ns = $realtime + 40000.0;
    bring_up(64, 450, 100, 64);

    // append then take on one queue while another container chases links
    for (int s = 0; s < 80; s++)
      slot_container[s] = s % 4 == 0 ? b : a;
    auto_counts = 0;
    calendar_start();
    keep_clear();
    keep(a * 4 + 1, 2, 1500, 1518);
    keep(b * 4 + 2, 1, 64, 64);
    keep(b * 4 + 3, 2, 64, 128);
    eng_gap_percent = 20;
    gen_mode = GEN_KEEP;
    wait_frames(3);
    pause_and_empty(6 * frame_length);

    // a stalled container holds most of the buffer, small packets churn the rest
    keep_clear();
    keep(stalled * 4 + 1, 9, 1400, 1400);
    gen_mode = GEN_KEEP;
    wait_core(1500);
    keep_clear();
    keep(a * 4 + 0, 4, 32, 96);
    keep(b * 4 + 2, 2, 16, 64);
    eng_gap_percent = 0;
    wait_frames(2);

    // one pair nearly full while one container is read in every cycle
    single_calendar(a);
    keep_clear();
    keep(a * 4 + 2, 2, 1200, 1518);
    keep(a * 4 + 0, 1, 64, 200);
    wait_frames(2);
    gen_mode = GEN_OFF;
    drain(30 * frame_length);
    pair_pressure();
    commit_burst();
    link_stall();
    check_counters("links");
    check_quiet("links");
  endtask

  // resync after programming, after lowering an allowance, with a packet partly received
  task automatic test_resync();
    int queue;
    int resyncs_before;
    int sent;
    watchdog_ns = $realtime + 80000.0;
    bring_up(10, 20, 64, 30);
    for (int q = 0; q < QUEUES; q++)
      if (absolute_value[q] != (m.served_queue(q) ? m.allowance[q & 3] : 0))
        tb_fail($sformatf("queue %0d got %0d at the resync", q, absolute_value[q]));

    // a later write reaches the engine only with a resync
    reg_write(REG_ALLOWANCE0 + 1, 48);
    resync_and_wait();
    for (int q = 1; q < QUEUES; q += 4)
      if (absolute_value[q] != (m.served_queue(q) ? 48 : 0))
        tb_fail($sformatf("queue %0d got %0d after raising the allowance", q, absolute_value[q]));

    // commands during a resync are merged into one more
    resyncs_before = m.resyncs_seen;
    resyncs_awaited += 2;
    m.loose = 1;
    reg_write(REG_COMMAND, 1);
    reg_write(REG_COMMAND, 1);
    reg_write(REG_COMMAND, 1);
    wait_core(6000);
    if (m.resyncs_seen - resyncs_before != 2)
      tb_fail($sformatf("three commands gave %0d resyncs", m.resyncs_seen - resyncs_before));
    resyncs_awaited = 0;

    // queue 0x26 holds 40 cells when its allowance drops to 16
    queue = 8'h26;
    for (int i = 0; i < 5; i++)
      add_job(queue, 256);
    wait_todo(2000);
    wait_core(200);
    reg_write(REG_ALLOWANCE0 + 2, 16);
    m.excess_allowed[queue] = 1;
    #(13.7);
    reset_pulse(0, 1, 0, 40.0);
    wait_core(3000);
    if (absolute_value[queue] != 0)
      tb_fail($sformatf("queue 0x26 holding 40 cells got %0d", absolute_value[queue]));
    if (absolute_value[queue + 4] != 16)
      tb_fail($sformatf("queue 0x2a got %0d", absolute_value[queue + 4]));
    single_calendar(queue >> 2);
    calendar_start();
    drain(10 * frame_length);
    check_quiet("lowered allowance");
    m.excess_allowed[queue] = 0;

    // a resync while a packet is half received
    queue = 8'h31;
    eng_gap_percent = 50;
    add_job(queue, 1500);
    wait_engine(queue, 41, 5000);
    resync_and_wait();
    sent = sent_at_absolute[queue];
    if (absolute_value[queue] != m.allowance[1] - packet_cells(sent))
      tb_fail($sformatf("queue 0x31 with %0d words received got %0d", sent, absolute_value[queue]));
    wait_todo(4000);
    single_calendar(queue >> 2);
    calendar_start();
    drain(10 * frame_length);
    check_counters("resync");
    check_quiet("resync");

    // queue 0x26 over a lowered allowance, so every return waits for the queue manager
    queue = 8'h26;
    map_mode = MAP_IDLE;
    reg_write(REG_ALLOWANCE0 + 2, 64);
    resync_and_wait();
    for (int i = 0; i < 5; i++)
      add_job(queue, 256);
    wait_todo(2000);
    wait_core(200);
    reg_write(REG_ALLOWANCE0 + 2, 16);
    m.excess_allowed[queue] = 1;
    resync_and_wait();
    if (absolute_value[queue] != 0)
      tb_fail($sformatf("queue 0x26 holding 40 cells got %0d", absolute_value[queue]));

    // returns leave around their own sweeps
    for (int offset = 20; offset < 34; offset++)
      return_at_sweep(offset, 5 + offset % 2);

    // returns all through a sweep, one 64-byte packet every eight cycles
    stock_rotation();
    request_rotation(2);
    wait_core(40);
    resync_and_wait();
    wait_script();
    wait_core(400);
    check_rotation("returns through a sweep");
    resync_and_wait();

    // one 64-byte packet every four cycles from four containers in turn, with no resync
    reset_pulse(0, 1, 0, 40.0);
    wait_resyncs();
    if (absolute_value[queue] != 0)
      tb_fail($sformatf("queue 0x26 holding 40 cells got %0d after a packet reset", absolute_value[queue]));
    stock_rotation();
    request_rotation(1);
    wait_script();
    wait_core(400);
    check_rotation("returns at full rate");
    drain(10 * frame_length);
    check_quiet("returns while credit is withheld");
    m.excess_allowed[queue] = 0;
    reg_write(REG_ALLOWANCE0 + 2, 64);
    resync_and_wait();
    check_counters("resync under traffic");
    check_quiet("resync under traffic");

    // a return command at a sweep and the return of a later packet in the next cycle
    for (int i = 0; i < 4; i++)
      add_job(8'h7f, 64);
    wait_todo(2000);
    wait_core(200);
    m.excess_allowed[8'h7f] = 1;
    return_behind_command(0);
    return_behind_command(1);
    single_calendar(8'h7f >> 2);
    calendar_start();
    drain(10 * frame_length);
    m.excess_allowed[8'h7f] = 0;
    check_counters("return behind a return command");
    check_quiet("return behind a return command");
  endtask

  // absolute messages since start against max(0, A - H), and 0 for unserved queues
  function automatic void check_resync_values(string what, realtime start);
    for (int q = 0; q < QUEUES; q++) begin
      int allowance = m.allowance[q & 3];
      int held = m.held_received(q);
      int want = m.served_queue(q) ? max_int(0, allowance - held) : 0;
      if (absolute_time[q] < start)
        tb_fail($sformatf("%s: no absolute message for queue 0x%02h", what, q));
      else if (absolute_value[q] != want)
        tb_fail($sformatf("%s: queue 0x%02h with allowance %0d and %0d cells held got %0d, expected %0d", what, q,
                          allowance, held, absolute_value[q], want));
    end
  endfunction

  // allowances in the upper half of the register
  task automatic test_upper_allowances();
    int upper[4] = '{1023, 512, 576, 511};
    int previous[4];
    realtime start;
    watchdog_ns = $realtime + 20000.0;
    previous = m.allowance;

    // cells stored under the allowances so far leave 1013, 511 and 512 at the resync
    map_mode = MAP_IDLE;
    add_job(8'h08, 160);
    add_job(8'h08, 160);
    add_job(8'h09, 16);
    add_job(8'h0a, 1024);
    add_job(8'h0a, 1024);
    wait_todo(2000);
    wait_core(200);
    for (int k = 0; k < 4; k++)
      reg_write(REG_ALLOWANCE0 + k, upper[k]);
    start = $realtime;
    resync_and_wait();
    check_resync_values("upper allowances", start);

    drain(10 * frame_length);
    check_counters("upper allowances");
    check_quiet("upper allowances");

    for (int k = 0; k < 4; k++)
      reg_write(REG_ALLOWANCE0 + k, previous[k]);
    start = $realtime;
    resync_and_wait();
    check_resync_values("allowances restored", start);
  endtask

  // Queue 0x7f is withheld by the resync before and freed at its own sweep in this one, so until then returns pass
  // through the return FIFO. The return of queue 0x80 is aimed to wait there while 0x80 is swept, and that of 0x84 at
  // the cycle after, when the FIFO is empty again. Sweeps are placed from the absolute messages of queues 0x67 to
  // 0x72, which reach the port four or five cycles after their sweeps, and the request offsets were found in the
  // simulator (late moves the first return one cycle later).
  task automatic return_behind_command(int late);
    int withheld = 8'h7f;
    int first = 8'h80;
    int second = 8'h84;
    int sweep;
    realtime start;
    int waited;
    map_mode = MAP_SCRIPT;
    lower_allowance(3, 4, '{withheld});
    reg_write(REG_ALLOWANCE0 + 3, 30);
    add_job(first, 16);
    add_job(second, 16);
    wait_todo(2000);
    wait_core(100);
    script_cycle(0, -1, first >> 2, MAX_COUNT);
    script_cycle(0, -1, second >> 2, MAX_COUNT);
    script_cycle(1, -1);
    wait_script();
    start = $realtime;
    fork
      resync_and_wait();
      begin
        waited = 0;
        while (absolute_time[withheld - 13] < start && waited < 5000) begin
          @(negedge core_clk);
          waited++;
        end
        if (waited >= 5000)
          tb_fail($sformatf("no absolute message for queue 0x%02h", withheld - 13));
        sweep = cyc + 1000;
        for (int q = withheld - 24; q <= withheld - 13; q++)
          sweep = min_int(sweep, absolute_cycle[q] - 4 + withheld - q);
        for (int i = cyc + 1; i < sweep - 6 + late; i++)
          script_cycle(0, -1);
        script_cycle(0, first >> 2);
        for (int i = sweep - 6 + late + 1; i < sweep - 3; i++)
          script_cycle(0, -1);
        script_cycle(0, second >> 2);
      end
    join
    wait_script();
    wait_core(100);
  endtask

  // 64-byte packets for classes 1 and 3 of containers 0 to 3
  task automatic stock_rotation();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 16; i++) begin
        add_job(c * 4 + 1, 64);
        if (i < 14)
          add_job(c * 4 + 3, 64);
      end
    wait_todo(4000);
    wait_core(200);
  endtask

  // containers 0 to 3 in turn until every packet has left, one request in every spacing cycles
  function automatic void request_rotation(int spacing);
    map_mode = MAP_SCRIPT;
    for (int c = 0; c < 4; c++)
      script_cycle(0, -1, c, MAX_COUNT);
    script_cycle(1, -1);
    for (int i = 0; i < 4 * 120 + 8; i++) begin
      script_cycle(0, i % 4);
      for (int k = 1; k < spacing; k++)
        script_cycle(0, -1);
    end
  endfunction

  function automatic void check_rotation(string what);
    for (int q = 0; q < 16; q++)
      if (m.held_cells(q) > 0)
        tb_fail($sformatf("%s: queue %0d still holds %0d cells", what, q, m.held_cells(q)));
      else if (m.engine_credit[q] != m.allowance_sent[q])
        tb_fail($sformatf("%s: queue %0d credit %0d, allowance %0d", what, q, m.engine_credit[q], m.allowance_sent[q]));
  endfunction

  // one-word packets of containers 40 to 46 leave near their own sweeps
  // the sweep spends four to seven cycles on a container, so with requests five or six cycles apart some return
  // leaves in the cycle in which its queue is counted. Seven returns fit in the return queue.
  task automatic return_at_sweep(int offset, int spacing);
    int first = 8'ha1;
    realtime start;
    int waited;
    map_mode = MAP_SCRIPT;
    for (int i = 0; i < 7; i++)
      add_job(first + 4 * i, 16);
    wait_todo(2000);
    wait_core(100);
    for (int i = 0; i < 7; i++)
      script_cycle(0, -1, (first >> 2) + i, MAX_COUNT);
    script_cycle(1, -1);
    wait_script();
    start = $realtime;
    fork
      resync_and_wait();
      begin
        waited = 0;
        while (absolute_time[first - 40] < start && waited < 5000) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 5000)
          tb_fail($sformatf("no absolute message for queue 0x%02h", first - 40));
        for (int i = 0; i < offset; i++)
          script_cycle(0, -1);
        for (int i = 0; i < 7; i++) begin
          script_cycle(0, (first >> 2) + i);
          repeat (spacing - 1)
            script_cycle(0, -1);
        end
      end
    join
    wait_script();
    wait_core(100);
  endtask

  function automatic void traffic_calendar(int containers);
    for (int s = 0; s < 80; s++)
      slot_container[s] = s % containers;
    for (int c = 0; c < 64; c++) begin
      gen_rate[c] = c < containers ? 12 * (80 / containers) : 0;
      gen_low[c] = 64;
      gen_high[c] = 800;
      gen_classes[c] = 4'b1111;
    end
    auto_counts = 0;
    gen_horizon = 400;
  endfunction

  // each reset alone in mid-traffic, then an access in its first cycle
  task automatic test_resets();
    logic [31:0] data;
    bit done;
    watchdog_ns = $realtime + 60000.0;
    bring_up(48, 48, 48, 48);
    traffic_calendar(16);
    gen_mode = GEN_DEADLINE;
    calendar_start();
    wait_frames(2);

    // core reset, a register request rising in the first reg_clk cycle after it
    #(real'(rnd_range(0, 4000)) / 1000.0);
    reset_pulse(1, 0, 0, 40.0);
    csr_access(1'b0, REG_STATUS, 0, data, done);
    if (!done || data[0] !== 1'b1 || data[2] !== 1'b0)
      tb_fail($sformatf("status after a core reset reads %h", data));
    bring_up(48, 48, 48, 48);
    wait_frames(2);

    // packet reset in the middle of a packet
    for (int i = 0; i < 20000 && !(eng_open && eng_index > 2 && eng_index < eng_words - 2); i++)
      @(posedge pkt_clk);
    reset_pulse(0, 1, 0, 40.0);
    wait_frames(2);

    // register reset during an access, then an access at once
    fork
      begin
        logic [31:0] unused;
        bit finished;
        csr_access(1'b1, REG_QUEUE_SELECT, 32'h11, unused, finished);
      end
      begin
        repeat (2) @(posedge reg_clk);
        #(1.3);
        reg_rst_n = 1'b0;
        #(40.0);
        reg_rst_n = 1'b1;
      end
    join
    reg_write(REG_QUEUE_SELECT, 32'h5a);
    reg_expect(REG_QUEUE_SELECT, 32'h5a, "queue select after a register reset");
    wait_frames(1);

    // loaded descriptors behind closed clock gates, then a minimum-length core reset
    drain(20 * frame_length);
    map_mode = MAP_IDLE;
    wait_core(frame_length);
    for (int c = 30; c < 34; c++) begin
      add_job(c * 4 + 0, 64);
      add_job(c * 4 + 1, 700);
      add_job(c * 4 + 2, 300);
    end
    wait_todo(3000);
    wait_core(500);
    #(real'(rnd_range(0, 4000)) / 1000.0);
    reset_pulse(1, 0, 0, 40.0);
    bring_up(48, 48, 48, 48);
    reg_expect(REG_FREE_CELLS, CELLS, "free cells after a core reset");
    for (int s = 0; s < 80; s++)
      slot_container[s] = 30 + s % 4;
    auto_counts = 0;
    calendar_start();
    wait_frames(3);
    for (int c = 30; c < 34; c++)
      if (m.data_words[c] > 0 && m.idle_words[c] == 0)
        tb_fail($sformatf("container %0d sent data after the reset", c));
    check_counters("resets");
    drain(20 * frame_length);
    check_quiet("resets");
  endtask

  // minimum-length resets, alone and together, released across a register handshake
  task automatic test_reset_sweep();
    logic [31:0] data;
    watchdog_ns = $realtime + 120000.0;
    bring_up(32, 32, 32, 32);
    traffic_calendar(8);
    gen_mode = GEN_DEADLINE;
    calendar_start();
    wait_frames(2);

    for (int kind = 0; kind < 4; kind++)
      for (int k = 0; k < 12; k++) begin
        bit core = kind == 2 || kind == 3;
        bit pkt = kind == 1 || kind == 3;
        bit regs = kind == 0 || kind == 3;
        // the reset falls from 36 ns before the request to 64 ns after it
        fork
          begin
            logic [31:0] unused;
            bit finished;
            if (k < 4)
              #(36.0 - 9.1 * k);
            csr_access(1'b1, REG_QUEUE_SELECT, 32'(k), unused, finished);
          end
          begin
            if (k >= 4) begin
              @(posedge csr_req);
              #(9.1 * k - 36.0);
            end
            reset_pulse(core, pkt, regs, 40.0);
          end
        join
        if (core)
          bring_up(32, 32, 32, 32);
        else
          wait_resyncs();
        reg_write(REG_QUEUE_SELECT, 32'h80 + k);
        reg_expect(REG_QUEUE_SELECT, 32'h80 + k, "queue select after a reset");
        wait_core(300);
      end
    wait_frames(1);
    drain(20 * frame_length);
    check_quiet("reset sweep");
  endtask

  // packet reset held 10 us beyond the others
  task automatic test_pkt_hold();
    logic [31:0] data;
    longint idle_before[64];
    watchdog_ns = $realtime + 40000.0;
    bring_up(32, 32, 32, 32);
    for (int s = 0; s < 80; s++)
      slot_container[s] = s % m.containers;
    auto_counts = 0;
    calendar_start();
    wait_frames(1);

    core_reset_fall();
    pkt_reset_fall();
    reg_rst_n = 1'b0;
    #(40.0);
    core_reset_rise();
    reg_rst_n = 1'b1;
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1 || data[2] !== 1'b0)
      tb_fail($sformatf("status with the packet domain in reset reads %h", data));
    for (int c = 0; c < m.containers; c++)
      idle_before[c] = m.idle_words[c];
    reg_write(REG_ALLOWANCE0, 24);
    reg_write(REG_ALLOWANCE0 + 1, 24);
    reg_write(REG_ALLOWANCE0 + 2, 24);
    reg_write(REG_ALLOWANCE0 + 3, 24);
    reg_expect(REG_ALLOWANCE0 + 2, 24, "allowance written with the packet domain in reset");
    #(10000.0 - ($realtime - core_release_time));
    for (int c = 0; c < m.containers; c++)
      if (m.idle_words[c] == idle_before[c])
        tb_fail($sformatf("container %0d got no idle word", c));
    pkt_reset_rise();
    wait_resyncs();
    reg_expect(REG_STATUS, 5, "status after the packet reset");

    traffic_calendar(m.containers);
    gen_mode = GEN_DEADLINE;
    wait_frames(2);
    drain(20 * frame_length);
    check_counters("packet hold");
    check_quiet("packet hold");
  endtask

  // every absolute value equals the allowance less the cells received, while nothing leaves
  function automatic void check_absolutes(string what);
    for (int q = 0; q < QUEUES; q++) begin
      int want = m.served_queue(q) ? max_int(0, m.allowance[q & 3] - m.held_received(q)) : 0;
      if (absolute_value[q] != want)
        tb_fail($sformatf("%s: queue 0x%02h got %0d, expected %0d", what, q, absolute_value[q], want));
    end
  endfunction

  // cases from the protocol models
  task automatic test_model();
    int sizes[6] = '{1500, 64, 65, 80, 96, 97};
    longint words;
    longint cycles;
    watchdog_ns = $realtime + 60000.0;
    bring_up(200, 64, 64, 64);

    // 1: append behind the only packet of a queue while another container chases links
    for (int s = 0; s < 80; s++)
      slot_container[s] = s % 2 == 0 ? 5 : 3;
    auto_counts = 0;
    calendar_start();
    keep_clear();
    keep(5 * 4 + 1, 2, 1500, 1500);
    gen_mode = GEN_KEEP;
    wait_frames(1);
    for (int i = 0; i < 6; i++) begin
      keep_clear();
      add_job(8'h0c, 64);
      add_job(8'h0c, 64, JOB_NORMAL, 0, 11);
      wait_todo(2000);
      keep(5 * 4 + 1, 2, 1500, 1500);
      wait_core(150);
    end
    drain(10 * frame_length);

    // 2: three one-word packets back to back, 3: two one-word packets g cycles apart
    single_calendar(4);
    auto_counts = 0;
    calendar_start();
    keep_clear();
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;
    add_job(8'h10, 16);
    add_job(8'h10, 9);
    add_job(8'h10, 1);
    wait_todo(2000);
    wait_core(200);
    single_calendar(7);
    calendar_start();
    for (int g = 0; g <= 12; g++) begin
      add_job(8'h1c, 16);
      add_job(8'h1c, 16, JOB_NORMAL, 0, g);
      wait_todo(2000);
      wait_core(40);
    end
    drain(4 * frame_length);

    // 4 and 5: one container in every cycle, class 0 backlogged with packets of several sizes
    foreach (sizes[i]) begin
      single_calendar(6);
      keep_clear();
      keep(6 * 4 + 0, sizes[i] > 200 ? 4 : 16, sizes[i], sizes[i]);
      map_mode = MAP_IDLE;
      gen_mode = GEN_KEEP;
      wait_core(400);
      calendar_start();
      wait_core(frame_length + 200);
      words = m.data_words[6];
      cycles = cyc;
      wait_core(1000);
      words = m.data_words[6] - words;
      cycles = cyc - cycles;
      $display("RESULT %0d-byte packets: %0d data words in %0d cycles", sizes[i], words, cycles);
      if (words < cycles - 2)
        tb_fail($sformatf("%0d-byte packets gave %0d words in %0d cycles", sizes[i], words, cycles));
    end

    // 6: class 0 and class 1 backlogged with one-word packets
    keep_clear();
    keep(6 * 4 + 0, 16, 1, 16);
    keep(6 * 4 + 1, 16, 1, 16);
    wait_frames(1);
    pause_and_empty(4 * frame_length);

    // 8: resync at full rate and maximum skid, nothing leaves
    map_mode = MAP_IDLE;
    keep_clear();
    for (int c = 10; c < 14; c++)
      keep(c * 4 + 2, 4, 64, 192);
    gen_mode = GEN_KEEP;
    wait_core(300);
    resync_and_wait();
    gen_mode = GEN_OFF;
    wait_todo(2000);
    check_absolutes("resync at full rate");
    drain(10 * frame_length);

    // 10: a resync after 21 words of a 2,000-byte packet
    map_mode = MAP_IDLE;
    eng_gap_percent = 0;
    add_job(8'h21, 2000);
    wait_engine(8'h21, 21, 5000);
    eng_enable = 0;
    resync_and_wait();
    if (absolute_value[8'h21] != 64 - 11)
      tb_fail($sformatf("queue 0x21 with 21 words received got %0d", absolute_value[8'h21]));
    eng_enable = 1;
    wait_todo(2000);
    drain(10 * frame_length);
    check_quiet("partly received packet");

    // 11: packet reset during a resync
    expect_resync();
    reg_write(REG_COMMAND, 1);
    for (int i = 0; i < 5000 && !in_resync; i++)
      @(posedge pkt_clk);
    repeat (20)
      @(posedge pkt_clk);
    reset_pulse(0, 1, 0, 40.0);
    wait_resyncs();
    check_quiet("packet reset during a resync");

    // 12: lowered allowance with a resync on command
    map_mode = MAP_IDLE;
    for (int i = 0; i < 5; i++)
      add_job(8'h26, 256);
    wait_todo(2000);
    wait_core(300);
    reg_write(REG_ALLOWANCE0 + 2, 16);
    m.excess_allowed[8'h26] = 1;
    resync_and_wait();
    if (absolute_value[8'h26] != 0)
      tb_fail($sformatf("queue 0x26 holding 40 cells got %0d", absolute_value[8'h26]));
    single_calendar(9);
    calendar_start();
    drain(10 * frame_length);
    check_quiet("lowered allowance");
    m.excess_allowed[8'h26] = 0;
    reg_write(REG_ALLOWANCE0 + 2, 64);
    resync_and_wait();

    // 13: core reset in the middle of a 10-cell packet, the engine goes on
    map_mode = MAP_IDLE;
    eng_gap_percent = 30;
    add_job(8'h31, 320);
    wait_engine(8'h31, 8, 5000);
    reset_pulse(1, 0, 0, 40.0);
    bring_up(64, 64, 64, 64);
    wait_resyncs();
    wait_todo(2000);
    wait_resyncs();
    check_quiet("core reset inside a packet");

    // 14: core reset with returns queued
    eng_gap_percent = 0;
    single_calendar(12);
    calendar_start();
    keep_clear();
    keep(12 * 4 + 1, 20, 1, 32);
    keep(12 * 4 + 2, 20, 1, 32);
    gen_mode = GEN_KEEP;
    wait_frames(2);
    reset_pulse(1, 0, 0, 40.0);
    gen_mode = GEN_OFF;
    bring_up(64, 64, 64, 64);
    wait_resyncs();

    // 15: packet reset alone with traffic, nothing done by software
    keep_clear();
    keep(12 * 4 + 1, 4, 64, 700);
    keep(12 * 4 + 3, 4, 64, 700);
    gen_mode = GEN_KEEP;
    calendar_start();
    wait_frames(2);
    reset_pulse(0, 1, 0, 40.0);
    wait_resyncs();
    wait_frames(1);
    drain(20 * frame_length);
    check_counters("model cases");
    check_quiet("model cases");
  endtask

  // container 34 starts one-word packets while counts for container 35 arrive, then container 35 sends its backlog
  task automatic class0_beside_starts();
    map_mode = MAP_IDLE;
    keep_clear();
    for (int i = 0; i < 3; i++)
      add_job(35 * 4, 64);
    for (int i = 0; i < 24; i++)
      add_job(34 * 4, 16);
    wait_todo(4000);
    wait_core(200);
    map_mode = MAP_SCRIPT;
    script_cycle(0, -1, 34, MAX_COUNT);
    script_cycle(1, -1);
    for (int i = 0; i < 24; i++)
      script_cycle(0, 34, 35, 100);
    script_cycle(1, -1);
    for (int i = 0; i < 40; i++)
      script_cycle(0, 35);
    wait_script();
    wait_core(100);
    if (m.held_cells(35 * 4) > 0)
      tb_fail($sformatf("container 35 still holds %0d class 0 cells", m.held_cells(35 * 4)));
    map_mode = MAP_IDLE;
  endtask

  // one-word packets of containers 0 to 39 leave in consecutive cycles while a resync sends its messages
  task automatic returns_in_burst();
    realtime start;
    int waited;
    map_mode = MAP_IDLE;
    keep_clear();
    for (int c = 0; c < 40; c++)
      add_job(c * 4 + 1, 16);
    wait_todo(4000);
    wait_core(200);
    map_mode = MAP_SCRIPT;
    for (int c = 0; c < 40; c++)
      script_cycle(0, -1, c, 4);
    script_cycle(1, -1);
    wait_script();
    start = $realtime;
    fork
      resync_and_wait();
      begin
        waited = 0;
        while (absolute_time[8] < start && waited < 5000) begin
          @(posedge core_clk);
          waited++;
        end
        for (int c = 0; c < 40; c++)
          script_cycle(0, c);
      end
    join
    wait_script();
    wait_core(200);
    for (int c = 0; c < 40; c++)
      if (m.held_cells(c * 4 + 1) > 0 || m.engine_credit[c * 4 + 1] != m.allowance_sent[c * 4 + 1])
        tb_fail($sformatf("returns in a burst: queue %0d holds %0d cells, credit %0d, allowance %0d", c * 4 + 1,
                          m.held_cells(c * 4 + 1), m.engine_credit[c * 4 + 1], m.allowance_sent[c * 4 + 1]));
    map_mode = MAP_IDLE;
  endtask

  // round-robin turns on containers not used elsewhere, class 0 beside starts, returns in a burst
  task automatic test_rounds();
    int containers[7] = '{7, 16, 24, 30, 35, 43, 46};
    watchdog_ns = $realtime + 60000.0;
    bring_up(64, 200, 200, 200);
    foreach (containers[i])
      drr_turns(containers[i]);
    class0_beside_starts();
    drain(10 * frame_length);
    map_mode = MAP_IDLE;
    returns_in_burst();
    drain(10 * frame_length);
    order_sweep(0);
    order_sweep(1);
    arbiter_sweep();
    sparse_refusals(0);
    check_counters("rounds");
    check_quiet("rounds");
  endtask

  // counts for the given containers, a frame, then requests in turn, one every spacing cycles
  function automatic void script_turns(int containers[$], int requests, int spacing);
    map_mode = MAP_SCRIPT;
    foreach (containers[i])
      script_cycle(0, -1, containers[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int i = 0; i < requests; i++) begin
      script_cycle(0, containers[i % containers.size()]);
      for (int k = 1; k < spacing; k++)
        script_cycle(0, -1);
    end
  endfunction

  // the model has followed the container's round robin since reset, so checks start from the state it holds
  function automatic void watch_order(int c);
    m.order_on[c] = 1;
    m.order_trace[c] = "";
  endfunction

  // withheld queues: the allowance of a class drops below what its queues hold
  task automatic lower_allowance(int klass, int cells, int queues[$]);
    reg_write(REG_ALLOWANCE0 + klass, cells);
    foreach (queues[i])
      m.excess_allowed[queues[i]] = 1;
    resync_and_wait();
    foreach (queues[i])
      if (absolute_value[queues[i]] != 0)
        tb_fail($sformatf("withheld queue 0x%02h holding %0d cells got %0d", queues[i], m.held_cells(queues[i]),
                          absolute_value[queues[i]]));
  endtask

  task automatic wait_empty(int queues[$], int limit_cycles, string what);
    int waited = 0;
    int held;
    do begin
      held = 0;
      foreach (queues[i])
        held += m.held_cells(queues[i]);
      if (held > 0) begin
        wait_core(50);
        waited += 50;
      end
    end while (held > 0 && waited < limit_cycles);
    if (held > 0)
      tb_fail($sformatf("%s: %0d cells still held after %0d cycles", what, held, waited));
  endtask

  task automatic release_withheld(int klass, int cells, int queues[$]);
    foreach (queues[i])
      m.excess_allowed[queues[i]] = 0;
    reg_write(REG_ALLOWANCE0 + klass, cells);
    resync_and_wait();
  endtask

  // a withheld queue sends 64-byte packets with its container requested in every cycle
  task automatic test_return_fifo();
    int withheld[$];
    int first_word;
    watchdog_ns = $realtime + 60000.0;
    bring_up(64, 64, 240, 64);
    eng_gap_percent = 0;

    // 1: queue 0x26 holds 100 packets and 0x27 holds 20 when their allowances drop to 8 cells
    map_mode = MAP_IDLE;
    for (int i = 0; i < 100; i++)
      add_job(8'h26, 64);
    for (int i = 0; i < 20; i++)
      add_job(8'h27, 64);
    wait_todo(4000);
    wait_core(200);
    withheld = '{8'h26};
    reg_write(REG_ALLOWANCE0 + 3, 8);
    withheld.push_back(8'h27);
    lower_allowance(2, 8, withheld);

    // class 1 of the same container passes, two resyncs run under the traffic
    keep_clear();
    keep(8'h25, 4, 64, 64);
    gen_mode = GEN_KEEP;
    single_calendar(9);
    calendar_start();
    wait_core(frame_length + 40);
    $display("RESULT return_fifo: withheld 64-byte packets from %0t", $realtime);
    resync_and_wait();
    wait_core(60);
    resync_and_wait();
    wait_empty(withheld, 3 * frame_length, "withheld 64-byte packets");
    gen_mode = GEN_OFF;
    drain(10 * frame_length);
    check_quiet("withheld 64-byte packets");
    reg_write(REG_ALLOWANCE0 + 3, 64);
    release_withheld(2, 240, withheld);

    // 2: the same with one-word class 0 packets at full ingress rate and a withheld queue of one-word packets
    map_mode = MAP_IDLE;
    for (int i = 0; i < 100; i++)
      add_job(8'h26, 64);
    for (int i = 0; i < 40; i++)
      add_job(8'h27, 16);
    wait_todo(4000);
    wait_core(200);
    reg_write(REG_ALLOWANCE0 + 3, 2);
    lower_allowance(2, 8, withheld);
    keep_clear();
    keep(8'h24, 8, 1, 16);
    keep(8'h25, 2, 64, 64);
    gen_mode = GEN_KEEP;
    single_calendar(9);
    calendar_start();
    wait_core(frame_length + 40);
    $display("RESULT return_fifo: one-word packets beside them from %0t", $realtime);
    resync_and_wait();
    wait_empty(withheld, 3 * frame_length, "withheld packets beside one-word packets");
    gen_mode = GEN_OFF;
    drain(10 * frame_length);
    check_quiet("withheld packets beside one-word packets");
    reg_write(REG_ALLOWANCE0 + 3, 64);
    release_withheld(2, 240, withheld);

    // 3: every word ends a packet of a withheld queue, two containers requested in turn
    map_mode = MAP_IDLE;
    withheld = '{8'h27, 8'h2b};
    for (int i = 0; i < 40; i++) begin
      add_job(8'h27, 16);
      add_job(8'h2b, 16);
    end
    wait_todo(4000);
    wait_core(200);
    lower_allowance(3, 2, withheld);
    $display("RESULT return_fifo: one-word withheld packets of two containers from %0t", $realtime);
    script_turns('{9, 10}, 800, 1);
    resync_and_wait();
    wait_empty(withheld, 2 * frame_length, "one-word withheld packets");
    wait_script();
    drain(10 * frame_length);
    check_quiet("one-word withheld packets");
    release_withheld(3, 64, withheld);

    // 4 and 5: class 2 lowered on every container while each sends class 2 packets, 64-byte ones and then one-word
    // ones, every container requested in turn so that the packets in progress end in consecutive cycles
    lowered_everywhere(64, 4, 0);
    lowered_everywhere(16, 8, 1);
    check_counters("return FIFO");
  endtask

  // the resync that applies the lowered allowance runs under the traffic
  // one-word packets would leave before their sweeps, so their requests start at the sweep of the first queue
  task automatic lowered_everywhere(int bytes, int depth, bit at_sweep);
    int withheld[$];
    int all[$];
    int cells;
    int count;
    realtime start;
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    reg_write(REG_ALLOWANCE0 + 2, 8);
    resync_and_wait();
    keep_clear();
    for (int c = 0; c < m.containers; c++) begin
      all.push_back(c);
      withheld.push_back(c * 4 + 2);
      keep(c * 4 + 2, depth, bytes, bytes);
    end
    gen_mode = GEN_KEEP;
    wait_core(1500);
    cells = 0;
    foreach (withheld[i])
      cells += m.held_cells(withheld[i]);
    $display("RESULT return_fifo: class 2 lowered on %0d containers holding %0d cells in %0d-byte packets from %0t",
             m.containers, cells, bytes, $realtime);
    if (!at_sweep) begin
      script_turns(all, 80 * m.containers, 1);
      wait_core(3 * m.containers);
    end
    // queues that run empty before their sweep are not withheld, and the credit checks judge every absolute value
    reg_write(REG_ALLOWANCE0 + 2, 1);
    foreach (withheld[i])
      m.excess_allowed[withheld[i]] = 1;
    start = $realtime;
    fork
      resync_and_wait();
      if (at_sweep) begin
        while (absolute_time[withheld[0]] < start)
          @(posedge core_clk);
        script_turns(all, 80 * m.containers, 1);
      end
    join
    gen_mode = GEN_OFF;
    count = 0;
    foreach (withheld[i])
      if (absolute_value[withheld[i]] == 0)
        count++;
    $display("RESULT return_fifo: %0d of %0d class 2 queues withheld by the resync", count, withheld.size());
    if (count < withheld.size() / 2)
      tb_fail($sformatf("only %0d class 2 queues withheld", count));
    wait_empty(withheld, 6 * frame_length, "class 2 lowered on every container");
    wait_script();
    drain(10 * frame_length);
    check_quiet("class 2 lowered on every container");
    release_withheld(2, 240, withheld);
  endtask

  // three class 0 packets at a time, so that the later two wait in their queue for a boundary
  task automatic class0_bursts(int c, int bursts);
    for (int i = 0; i < bursts; i++) begin
      wait_core(300);
      for (int k = 0; k < 3; k++)
        add_job(c * 4, 64);
    end
  endtask

  // the withheld queue's container is requested in every second cycle, eight containers send class 1 between
  task automatic test_take_wait();
    int withheld[$] = '{8'h26};
    watchdog_ns = $realtime + 60000.0;
    bring_up(64, 64, 240, 64);
    eng_gap_percent = 0;
    map_mode = MAP_IDLE;
    for (int i = 0; i < 100; i++)
      add_job(8'h26, 64);
    wait_todo(4000);
    wait_core(200);
    lower_allowance(2, 16, withheld);

    for (int s = 0; s < 80; s++)
      slot_container[s] = s % 2 == 0 ? 9 : 10 + (s / 2) % 8;
    auto_counts = 0;
    keep_clear();
    for (int c = 10; c < 18; c++)
      keep(c * 4 + 1, 3, 64, 64);
    gen_mode = GEN_KEEP;
    calendar_start();
    fork
      class0_bursts(9, 6);
    join_none
    wait_empty(withheld, 6 * frame_length, "withheld queue");
    $display("RESULT take_wait: container 9 gave %0d data and %0d idle words", m.data_words[9], m.idle_words[9]);

    // once more with a resync in the middle
    gen_mode = GEN_OFF;
    drain(10 * frame_length);
    check_quiet("take wait");
    release_withheld(2, 240, withheld);
    map_mode = MAP_IDLE;
    for (int i = 0; i < 100; i++)
      add_job(8'h26, 64);
    wait_todo(4000);
    wait_core(200);
    lower_allowance(2, 16, withheld);
    for (int s = 0; s < 80; s++)
      slot_container[s] = s % 2 == 0 ? 9 : 10 + (s / 2) % 8;
    auto_counts = 0;
    gen_mode = GEN_KEEP;
    calendar_start();
    fork
      class0_bursts(9, 6);
    join_none
    wait_core(frame_length + 200);
    resync_and_wait();
    wait_empty(withheld, 6 * frame_length, "withheld queue with a resync");
    gen_mode = GEN_OFF;
    drain(10 * frame_length);
    check_quiet("take wait with a resync");
    release_withheld(2, 240, withheld);
    start_bursts();
    check_counters("take wait");
    test_lookahead_burst();
    bursts_with_lookaheads();
  endtask

  // idle words of the interface's table for bursts of starts, by burst length
  int burst_table[12] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

  // a burst of starts ahead of a container requested in each of 40 cycles with ten 64-byte packets stored
  // every lead container (-1 for a cycle without a request) holds a second packet, so that its start asks for a take
  task automatic burst_round(int klass, int lead[$], int target, output int idle, input int lead_bytes = 64,
                             input bit pair_held = 0);
    int used[$];
    int queues[$];
    longint earlier;
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    foreach (lead[i])
      if (lead[i] >= 0) begin
        add_job(lead[i] * 4 + klass, lead_bytes);
        add_job(lead[i] * 4 + klass, lead_bytes);
        used.push_back(lead[i]);
      end
    for (int i = 0; i < 10; i++)
      add_job(target * 4 + klass, 64);
    used.push_back(target);
    wait_todo(4000);
    wait_core(100);

    // counts, a frame, the burst and the 40 requests
    map_mode = MAP_SCRIPT;
    foreach (used[i])
      script_cycle(0, -1, used[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int i = 0; i < 8; i++)
      script_cycle(0, -1);
    foreach (lead[i])
      script_cycle(0, lead[i]);
    for (int i = 0; i < 40; i++)
      script_cycle(0, target);
    earlier = m.idle_words[target];
    wait_script();
    idle = int'(m.idle_words[target] - earlier);

    // the rest in the same frame
    foreach (used[i])
      for (int k = 0; k < m.backlog_words[used[i]] + 4; k++)
        script_cycle(0, used[i]);
    wait_script();
    map_mode = MAP_IDLE;
    if (pair_held) begin
      foreach (used[i])
        queues.push_back(used[i] * 4 + klass);
      wait_empty(queues, 1000, "burst round");
    end else
      wait_drained(1000);
  endtask

  // bursts of starts on containers 1 to m ahead of container m + 1, in class 0 and in class 1
  // the last round puts a start two cycles ahead of a burst of one, which must give no idle word
  task automatic start_bursts();
    int idle;
    string counts;
    wait_core(m.limit_window + 100);
    if (m.limits_at(cyc) != 0)
      tb_fail($sformatf("bursts of starts: limits %0d in force", m.limits_at(cyc)));
    m.burst_limit_on = 1;
    if (inject == "burst_bound")
      m.burst_slack = -2;
`ifdef JURMALA_SHP_RTL
`ifndef VERILATOR
    // the bad input also turns off the request takes, without which the bursts give idle words that the tightened
    // bound refuses
    if (inject == "burst_bound")
      force dut.u_prefetch.request_take_valid = 1'b0;
`endif
`endif
    for (int klass = 0; klass < 2; klass++) begin
      counts = "";
      for (int size = 0; size < 12; size++) begin
        int lead[$];
        for (int c = 1; c <= size; c++)
          lead.push_back(c);
        burst_round(klass, lead, size + 1, idle);
        counts = {counts, $sformatf(" %0d", idle)};
        if (idle != burst_table[size])
          tb_fail($sformatf("bursts of starts, class %0d: %0d starts gave %0d idle words, the interface's table %0d", klass,
                            size, idle, burst_table[size]));
      end
      $display("RESULT bursts of starts, class %0d: idle words after 0 to 11 starts%s", klass, counts);
    end
    burst_round(0, '{13, -1, 14}, 15, idle);
    $display("RESULT bursts of starts: a start two cycles before a burst of one gave %0d idle words", idle);
    $display("RESULT bursts of starts: %0d idle words inside the limit", m.exempt_burst);
    m.burst_limit_on = 0;
`ifdef JURMALA_SHP_RTL
`ifndef VERILATOR
    release dut.u_prefetch.request_take_valid;
`endif
`endif
    foreach (m.burst_left[c])
      m.burst_left[c] = 0;
  endtask

  // quanta under half the longest packet, and quanta written while their queues hold packets
  task automatic test_quanta();
    watchdog_ns = $realtime + 60000.0;
    bring_up(64, 200, 200, 200);

    // 1: quanta of 100, 300 and 700 bytes against packets of up to 1,500 bytes
    set_quantum(5 * 4 + 1, 100);
    set_quantum(5 * 4 + 2, 300);
    set_quantum(5 * 4 + 3, 700);
    keep_clear();
    for (int k = 1; k < 4; k++)
      keep(5 * 4 + k, 4, 64, 1500);
    single_phase(5, 600, frame_length);
    print_shares(5, "quanta under half");
    pause_and_empty(4 * frame_length);
    print_quanta_idle(5, "quanta under half");

    // 2: the smallest quanta, one and eight bytes, with short packets
    set_quantum(6 * 4 + 1, 1);
    set_quantum(6 * 4 + 2, 8);
    set_quantum(6 * 4 + 3, 2000);
    keep_clear();
    keep(6 * 4 + 1, 6, 1, 16);
    keep(6 * 4 + 2, 6, 16, 64);
    keep(6 * 4 + 3, 4, 64, 1500);
    single_phase(6, 400, frame_length / 2);
    print_shares(6, "smallest quanta");
    pause_and_empty(4 * frame_length);
    print_quanta_idle(6, "smallest quanta");

    // 3: 1,000-byte packets, quanta switched between 4,096 and 600 bytes while every class holds packets
    for (int k = 1; k < 4; k++)
      set_quantum(8 * 4 + k, 4096);
    keep_clear();
    for (int k = 1; k < 4; k++)
      keep(8 * 4 + k, 3, 1000, 1000);
    single_phase(8, 600, 200);
    for (int i = 0; i < 6; i++) begin
      set_quantum(8 * 4 + 1 + i % 3, i < 3 ? 600 : 4096);
      wait_core(150);
    end
    print_shares(8, "quanta written");
    pause_and_empty(4 * frame_length);

    // 4: 64-byte packets, quanta switched from 65 to 40 bytes, so a turn that ended at -63 finds the new quantum short
    for (int k = 1; k < 4; k++)
      set_quantum(10 * 4 + k, 65);
    keep_clear();
    for (int k = 1; k < 4; k++)
      keep(10 * 4 + k, 6, 64, 64);
    single_phase(10, 600, 200);
    for (int k = 1; k < 4; k++) begin
      set_quantum(10 * 4 + k, 40);
      wait_core(100);
    end
    wait_core(400);
    print_shares(10, "short quanta written");
    pause_and_empty(4 * frame_length);

    // 5: quanta of 40 bytes against packets of up to 256, requests 64 cycles apart, the class order held to the
    // round robin
    sparse_refusals(1);

    // 6: quanta just over half the longest packet, the class order held to the round robin
    deep_turns('{7, 12, 14});

    // 7: a quantum lowered in the cycle before a take of its queue, and a cycle earlier and later
    watchdog_ns = $realtime + 20000.0;
    lowered_at_take(30, -1);
    lowered_at_take(32, 0);
    lowered_at_take(34, 1);
    drain(10 * frame_length);
    check_counters("quanta");
    check_quiet("quanta");
  endtask

  // Container c sends 512-byte packets of classes 1 and 2 against quanta of 450 and 512 bytes, so class 1 ends its
  // fourth turn at -248 bytes and its fifth at -310. A write of 260 bytes then finds the deficit spent whether it
  // lands before or after the take of the fifth turn, and class 1 must start a packet at its sixth visit. The take is
  // aimed at the cycle after the register command in the queue manager (shift 0), from a register edge well away
  // from a core edge, with offsets found in the simulator. A shift of one cycle either way misses that cycle.
  task automatic lowered_at_take(int c, int shift);
    int first = c * 4 + 1;
    int ids[$];
    int base;
    int request;
    int at;
    int starts = 0;
    string trace = "";
    int containers[$] = '{c};
    map_mode = MAP_IDLE;
    set_quantum(first, 450);
    set_quantum(first + 1, 512);
    for (int i = 0; i < 7; i++) begin
      add_job(first, 512);
      add_job(first + 1, 512);
    end
    wait_todo(6000);
    wait_core(100);
    ids = m.waiting[first];
    base = m.started_classes[c].size();
    watch_order(c);
    script_turns(containers, 7 * 32, 1);
    wait_script();
    if (m.packets[ids[3]].state != PKT_GONE)
      tb_fail($sformatf("container %0d: fourth class 1 packet %0d not sent before the quantum write", c, ids[3]));

    reg_write(REG_QUEUE_SELECT, first);
    do
      reg_step();
    while ($realtime - core_edge_time < 0.2 * core_period || $realtime - core_edge_time > 0.8 * core_period);
    request = cyc;
    fork
      begin
        csr_fast = 1;
        reg_write(REG_QUANTUM, 260);
        csr_fast = 0;
      end
      begin
        for (int i = cyc + 1; i < request + 11 + shift; i++)
          script_cycle(0, -1);
        for (int i = 0; i < 8 * 32; i++)
          script_cycle(0, c);
      end
    join
    wait_script();
    wait_core(100);
    m.order_on[c] = 0;
    map_mode = MAP_IDLE;

    // the fifth class 1 start, then one of class 2 and one of class 1
    at = -1;
    for (int i = base; i < m.started_classes[c].size(); i++) begin
      trace = {trace, $sformatf(" %0d", m.started_classes[c][i])};
      if (m.started_classes[c][i] == 1) begin
        starts++;
        if (starts == 5)
          at = i;
      end
    end
    $display("RESULT quantum lowered at a take: container %0d shift %0d classes started%s", c, shift, trace);
    if (at < 0 || at + 2 >= m.started_classes[c].size())
      tb_fail($sformatf("container %0d: too few starts after the quantum write (classes started%s)", c, trace));
    else if (m.started_classes[c][at + 1] != 2 || m.started_classes[c][at + 2] != 1)
      tb_fail($sformatf("container %0d: class 1 passed over at its first visit after QUANTUM was lowered to 260 with its deficit spent (classes started%s)",
                        c, trace));
  endtask

  // packets of six to eight words against quanta of 70 bytes leave most turns deeper than one quantum, and a turn bit
  // that misses this gives a refused take within a packet of the next boundary
  task automatic deep_turns(int group[$]);
    int words[64];
    longint checks = m.order_checks;
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    foreach (group[i]) begin
      int c = group[i];
      words[c] = 0;
      for (int k = 1; k < 4; k++)
        set_quantum(c * 4 + k, 70);
      for (int n = 0; n < 12; n++)
        for (int k = 1; k < 4; k++) begin
          int bytes = rnd_range(96, 128);
          add_job(c * 4 + k, bytes);
          words[c] += packet_bytes_to_words(bytes);
        end
    end
    wait_todo(6000);
    wait_core(100);

    foreach (group[i]) begin
      int one[$] = '{group[i]};
      watch_order(group[i]);
      script_turns(one, words[group[i]] + 100, 1);
    end
    wait_script();
    wait_core(50);
    foreach (group[i])
      m.order_on[group[i]] = 0;
    map_mode = MAP_IDLE;
    $display("RESULT deep turns: %0d round-robin orders checked", m.order_checks - checks);
    if (m.order_checks - checks < 30 * group.size())
      tb_fail($sformatf("deep turns decided only %0d orders", m.order_checks - checks));
  endtask

  // a class 1 turn ends deep in debt on a 1,000-byte packet while the next class 1 packet is still arriving
  // the interface leaves open whether the queue counts as empty there, and the model keeps the debt
  task automatic deficit_turn(int c, int quantum, int first, int second, int others);
    int queue = c * 4 + 1;
    int words = packet_bytes_to_words(1000);
    int last;
    int waited;
    int containers[$] = '{c};
    for (int k = 1; k < 4; k++)
      set_quantum(c * 4 + k, quantum);
    map_mode = MAP_IDLE;
    for (int k = 2; k < 4; k++)
      for (int i = 0; i < 3; i++)
        add_job(c * 4 + k, others);
    add_job(queue, first);
    add_job(queue, second);
    wait_todo(4000);
    last = m.waiting[queue][1];

    // the third class 1 packet completes only once the 1,000-byte packet starts
    hold_last_queue = queue;
    add_job(queue, 1000);
    wait_engine(queue, words - 1, 4000);
    wait_core(100);
    watch_order(c);
    script_turns(containers, 12 * words + 200, 1);
    waited = 0;
    while (waited < 2000 && m.current[c] != last) begin
      @(posedge core_clk);
      waited++;
    end
    hold_last_queue = -1;
    wait_script();
    wait_core(100);
    m.order_on[c] = 0;
    $display("RESULT turn deficit: container %0d classes started%s, %0d orders checked", c, m.order_trace[c],
             m.order_checks);
    map_mode = MAP_IDLE;
  endtask

  task automatic test_turn_deficit();
    watchdog_ns = $realtime + 60000.0;
    bring_up(64, 256, 256, 256);
    eng_gap_percent = 0;
    deficit_turn(7, 600, 500, 1000, 700);
    deficit_turn(9, 600, 500, 1000, 1000);
    drain(10 * frame_length);
    check_counters("turn_deficit");
    check_quiet("turn_deficit");
  endtask

  // a packet of the sending class is stored while its last stored packet leaves
  // mode 0 stores it early, so the turn goes on, mode 1 after the boundary, mode 2 with the quantum spent
  task automatic turn_round(int c, int klass, int mode);
    int queue = c * 4 + klass;
    int words = packet_bytes_to_words(1000);
    int first = -1;
    int waited;
    int total;
    int checks = m.order_checks;
    int errors = m.errors;
    int containers[$] = '{c};
    for (int k = 1; k < 4; k++)
      set_quantum(c * 4 + k, mode == 2 && k == klass ? 1000 : 2000);
    map_mode = MAP_IDLE;
    // the other classes need two visits, so they still hold packets whenever the class starts its last one
    for (int k = 1; k < 4; k++)
      if (k != klass)
        for (int i = 0; i < 3; i++)
          add_job(c * 4 + k, 1000);
    add_job(queue, 1000);
    wait_todo(4000);
    first = m.waiting[queue][0];
    hold_last_queue = queue;
    add_job(queue, 1000);
    wait_engine(queue, words - 1, 4000);
    wait_core(100);
    watch_order(c);
    total = 8 * words + 200;
    script_turns(containers, total, 1);

    // release the last word once the last stored packet of the class has started, or once it has left
    waited = 0;
    while (waited < total && !(mode == 1 ? m.packets[first].state == PKT_GONE : m.current[c] == first)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= total)
      tb_fail($sformatf("container %0d: packet %0d of class %0d never started", c, first, klass));
    hold_last_queue = -1;
    wait_script();
    wait_core(100);
    m.order_on[c] = 0;
    $display("RESULT turn_end: container %0d class %0d mode %0d classes started%s, %0d orders checked", c, klass, mode,
             m.order_trace[c], m.order_checks - checks);
    if (m.errors == errors && m.order_checks - checks < 4)
      tb_fail($sformatf("container %0d: only %0d round-robin orders decided", c, m.order_checks - checks));
    map_mode = MAP_IDLE;
  endtask

  // the first packet of a class is taken into the slot before the rest of its packets are stored, and its turn ends
  // with a negative deficit that the next turn must keep
  task automatic early_take(int c, int klass);
    int checks = m.order_checks;
    int errors = m.errors;
    int containers[$] = '{c};
    for (int k = 1; k < 4; k++)
      set_quantum(c * 4 + k, 600);
    map_mode = MAP_IDLE;
    add_job(c * 4 + klass, 1000);
    add_job(c * 4 + klass, 200, JOB_NORMAL, 0, 100);
    add_job(c * 4 + klass, 200);
    // the other classes keep a packet for a second visit
    for (int k = 1; k < 4; k++)
      if (k != klass)
        for (int i = 0; i < 3; i++)
          add_job(c * 4 + k, 500);
    wait_todo(4000);
    wait_core(100);
    watch_order(c);
    script_turns(containers, 300 + 200, 1);
    wait_script();
    wait_core(100);
    m.order_on[c] = 0;
    $display("RESULT turn_end: container %0d class %0d taken early, classes started%s, %0d orders checked", c, klass,
             m.order_trace[c], m.order_checks - checks);
    if (m.errors == errors && m.order_checks - checks < 4)
      tb_fail($sformatf("container %0d: only %0d round-robin orders decided", c, m.order_checks - checks));
    map_mode = MAP_IDLE;
  endtask

  // class 2 ends a turn in debt with packets left while class 3 has just run empty, and its next turn keeps the debt
  task automatic kept_debt(int c);
    int checks = m.order_checks;
    int errors = m.errors;
    int containers[$] = '{c};
    for (int k = 1; k < 4; k++)
      set_quantum(c * 4 + k, 700);
    map_mode = MAP_IDLE;
    for (int i = 0; i < 5; i++) begin
      add_job(c * 4 + 1, 500);
      add_job(c * 4 + 2, 500);
    end
    add_job(c * 4 + 3, 300);
    wait_todo(4000);
    wait_core(100);
    watch_order(c);
    script_turns(containers, 10 * 32 + 19 + 100, 1);
    wait_script();
    wait_core(100);
    m.order_on[c] = 0;
    $display("RESULT turn_end: container %0d debt kept beside an empty class, classes started%s, %0d orders checked", c,
             m.order_trace[c], m.order_checks - checks);
    if (m.errors == errors && m.order_checks - checks < 4)
      tb_fail($sformatf("container %0d: only %0d round-robin orders decided", c, m.order_checks - checks));
    map_mode = MAP_IDLE;
  endtask

  // the take arbiter serves a container twice in a row, so its second pick wraps around to it, while a lower container
  // holds a taken packet and more behind it
  task automatic wrap_pick(int c, int other);
    int containers[$] = '{other, c};
    map_mode = MAP_IDLE;
    for (int i = 0; i < 3; i++)
      add_job(other * 4 + 1, 200);
    add_job(c * 4, 100, JOB_NORMAL, 0, 50);
    add_job(c * 4 + 1, 100, JOB_NORMAL, 0, 50);
    wait_todo(4000);
    wait_core(100);
    script_turns(containers, 2 * 50, 1);
    wait_script();
    map_mode = MAP_IDLE;
  endtask

  task automatic test_turn_end();
    watchdog_ns = $realtime + 60000.0;
    bring_up(64, 256, 256, 256);
    eng_gap_percent = 0;
    turn_round(20, 1, 1);
    turn_round(21, 2, 2);
    turn_round(22, 3, 1);
    turn_round(23, 1, 0);
    turn_round(24, 2, 0);
    turn_round(25, 3, 0);
    early_take(26, 2);
    kept_debt(38);
    wrap_pick(46, 44);
    drain(10 * frame_length);
    check_counters("turn end");
    check_quiet("turn end");
  endtask

  task automatic write_quanta(int group[$], int quanta[64][4]);
    foreach (group[i])
      for (int k = 1; k < 4; k++) begin
        reg_write(REG_QUEUE_SELECT, group[i] * 4 + k);
        reg_write(REG_QUANTUM, quanta[group[i]][k]);
      end
  endtask

  // every served container: short packets stored before the requests, quanta of half to once the longest packet
  // written while the queues are empty, and the class order held to the round robin, with four containers requested
  // in turn, or one at a time requested in every cycle with packets longer than its quanta
  // the first packet of each container is a 64-byte one of a class whose quantum exceeds it, because its take runs
  // before the rest arrive and the turn must not end there (see test_turn_end)
  task automatic order_sweep(bit alone);
    int first_group[$];
    int longest[64][4];
    int quanta[64][4];
    int words[64];
    int most;
    int first;
    int size = alone ? 1 : 4;
    longint checks = m.order_checks;
    watchdog_ns = $realtime + 60000.0;
    // the second sweep keeps the quanta of the first and draws packet lengths to match
    for (int c = 0; c < m.containers; c++)
      for (int k = 1; k < 4; k++)
        if (alone) begin
          quanta[c][k] = m.quantum[c * 4 + k];
          longest[c][k] = rnd_range(quanta[c][k] + 1, 2 * quanta[c][k] - 1);
        end else begin
          longest[c][k] = rnd_range(128, 256);
          quanta[c][k] = rnd_range(longest[c][k] / 2 + 1, longest[c][k]);
        end
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    for (int c = 0; c < 4; c++)
      first_group.push_back(c);
    if (!alone)
      write_quanta(first_group, quanta);

    // the quanta of the next group are written while this one is served
    // containers served alone are stored one at a time, because the longer packets of four can fill the buffer
    for (int base = 0; base < m.containers; base += size) begin
      int group[$];
      int next[$];
      for (int c = base; c < base + size && c < m.containers; c++)
        group.push_back(c);
      for (int c = base + size; c < base + 2 * size && c < m.containers; c++)
        next.push_back(c);
      foreach (group[i]) begin
        int c = group[i];
        first = rnd_range(1, 3);
        add_job(c * 4 + first, 64);
        words[c] = 4;
        for (int n = 0; n < 6; n++)
          for (int k = 1; k < 4; k++)
            if (n < 5 || k != first) begin
              int bytes = rnd_range(alone ? longest[c][k] / 2 : 64, longest[c][k]);
              add_job(c * 4 + k, bytes);
              words[c] += packet_bytes_to_words(bytes);
            end
      end
      wait_todo(6000);
      wait_core(100);
      most = 0;
      foreach (group[i]) begin
        watch_order(group[i]);
        most = max_int(most, words[group[i]]);
      end
      if (alone)
        foreach (group[i]) begin
          int one[$] = '{group[i]};
          script_turns(one, words[group[i]] + 100, 1);
        end
      else
        script_turns(group, group.size() * most + 200, 1);
      if (next.size() > 0 && !alone)
        write_quanta(next, quanta);
      wait_script();
      wait_core(50);
      foreach (group[i])
        m.order_on[group[i]] = 0;
      map_mode = MAP_IDLE;
    end
    $display("RESULT order sweep, containers %s: %0d round-robin orders checked", alone ? "alone" : "in turn",
             m.order_checks - checks);
    if (m.order_checks - checks < 15 * m.containers)
      tb_fail($sformatf("order sweep decided only %0d orders", m.order_checks - checks));
  endtask

  // every container in turn gets a class 0 and a class 1 packet into empty queues, so that both slots take through
  // the take arbiter and its second pick wraps around to the same container
  task automatic arbiter_sweep();
    int all[$];
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    for (int c = 0; c < m.containers; c++) begin
      all.push_back(c);
      add_job(c * 4, 16, JOB_NORMAL, 0, 20);
      add_job(c * 4 + 1, 16, JOB_NORMAL, 0, 20);
    end
    wait_todo(8000);
    wait_core(100);
    script_turns(all, 3 * m.containers + 100, 2);
    wait_script();
    map_mode = MAP_IDLE;
  endtask

  // quanta under half the longest packet with a request every 64 cycles, so that refused takes, which read a link
  // again, finish between requests, with the class order held to the round robin or not
  task automatic sparse_refusals(bit ordered);
    int group[$] = '{11, 13, 17, 19, 29, 31, 37, 41};
    watchdog_ns = $realtime + 20000.0;
    map_mode = MAP_IDLE;
    foreach (group[i])
      for (int k = 1; k < 4; k++) begin
        reg_write(REG_QUEUE_SELECT, group[i] * 4 + k);
        reg_write(REG_QUANTUM, 40);
        add_job(group[i] * 4 + k, rnd_range(200, 256));
        add_job(group[i] * 4 + k, rnd_range(64, 256));
      end
    wait_todo(6000);
    wait_core(100);
    if (ordered)
      foreach (group[i])
        watch_order(group[i]);
    script_turns(group, 8 * 70, 8);
    wait_script();
    foreach (group[i])
      m.order_on[group[i]] = 0;
    map_mode = MAP_IDLE;
    drain(10 * frame_length);
    foreach (group[i])
      for (int k = 1; k < 4; k++) begin
        reg_write(REG_QUEUE_SELECT, group[i] * 4 + k);
        reg_write(REG_QUANTUM, 1024);
      end
  endtask

  // from an empty buffer one-cell packets alternate between the pairs, and the stalled container keeps every second
  // one, so pair 0 is full and every later cell goes to pair 1 while six containers read it, which fills its write queues
  task automatic pair_pressure();
    int readers[$] = '{40, 41, 42, 43, 44, 45};
    int stalled[$] = '{47};
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;
    for (int i = 0; i < 512; i++)
      add_job(i % 2 == 0 ? stalled[0] * 4 + (i / 2) % 4 : readers[(i / 2) % 6] * 4 + 1, 32);
    wait_todo(8000);
    wait_core(200);
    reg_expect(REG_FREE_CELLS, 0, "free cells with the buffer full");
    script_turns(readers, 6 * 100, 2);
    wait_script();

    // readers start from eight stored packets each, and a burst of four more each is written while they read, so
    // every boundary finds a packet stored long before
    for (int round = 0; round < 4; round++) begin
      map_mode = MAP_IDLE;
      for (int i = 0; i < 48; i++)
        add_job(readers[i % 6] * 4 + 1, 64);
      wait_todo(4000);
      wait_core(100);
      script_turns(readers, 6 * 12 * 4 + 100, 1);
      wait_core(20);
      for (int i = 0; i < 24; i++)
        add_job(readers[i % 6] * 4 + 1, 64);
      wait_script();
      wait_todo(4000);
    end
    map_mode = MAP_IDLE;
    wait_core(200);
    script_turns(stalled, 2 * 2 * 256 + 100, 2);
    wait_script();
    drain(10 * frame_length);
  endtask

  // three one-word packets to a three-cell one at full ingress rate with nothing requested, so that appends wait and
  // the commit queue fills, a three-cell packet pushing two link writes at its end
  task automatic commit_burst();
    int group[$] = '{20, 21, 22, 23};
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;
    for (int i = 0; i < 160; i++)
      add_job(group[i % 4] * 4 + 1 + i % 3, i % 4 == 3 ? rnd_range(65, 96) : rnd_range(1, 16));
    wait_todo(4000);
    wait_core(200);
    script_turns(group, 600, 2);
    wait_script();
    drain(10 * frame_length);
  endtask

  // requests in turn until the model holds nothing for the containers
  task automatic send_backlog(int containers[$]);
    int left;
    int rounds = 0;
    do begin
      map_mode = MAP_SCRIPT;
      foreach (containers[i])
        script_cycle(0, -1, containers[i], MAX_COUNT);
      script_cycle(1, -1);
      foreach (containers[i])
        for (int k = 0; k < m.backlog_words[containers[i]] + 4; k++)
          script_cycle(0, containers[i]);
      wait_script();
      left = 0;
      foreach (containers[i])
        left += m.backlog_words[containers[i]];
      rounds++;
    end while (left > 0 && rounds < 8);
    map_mode = MAP_IDLE;
  endtask

  // look-ahead reads that hold a link write buffer full
  // 24 containers start 128-byte packets in consecutive cycles and read ahead the links of their second cells, in
  // pair 1, while three-cell packets arrive. Their first cells in pair 0 keep its bank queues busy, so the arriving
  // cells take pair 1, and the commit queue stands at two entries when a packet ends with two link writes.
  task automatic link_stall();
    int group[$];
    int stream[$];
    int sizes[3] = '{80, 80, 16};
    watchdog_ns = $realtime + 30000.0;
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;
    for (int c = 0; c < 24; c++)
      group.push_back(c);
    for (int c = 24; c < 39; c++)
      stream.push_back(c);
    for (int round = 0; round < 12; round++) begin
      foreach (group[i])
        add_job(group[i] * 4 + 1, 128);
      wait_todo(4000);
      wait_core(100);
      for (int i = 0; i < 60; i++)
        add_job(stream[i / 4] * 4 + i % 4, i < 12 ? 16 : sizes[(i - 12) % 3]);
      wait_core(3 * round);
      script_turns(group, 24 * 8 + 50, 1);
      wait_script();
      wait_todo(4000);
      wait_core(100);
      send_backlog(stream);
      send_backlog(group);
      wait_drained(2000);
    end
  endtask

  // classes 1 to 3 kept topped up while served, quanta between half and once the longest packet, one container
  // requested in every cycle or two in turn, and every class choice held to the round robin
  int rr_container;
  int rr_failed;

  task automatic rr_config(int index, int longest, int pattern, int depth, int count);
    int group[$];
    int quanta[3];
    int half = longest / 2 + 1;
    int three = longest * 3 / 4;
    int waited;
    int left;
    int errors = m.errors;
    longint checks = m.order_checks;
    longint open = m.order_open + m.order_free;
    longint checked;
    bit failed;
    string names = "";
    case (pattern)
      0: quanta = '{half, half, half};
      1: quanta = '{half, three, longest};
      default: quanta = '{longest, half, three};
    endcase
    for (int i = 0; i < count; i++) begin
      group.push_back(rr_container);
      names = {names, $sformatf(" %0d", rr_container)};
      rr_container = (rr_container + 1) % m.containers;
    end
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    keep_clear();
    foreach (group[i])
      for (int k = 1; k < 4; k++) begin
        reg_write(REG_QUEUE_SELECT, group[i] * 4 + k);
        reg_write(REG_QUANTUM, quanta[k - 1]);
        keep(group[i] * 4 + k, depth, 64, longest);
      end

    // queues full before the first request
    gen_mode = GEN_KEEP;
    waited = 0;
    do begin
      left = 0;
      foreach (group[i])
        for (int k = 1; k < 4; k++)
          if (m.ready_packet(group[i] * 4 + k, cyc) == 0 || m.waiting[group[i] * 4 + k].size() < depth)
            left++;
      wait_core(10);
      waited += 10;
    end while (left > 0 && waited < 2000);
    foreach (group[i])
      watch_order(group[i]);
    script_turns(group, count == 1 ? 600 : 1200, 1);
    wait_script();

    // the rest drains with the order still checked
    gen_mode = GEN_OFF;
    wait_core(40);
    for (int round = 0; round < 4; round++) begin
      int words = 0;
      foreach (group[i])
        words += m.backlog_words[group[i]];
      if (words == 0)
        break;
      script_turns(group, words + 8 * count, 1);
      wait_script();
    end
    foreach (group[i])
      m.order_on[group[i]] = 0;
    map_mode = MAP_IDLE;
    checked = m.order_checks + m.order_open + m.order_free - checks - open;
    failed = m.errors != errors;
    if (!failed && checked < 20) begin
      tb_fail($sformatf("rr_order configuration %0d: only %0d boundaries checked", index, checked));
      failed = 1;
    end
    if (failed)
      rr_failed++;
    $display("RESULT rr_order %0d: longest %0d quanta %0d %0d %0d depth %0d containers%s: %0d boundaries checked, %0d of them excluding a stored class, %s",
             index, longest, quanta[0], quanta[1], quanta[2], depth, names, checked, m.order_checks - checks,
             failed ? "FAIL" : "pass");
  endtask

  task automatic test_rr_order();
    int index = 0;
    watchdog_ns = $realtime + 250000.0;
    bring_up(64, 256, 256, 256);
    m.error_print_limit = 200;
    rr_container = 0;
    rr_failed = 0;
    for (int size = 0; size < 2; size++)
      for (int pattern = 0; pattern < 3; pattern++)
        for (int depth = 1; depth < 4; depth++)
          for (int count = 1; count < 3; count++)
            rr_config(index++, size == 0 ? 128 : 192, pattern, depth, count);
    $display("RESULT rr_order: %0d of %0d configurations failed, at most %0d round-robin states kept", rr_failed, index,
             m.order_states_most);
    drain(10 * frame_length);
    check_counters("rr_order");
    check_quiet("rr_order");
  endtask

  // in every container one class ends a turn in debt with its queue empty at the boundary, and its next packet,
  // stored long after, starts a turn from a cleared deficit once the class stored ahead of it ends one
  // a debt kept there passes the class over, and the other class starts twice
  task automatic test_cleared_debt();
    int all[$];
    int debtor[64];
    int other[64];
    int errors = m.errors;
    longint checks = m.order_checks;
    watchdog_ns = $realtime + 60000.0;
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;
    for (int c = 0; c < m.containers; c++) begin
      all.push_back(c);
      debtor[c] = 1 + c % 3;
      other[c] = debtor[c] % 3 + 1;
      reg_write(REG_QUEUE_SELECT, c * 4 + debtor[c]);
      reg_write(REG_QUANTUM, 64);
      reg_write(REG_QUEUE_SELECT, c * 4 + other[c]);
      reg_write(REG_QUANTUM, 64);
    end

    // a packet of twice the quantum leaves a debt that the next quantum does not pay
    foreach (all[i])
      add_job(all[i] * 4 + debtor[all[i]], 128);
    wait_todo(4000);
    wait_core(100);
    foreach (all[i])
      watch_order(all[i]);
    script_turns(all, 12 * all.size(), 1);
    wait_script();
    map_mode = MAP_IDLE;
    wait_core(100);

    // the other class is stored first, with two packets of one quantum
    foreach (all[i])
      for (int n = 0; n < 2; n++)
        add_job(all[i] * 4 + other[all[i]], 64);
    foreach (all[i])
      add_job(all[i] * 4 + debtor[all[i]], 64);
    wait_todo(4000);
    wait_core(100);
    script_turns(all, 16 * all.size(), 1);
    wait_script();
    wait_core(50);
    foreach (all[i])
      m.order_on[all[i]] = 0;
    map_mode = MAP_IDLE;
    $display("RESULT turn_end: debt cleared after a turn that ran empty, %0d containers, %0d orders checked", all.size(),
             m.order_checks - checks);
    if (m.errors == errors && m.order_checks - checks < all.size())
      tb_fail($sformatf("cleared debt: only %0d round-robin orders decided", m.order_checks - checks));
    drain(10 * frame_length);
    check_counters("cleared debt");
    check_quiet("cleared debt");
  endtask

  // a stalled container holds pair 0 full, so the look-aheads of ten containers that start 400-byte packets in
  // consecutive cycles all read link macro 1 while short packets are appended behind stored ones of container 30
  task automatic test_link_overflow();
    int group[$] = '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19};
    int stalled[$] = '{47};
    watchdog_ns = $realtime + 200000.0;
    bring_up(200, 450, 450, 200);
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;

    // pair 0 full
    for (int i = 0; i < 512; i++)
      add_job(i % 2 == 0 ? stalled[0] * 4 + (i / 2) % 4 : group[(i / 2) % 10] * 4 + 1, 32);
    wait_todo(8000);
    wait_core(200);
    script_turns(group, 1000, 2);
    wait_script();

    // starts in consecutive cycles beside appends
    foreach (group[i])
      add_job(group[i] * 4 + 1, 400);
    wait_todo(8000);
    wait_core(100);
    script_turns(group, 300, 1);
    wait_core(20);
    for (int i = 0; i < 90; i++)
      add_job(30 * 4 + 1 + i % 3, i % 3 == 2 ? 80 : 16);
    wait_script();
    wait_todo(8000);
    map_mode = MAP_IDLE;
    drain(20 * frame_length);

    script_turns(stalled, 1124, 2);
    wait_script();
    drain(10 * frame_length);
    check_counters("link_overflow");
    check_quiet("link_overflow");
  endtask

  // pair 0 held full, so forty containers that start 96-byte packets in consecutive cycles all reserve link macro 1
  // with the look-ahead of their second cell, while the class 0 take of container 45, stored meanwhile, waits behind them
  task automatic test_lookahead_burst();
    int fill[$] = '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19};
    int stalled[$] = '{47};
    int burst[$];
    int victim = 45;
    watchdog_ns = $realtime + 200000.0;
    bring_up(200, 450, 450, 200);
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;

    // pair 0 full
    for (int i = 0; i < 512; i++)
      add_job(i % 2 == 0 ? stalled[0] * 4 + (i / 2) % 4 : fill[(i / 2) % 10] * 4 + 1, 32);
    wait_todo(8000);
    wait_core(200);
    script_turns(fill, 1000, 2);
    wait_script();
    map_mode = MAP_IDLE;
    wait_core(1100);

    // one stored packet of three cells in every container of the burst
    for (int c = 0; c < 40; c++) begin
      burst.push_back(c);
      add_job(c * 4 + 1, 96);
    end
    wait_todo(8000);
    wait_core(200);

    // the burst, then the class 0 packet, stored about 30 cycles before its container is requested
    burst.push_back(victim);
    script_turns(burst, 41 * 6, 1);
    wait_core(burst.size() + 4);
    add_job(victim * 4, 96);
    wait_script();
    wait_todo(8000);
    map_mode = MAP_IDLE;
    drain(20 * frame_length);

    script_turns(stalled, 1124, 2);
    wait_script();
    drain(10 * frame_length);
    check_counters("lookahead_burst");
    check_quiet("lookahead_burst");
  endtask

  // pair 0 held full by container 47, so that every new cell lies in pair 1 and every link in link macro 1
  // Container 47 holds classes first_class to 3, and the fill containers 10 to 19 are sent meanwhile.
  task automatic hold_pair0(int first_class);
    int fill[$] = '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19};
    bring_up(200, 450, 450, 200);
    map_mode = MAP_IDLE;
    gen_mode = GEN_OFF;
    eng_gap_percent = 0;
    for (int i = 0; i < 512; i++)
      add_job(i % 2 == 0 ? 47 * 4 + first_class + (i / 2) % (4 - first_class) : fill[(i / 2) % 10] * 4 + 1, 32);
    wait_todo(8000);
    wait_core(200);
    script_turns(fill, 1000, 2);
    wait_script();
    map_mode = MAP_IDLE;
    // the 32-byte packets of the fill opened the short packet limit
    wait_core(1100);
  endtask

  task automatic release_pair0(string what);
    int stalled[$] = '{47};
    wait_script();
    wait_todo(8000);
    map_mode = MAP_IDLE;
    drain(20 * frame_length);
    script_turns(stalled, 1124, 2);
    wait_script();
    drain(10 * frame_length);
    check_counters(what);
    check_quiet(what);
  endtask

  // bursts of starts of 96-byte packets with pair 0 full, so that the look-aheads of the lead containers and the
  // takes of the target all need link macro 1; the idle words must keep to the limit of bursts of starts
  task automatic bursts_with_lookaheads();
    string counts = "";
    watchdog_ns = $realtime + 200000.0;
    hold_pair0(0);
    m.burst_limit_on = 1;
    for (int size = 0; size < 12; size++) begin
      int lead[$];
      int idle;
      for (int c = 1; c <= size; c++)
        lead.push_back(31 + c);
      burst_round(1, lead, 20 + size, idle, 96, 1);
      counts = {counts, $sformatf(" %0d", idle)};
    end
    $display("RESULT bursts of starts with 96-byte lead packets and pair 0 full: idle words after 0 to 11 starts%s", counts);
    m.burst_limit_on = 0;
    foreach (m.burst_left[c])
      m.burst_left[c] = 0;
    release_pair0("bursts with look-aheads");
  endtask

  // Container 5 starts a three-cell packet with pair 0 full, and its look-ahead is deferred behind its own promotion's
  // take while container 6 is requested. Container 5 is then requested again: at once, after a second request of 6, or
  // in every second cycle.
  task automatic deferred_race();
    int first = 5;
    int other = 6;
    watchdog_ns = $realtime + 200000.0;
    hold_pair0(0);
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int k = 0; k < 3; k++)
        add_job(first * 4 + 1, 96);
      wait_todo(8000);
      wait_core(200);
      map_mode = MAP_SCRIPT;
      script_cycle(0, -1, first, MAX_COUNT);
      script_cycle(0, -1, other, MAX_COUNT);
      script_cycle(1, -1);
      for (int r = 0; r < 3; r++) begin
        script_cycle(0, first);
        script_cycle(0, other);
        if (pattern == 1)
          script_cycle(0, other);
        for (int i = 0; i < 5; i++) begin
          script_cycle(0, first);
          if (pattern == 2)
            script_cycle(0, other);
        end
        for (int i = 0; i < 20; i++)
          script_cycle(0, -1);
      end
      wait_script();
      map_mode = MAP_IDLE;
      if (m.held_cells(first * 4 + 1) > 0)
        tb_fail($sformatf("deferred race, pattern %0d: container %0d still holds %0d cells", pattern, first,
                          m.held_cells(first * 4 + 1)));
    end
    release_pair0("deferred race");
  endtask

  // forty containers start 96-byte packets in turn with pair 0 full, so their reads of word 0 keep bank 2 busy, while a
  // 128-byte packet of container 46 fills that bank's write queue ahead of the class 0 packet of container 45
  task automatic test_bank_burst();
    int burst[$];
    watchdog_ns = $realtime + 200000.0;
    hold_pair0(0);
    for (int c = 0; c < 40; c++) begin
      burst.push_back(c);
      add_job(c * 4 + 1, 96);
    end
    add_job(46 * 4 + 1, 64);
    wait_todo(8000);
    wait_core(200);
    burst.push_back(45);
    script_turns(burst, 41 * 6, 1);
    wait_core(burst.size() - 8);
    add_job(46 * 4 + 1, 128);
    add_job(45 * 4, 96);
    release_pair0("bank burst");
  endtask

  // thirty containers of two 64-byte packets, each requested twice in a row, so every start's promotion is urgent at
  // once, while the class 0 take of container 45 waits in the arbiter's register
  task automatic test_promotion_stream();
    int list[$];
    watchdog_ns = $realtime + 200000.0;
    hold_pair0(0);
    for (int c = 0; c < 30; c++) begin
      add_job(c * 4 + 1, 64);
      add_job(c * 4 + 1, 64);
      list.push_back(c);
      list.push_back(c);
    end
    add_job(30 * 4 + 1, 64);
    wait_todo(8000);
    wait_core(200);
    list.push_back(45);
    list.push_back(45);
    script_turns(list, list.size() * 12, 1);
    wait_core(list.size() + 2);
    for (int i = 0; i < 6; i++)
      add_job(30 * 4 + 1, 64);
    add_job(45 * 4, 96);
    release_pair0("promotion stream");
  endtask

  // Container 5 starts a three-cell packet whose look-ahead is deferred behind its own promotion's take while
  // container 6 is requested three times, and a core reset falls in each cycle from the deferral to the one after the
  // deferred read. The reset cycles count from the first request and were found in the simulator. The traffic then
  // runs again without a reset.
  // test mode with scan off: each reset synchronizer follows its pin, and the block runs as in function
  task automatic test_mode_capture();
    watchdog_ns = $realtime + 30000.0;
    test_mode = 1'b1;
    bring_up(64, 64, 64, 64);
    map_mode = MAP_IDLE;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 4; k++)
        add_job(c * 4 + k, 64 + 48 * k);
    wait_todo(4000);
    drain(10 * frame_length);
    check_counters("test mode");
    check_quiet("test mode");
    test_mode = 1'b0;
  endtask

  task automatic reset_deferred();
    int first = 5;
    int other = 6;
    int offsets[$] = '{2, 3, 4, 5, 6, -1};
    watchdog_ns = $realtime + 100000.0;
    foreach (offsets[n]) begin
      int start;
      bring_up(200, 450, 450, 200);
      map_mode = MAP_IDLE;
      gen_mode = GEN_OFF;
      eng_gap_percent = 0;
      for (int k = 0; k < 3; k++)
        add_job(first * 4 + 1, 96);
      for (int k = 0; k < 3; k++)
        add_job(other * 4 + 1, 96);
      wait_todo(8000);
      wait_core(200);
      map_mode = MAP_SCRIPT;
      script_cycle(0, -1, first, MAX_COUNT);
      script_cycle(0, -1, other, MAX_COUNT);
      script_cycle(1, -1);
      start = cyc + 4;
      for (int r = 0; r < 6; r++) begin
        script_cycle(0, first);
        for (int i = 0; i < 3; i++)
          script_cycle(0, other);
        for (int i = 0; i < 5; i++)
          script_cycle(0, first);
        for (int i = 0; i < 8; i++)
          script_cycle(0, -1);
      end
      if (offsets[n] >= 0) begin
        while (cyc < start + offsets[n])
          @(posedge core_clk);
        #(0.3 * core_period);
        $display("RESULT core reset %0d cycles after the first request", offsets[n]);
        script.delete();
        map_mode = MAP_IDLE;
        reset_pulse(1, 0, 0, 40.0);
      end else begin
        wait_script();
        map_mode = MAP_IDLE;
        drain(20 * frame_length);
      end
    end
    check_counters("reset with a deferred look-ahead");
    check_quiet("reset with a deferred look-ahead");
  endtask

  // Every served container starts a 96-byte packet in turn with pair 0 full, one request each in a calendar of 48
  // cycles, so their look-aheads all need link macro 1 in the same round. Each start also asks for the take of a
  // second packet, bursts of one-word packets of container 47 fill the link write buffer at the first two rounds, and
  // class 0 packets arrive for the containers in turn.
  task automatic test_lookahead_rounds();
    int calendar[$];
    watchdog_ns = $realtime + 200000.0;
    hold_pair0(1);
    for (int c = 0; c < 47; c++) begin
      calendar.push_back(c);
      add_job(c * 4 + 1, 96);
    end
    calendar.push_back(47);
    // container 47 keeps to class 0 for the whole run, so its one-word packets are never started
    for (int i = 0; i < 4; i++)
      add_job(47 * 4, 96);
    for (int c = 0; c < 47; c++)
      add_job(c * 4 + 1, 64);
    wait_todo(8000);
    wait_core(200);

    map_mode = MAP_SCRIPT;
    foreach (calendar[i])
      script_cycle(0, -1, calendar[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int r = 0; r < 12; r++)
      foreach (calendar[i])
        script_cycle(0, calendar[i]);

    // link writes at the first two rounds, then a class 0 packet in every round
    wait_core(40);
    for (int i = 0; i < 8; i++)
      add_job(47 * 4 + 2, 16);
    wait_core(10);
    fork
      begin
        wait_core(40);
        for (int i = 0; i < 8; i++)
          add_job(47 * 4 + 2, 16);
      end
      begin
        wait_core(48);
        for (int v = 0; v < 10; v++) begin
          add_job((v * 7) % 47 * 4, 64);
          wait_core(48);
        end
      end
    join
    release_pair0("look-ahead rounds");
  endtask

  // Packet resets that fall alone 0.8 of a period after a core_clk edge, each while a packet of several cells is
  // received, with the free maps' copy of the ingress reset delayed by half a period. A reset that the core takes
  // at a clock edge reaches the free maps before the next edge, so the open packet's cells are freed.
  task automatic test_reset_skew();
    logic [31:0] free_cells;
    watchdog_ns = $realtime + 60000.0;
    if (!reset_skew_on)
      tb_fail("reset skew: the timing model of the free maps' reset is not bound");
    bring_up(48, 48, 48, 48);
    traffic_calendar(16);
    for (int c = 0; c < 16; c++)
      gen_low[c] = 400;
    gen_mode = GEN_DEADLINE;
    calendar_start();
    wait_frames(2);

    for (int pulse = 0; pulse < 4; pulse++) begin
      for (int i = 0; i < 20000 && !(eng_open && eng_kind == JOB_NORMAL && eng_index >= 12 && eng_words - eng_index > 4); i++)
        @(posedge pkt_clk);
      @(posedge core_clk);
      #(0.8 * core_period);
      $display("RESULT reset skew: packet reset %0d at %0t, word %0d of %0d of queue 0x%02h", pulse, $realtime,
               eng_index, eng_words, eng_queue);
      reset_pulse(0, 1, 0, 40.0);
      wait_resyncs();
      wait_frames(1);
    end

    drain(20 * frame_length);
    reg_read(REG_FREE_CELLS, free_cells);
    $display("RESULT reset skew: FREE_CELLS %0d after draining", free_cells);
    check_counters("reset skew");
    check_quiet("reset skew");
  endtask

  // the classes that a container started from a point on, as class x packets for each run of one class
  function automatic string class_runs(int c, int from, int most);
    string text = "";
    int runs = 0;
    int length = 0;
    for (int i = from; i < m.started_classes[c].size() && runs < most; i++) begin
      length++;
      if (i + 1 == m.started_classes[c].size() || m.started_classes[c][i + 1] != m.started_classes[c][i]) begin
        text = {text, $sformatf(" %0dx%0d", m.started_classes[c][i], length)};
        runs++;
        length = 0;
      end
    end
    return text;
  endfunction

  function automatic int class_starts(int c, int klass, int from);
    int count = 0;
    for (int i = from; i < m.started_classes[c].size(); i++)
      if (m.started_classes[c][i] == klass)
        count++;
    return count;
  endfunction

  // Container 12 is requested in every cycle with every packet stored before. Class 1 sends a 1,000-byte packet
  // against a quantum of 500 bytes and ends its turn at -500. Twelve starts into class 2's turn of 64-byte packets
  // against 3,000 bytes, 500 is written to class 1's QUANTUM, which clears the spent deficit, so class 1 must start
  // at its next visit, right after class 2 ends its turn at -8 with its 47th packet.
  task automatic test_quantum_forgive();
    int c = 12;
    int first = c * 4 + 1;
    int containers[$] = '{c};
    int base;
    int waited;
    int written_at;
    int turn = -1;
    int twos = 0;
    int ones = 0;
    string trace = "";
    watchdog_ns = $realtime + 30000.0;
    bring_up(64, 128, 256, 64);
    set_quantum(first, 500);
    set_quantum(first + 1, 3000);
    map_mode = MAP_IDLE;
    for (int i = 0; i < 3; i++)
      add_job(first, 1000);
    for (int i = 0; i < 100; i++)
      add_job(first + 1, 64);
    wait_todo(8000);
    wait_core(100);
    reg_write(REG_QUEUE_SELECT, first);

    base = m.started_classes[c].size();
    script_turns(containers, 600, 1);
    waited = 0;
    while (class_starts(c, 2, base) < 12 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    reg_write(REG_QUANTUM, 500);
    written_at = class_starts(c, 2, base);
    wait_script();
    wait_core(100);
    map_mode = MAP_IDLE;

    // class 2 starts between the first two class 1 starts
    trace = class_runs(c, base, 6);
    for (int i = base; i < m.started_classes[c].size(); i++) begin
      int k = m.started_classes[c][i];
      if (k == 1 && ones < 2)
        ones++;
      else if (k == 2 && ones == 1)
        twos++;
    end
    $display("RESULT quantum forgive: QUANTUM written after %0d class 2 starts, %0d class 2 starts before class 1 started again, classes started (class x packets)%s",
             written_at, twos, trace);
    if (m.started_classes[c].size() <= base || m.started_classes[c][base] != 1)
      tb_fail("quantum forgive: class 1 did not start the container's first turn");
    else if (written_at < 12 || written_at >= 47)
      tb_fail($sformatf("quantum forgive: QUANTUM written after %0d class 2 starts, outside class 2's first turn", written_at));
    else if (ones < 2 || twos != 47)
      tb_fail($sformatf("quantum forgive: class 1 started again after %0d class 2 packets, where a QUANTUM write that cleared its spent deficit gives 47",
                        twos));
    drain(10 * frame_length);
    check_counters("quantum forgive");
    check_quiet("quantum forgive");
  endtask

  // the index of the next start of class klass on container c from index from, or -1 within limit_cycles
  task automatic wait_class_start(int c, int klass, int from, int limit_cycles, output int at);
    int waited = 0;
    at = -1;
    while (at < 0 && waited < limit_cycles) begin
      for (int i = from; i < m.started_classes[c].size() && at < 0; i++)
        if (m.started_classes[c][i] == klass)
          at = i;
      if (at < 0) begin
        @(posedge core_clk);
        waited++;
      end
    end
  endtask

  // Container 20 is requested in every cycle with packets of 100 to 200 bytes and quanta of 6,586, 8,445 and
  // 5,038 bytes for classes 1 to 3. Class 1 gets a batch of packets in each round, so its turn ends when the batch
  // runs out, at a boundary that the bench knows some cycles ahead. Class 2 holds one 200-byte packet at a time, and
  // the next one is sent whole but its last word, which is released so that the packet is appended after the late
  // choice that ends class 2's turn and before its boundary. The turn then ends with a packet in the queue, its
  // positive deficit is kept, and each round adds a quantum. A class 2 packet stored long before must start right
  // after every class 1 turn.
  task automatic test_deficit_wrap();
    int c = 20;
    int queue = c * 4 + 2;
    int release_offset = 1;
    int rounds = 8;
    int batch = 6;
    int at;
    int from;
    int last_first;
    int stored_id;
    int boundary;
    watchdog_ns = $realtime + 40000.0;
    bring_up(32, 64, 32, 200);
    set_quantum(c * 4 + 1, 6586);
    set_quantum(queue, 8445);
    set_quantum(c * 4 + 3, 5038);
    eng_gap_percent = 0;
    map_mode = MAP_IDLE;
    keep_clear();
    keep(c * 4 + 3, 24, 100, 200);
    for (int i = 0; i < 2; i++)
      add_job(c * 4, rnd_range(100, 200));
    for (int i = 0; i < batch; i++)
      add_job(c * 4 + 1, rnd_range(100, 200));
    add_job(queue, 200);
    gen_mode = GEN_KEEP;
    wait_todo(2000);
    wait_core(300);
    single_calendar(c);
    calendar_start();

    from = m.started_classes[c].size();
    for (int round = 0; round < rounds; round++) begin
      job_t next;
      int waited = 0;
      bit passed = 0;
      bit held = m.waiting[queue].size() > 0;
      // class 1's turn has begun with its whole batch stored
      wait_class_start(c, 1, from, 4000, at);
      if (at < 0 || m.waiting[c * 4 + 1].size() == 0) begin
        tb_fail($sformatf("deficit wrap: no class 1 turn in round %0d (classes started%s)", round, class_runs(c, 0, 12)));
        break;
      end
      last_first = m.waiting[c * 4 + 1][m.waiting[c * 4 + 1].size() - 1];

      // the next class 2 packet waits on its last word, unless class 2 has just had its turn and holds nothing
      if (held) begin
        next = '{queue, 200, JOB_NORMAL, 0, 0};
        todo.push_back(next);
        hold_last_queue = queue;
      end else
        add_job(queue, 200);
      while (m.packets[last_first].state <= PKT_STORED && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      stored_id = m.waiting[queue].size() > 0 ? m.waiting[queue][0] : -1;
      boundary = m.last_start[c] + m.packets[last_first].words;

      // the last class 1 packet of the batch has started, so the stored class 2 packet starts at its boundary, and
      // the held word goes one cycle after that start, which appends its packet some ten cycles later, between the
      // late choice four words before the end of the 13-word packet and its boundary
      while (cyc < boundary + release_offset)
        @(posedge core_clk);
      hold_last_queue = -1;

      // a class 2 packet stored B cycles before the last class 1 start must start before class 3 does
      waited = 0;
      while (stored_id >= 0 && m.packets[stored_id].state <= PKT_STORED && waited < 2000) begin
        if (!passed && m.started_classes[c][m.started_classes[c].size() - 1] == 3
            && m.packets[stored_id].store_time <= boundary - m.packets[last_first].words - m.bound) begin
          passed = 1;
          tb_fail($sformatf("deficit wrap: class 3 started at %0d where class 2 packet %0d, stored at %0d, had its turn (round %0d, classes started%s)",
                            m.last_start[c], stored_id, m.packets[stored_id].store_time, round, class_runs(c, from, 8)));
        end
        @(posedge core_clk);
        waited++;
      end
      $display("RESULT deficit wrap: round %0d class 2 packet %0d stored at %0d started at %0d, boundary after class 1 at %0d, classes started%s",
               round, stored_id, stored_id >= 0 ? m.packets[stored_id].store_time : 0, m.last_start[c], boundary,
               class_runs(c, from, 8));

      // the next batch of class 1, and now and then a class 0 packet
      from = m.started_classes[c].size();
      for (int i = 0; i < batch; i++)
        add_job(c * 4 + 1, rnd_range(100, 200));
      if (round % 2 == 0)
        add_job(c * 4, rnd_range(100, 200));
    end
    gen_mode = GEN_OFF;
    hold_last_queue = -1;
    drain(10 * frame_length);
    check_counters("deficit wrap");
    check_quiet("deficit wrap");
  endtask

  // Case A of the refill at a binding boundary. Container c is requested in every cycle, alone, with P0 (7 words)
  // and P1 (4 words) of class 2 and Q (15 words) of class 3 stored long before, at quanta of 4,096 bytes. P1 starts
  // at request s, and the choice moves to class 3 and asks for Q's take. A 50-word class 0 packet of container c + 1
  // is stored into its empty queue a few cycles before, so that the take arbiter's take of it comes just ahead of
  // Q's. The boundary s + 4 must start Q. The last word of the class 0 packet goes release_at cycles after the first
  // request, which starts P0, so s is seven cycles after it.
  task automatic refill_after_take(int c, int release_at);
    int containers[$] = '{c};
    int others[$];
    int first_request;
    longint idle = m.idle_words[c];
    map_mode = MAP_IDLE;
    for (int k = 1; k < 4; k++)
      set_quantum(c * 4 + k, 4096);
    add_job(c * 4 + 2, 100);
    add_job(c * 4 + 2, 64);
    add_job(c * 4 + 3, 240);
    wait_todo(2000);
    hold_last_queue = (c + 1) * 4;
    add_job((c + 1) * 4, 800);
    wait_engine((c + 1) * 4, 49, 2000);
    wait_core(150);

    // counts and a frame 30 cycles on, then the requests
    @(posedge core_clk);
    first_request = cyc + 33;
    map_mode = MAP_SCRIPT;
    for (int i = 0; i < 30; i++)
      script_cycle(0, -1);
    script_turns(containers, 40, 1);
    while (cyc < first_request + release_at)
      @(posedge core_clk);
    hold_last_queue = -1;
    wait_script();
    wait_core(20);
    $display("RESULT refill boundary, case A: container %0d, class 0 packet of container %0d released at request %0d, %0d idle words, classes started%s",
             c, c + 1, release_at, m.idle_words[c] - idle, class_runs(c, 0, 6));

    // then the class 0 packet leaves
    others.push_back(c + 1);
    script_turns(others, 60, 1);
    wait_script();
    map_mode = MAP_IDLE;
  endtask

  // Case B of the refill at a binding boundary. Container c is requested in every cycle, alone, with a 33-word class 2
  // packet X and a class 3 packet stored long before, at quanta of 4,096 bytes. A further class 2 packet is stored
  // a few cycles after X starts, so the choice waits for the late choice four words before X ends, which finds it. A
  // QUANTUM write to another container's queue is admitted near that choice, and the boundary after X must start the
  // class 2 packet. The requests begin delay cycles after the register edge of the write, which starts at a register
  // edge well away from a core edge, so that the write reaches the queue manager in a fixed core cycle.
  task automatic refill_after_command(int c, int delay);
    int containers[$] = '{c};
    int first_request;
    int write_cycle;
    realtime phase;
    longint idle = m.idle_words[c];
    map_mode = MAP_IDLE;
    for (int k = 1; k < 4; k++)
      set_quantum(c * 4 + k, 4096);
    add_job(c * 4 + 2, 520);
    add_job(c * 4 + 3, 100);
    wait_todo(2000);
    hold_last_queue = c * 4 + 2;
    add_job(c * 4 + 2, 100);
    wait_engine(c * 4 + 2, 6, 2000);
    wait_core(150);
    reg_write(REG_QUEUE_SELECT, (c + 1) * 4 + 1);

    // the write starts eight register cycles on, at an edge 0.2 to 0.8 of a core period after a core edge
    do begin
      reg_step();
      phase = $realtime - 0.1 + 8 * reg_period - core_edge_time;
      phase = phase - core_period * $floor(phase / core_period);
    end while (phase < 0.2 * core_period || phase > 0.8 * core_period);
    write_cycle = cyc + int'($floor(($realtime - 0.1 + 8 * reg_period - core_edge_time) / core_period));
    first_request = write_cycle + delay;
    map_mode = MAP_SCRIPT;
    for (int i = cyc + 3; i < first_request; i++)
      script_cycle(0, -1);
    script_turns(containers, 60, 1);
    fork
      begin
        repeat (8)
          reg_step();
        csr_fast = 1;
        reg_write(REG_QUANTUM, 4096);
        csr_fast = 0;
      end
      begin
        while (cyc < first_request)
          @(posedge core_clk);
        hold_last_queue = -1;
      end
    join
    wait_script();
    wait_core(20);
    $display("RESULT refill boundary, case B: container %0d, requests from %0d cycles after the QUANTUM write at %0d, %0d idle words, classes started%s",
             c, delay, write_cycle, m.idle_words[c] - idle, class_runs(c, 0, 6));
    map_mode = MAP_IDLE;
  endtask

  // Case C of the refill at a binding boundary. Container c is requested in every cycle, alone, with class 2 packets
  // of 96 and 64 bytes in turn stored long before, at quanta of 4,096 bytes. A start of a 64-byte packet needs its
  // refill take in the next cycle. The 96-byte packet ahead of it leaves the cycle before that start free of
  // queue-state writes, which shorter packets ahead do not, so a register command can be admitted there. QUANTUM of
  // the class 2 queue is written again with 4,096 while the packets leave, and every boundary must start a packet.
  // The requests begin delay cycles after the register edge of the write, as in case B.
  task automatic refill_after_own_quantum(int c, int delay);
    int containers[$] = '{c};
    int first_request;
    int write_cycle;
    realtime phase;
    longint idle = m.idle_words[c];
    int from = m.started_classes[c].size();
    map_mode = MAP_IDLE;
    for (int k = 1; k < 4; k++)
      set_quantum(c * 4 + k, 4096);
    for (int i = 0; i < 8; i++) begin
      add_job(c * 4 + 2, 96);
      add_job(c * 4 + 2, 64);
    end
    wait_todo(2000);
    wait_core(150);
    reg_write(REG_QUEUE_SELECT, c * 4 + 2);

    // the write starts 16 register cycles on, at an edge 0.2 to 0.8 of a core period after a core edge
    do begin
      reg_step();
      phase = $realtime - 0.1 + 16 * reg_period - core_edge_time;
      phase = phase - core_period * $floor(phase / core_period);
    end while (phase < 0.2 * core_period || phase > 0.8 * core_period);
    write_cycle = cyc + int'($floor(($realtime - 0.1 + 16 * reg_period - core_edge_time) / core_period));
    first_request = write_cycle + delay;
    map_mode = MAP_SCRIPT;
    for (int i = cyc + 3; i < first_request; i++)
      script_cycle(0, -1);
    script_turns(containers, 80, 1);
    repeat (16)
      reg_step();
    csr_fast = 1;
    reg_write(REG_QUANTUM, 4000);
    csr_fast = 0;
    wait_script();
    wait_core(20);
    // a take that passed the write must keep the new quantum in the word it writes back
    reg_write(REG_QUEUE_SELECT, c * 4 + 2);
    reg_expect(REG_QUANTUM, 4000, $sformatf("refill boundary, case C: quantum of queue %0d", c * 4 + 2));
    $display("RESULT refill boundary, case C: container %0d, requests from %0d cycles after the QUANTUM write at %0d, %0d idle words, classes started%s",
             c, delay, write_cycle, m.idle_words[c] - idle, class_runs(c, from, 6));
    map_mode = MAP_IDLE;
  endtask

  // Case D of the refill at a binding boundary. Container c is requested with a 12-word class 3 packet in progress,
  // at a class 3 quantum of 8,192 bytes and with no further class 3 packet, so its round-robin choice waits for the
  // request r of word 8. Its class 1 packet of 64 bytes, at a quantum of 128, is stored some 200 cycles before r.
  // Containers 1 and 7 each hold two class 0 packets and start one at r-4 and at r-2, so that a refill take waits in
  // the promotion register at the choice, and containers 24 to 29 receive one class 0 packet each into empty queues,
  // whose takes go through the take arbiter. Container c is requested from r-12 to r-6 and from r on, and the class 1 packet must
  // start at r+5, right after the class 3 packet. The last word of container 24's packet goes release_at cycles
  // after r, and the other five packets follow it.
  task automatic refill_after_late_choice(int c, int release_at);
    int starters[$] = '{1, 7};
    int others[$] = '{1, 7, 24, 25, 26, 27, 28, 29};
    int from = m.started_classes[c].size();
    longint idle_before = m.idle_words[c];
    int idle;
    int stored_id;
    int first_request;
    int late_request;
    int boundary;
    int long_start = -1;
    int at;
    realtime phase;
    map_mode = MAP_IDLE;
    set_quantum(c * 4 + 1, 128);
    set_quantum(c * 4 + 3, 8192);
    add_job(c * 4 + 3, 192);
    wait_todo(2000);
    wait_core(100);

    // the class 1 packet arrives with the class 3 packet already in the slot
    add_job(c * 4 + 1, 64);
    foreach (starters[i]) begin
      add_job(starters[i] * 4, 64);
      add_job(starters[i] * 4, 64);
    end
    wait_todo(2000);
    stored_id = m.waiting[c * 4 + 1][0];
    hold_last_queue = 24 * 4;
    for (int k = 24; k < 30; k++)
      add_job(k * 4, 64);
    wait_engine(24 * 4, 3, 2000);
    wait_core(150);

    // The held word goes at the first pkt_clk edge after the core edge of its release cycle, and the requests are
    // placed so that this edge comes 0.6 to 0.9 ns after that core edge. The cycle in which the word reaches the
    // core side depends on that phase.
    do begin
      @(posedge pkt_clk);
      phase = $realtime - core_edge_time - (48 + release_at) * core_period;
      phase = phase - pkt_period * $floor(phase / pkt_period);
    end while (phase < 0.6 || phase >= 0.9);

    // counts, a frame, words 1 to 7, the two starts, then words 8 to 12 and eight more requests
    @(posedge core_clk);
    first_request = cyc + 35;
    late_request = first_request + 12;
    boundary = late_request + 5;
    map_mode = MAP_SCRIPT;
    for (int i = 0; i < 30; i++)
      script_cycle(0, -1);
    script_cycle(0, -1, c, MAX_COUNT);
    foreach (starters[i])
      script_cycle(0, -1, starters[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int i = 0; i < 7; i++)
      script_cycle(0, c);
    script_cycle(0, -1);
    script_cycle(0, starters[0]);
    script_cycle(0, -1);
    script_cycle(0, starters[1]);
    script_cycle(0, -1);
    for (int i = 0; i < 13; i++)
      script_cycle(0, c);
    while (cyc < late_request + release_at)
      @(posedge core_clk);
    hold_last_queue = -1;

    // idle words are counted up to the class 1 start
    wait_class_start(c, 3, from, 100, at);
    if (at >= 0)
      long_start = m.last_start[c];
    wait_class_start(c, 1, from, 100, at);
    idle = int'(m.idle_words[c] - idle_before);
    wait_script();
    wait_core(20);
    $display("RESULT refill boundary, case D: container %0d, class 0 packets of containers 24 to 29 released at request %0d, class 1 packet stored at %0d started at %0d with the boundary at %0d, %0d idle words, classes started%s",
             c, release_at, m.packets[stored_id].store_time, at >= 0 ? m.last_start[c] : -1, boundary, idle,
             class_runs(c, from, 4));
    if (long_start != first_request)
      tb_fail($sformatf("refill boundary, case D: container %0d did not start its class 3 packet at request %0d", c,
                        first_request));
    else if (at < 0 || m.last_start[c] != boundary)
      tb_fail($sformatf("refill boundary, case D: container %0d gave %0d idle words after its class 3 packet, with the round-robin choice at request %0d, while its class 1 packet stored at %0d waited (boundary at %0d)",
                        c, idle, late_request, m.packets[stored_id].store_time, boundary));

    // then the rest leaves
    others.push_back(c);
    script_turns(others, 8 * others.size(), 1);
    wait_script();
    map_mode = MAP_IDLE;
  endtask

  // case D at the release offsets found in the simulator to meet the late choice, and their neighbours
  task automatic refill_late_choices();
    int releases[$] = '{-28, -27, -26, -20, -19, -18};
    foreach (releases[i])
      refill_after_late_choice(i + 8, releases[i]);
  endtask

  // Case E of the refill at a binding boundary. Container c holds three class 1 packets of 64 bytes at a quantum of
  // 128 bytes and a 12-word class 3 packet at a quantum of 8,192. The first class 1 packet leaves early, so the start
  // of the second at request s ends class 1's turn and its promotion is the take of the class 3 packet. Containers 5,
  // 2, 7, 11 and 3 each hold two class 0 packets and start one at s-11, s-9, s-7, s-4 and s-2, so that their
  // promotions hold the takes of the second, and containers 20 to 27 receive one class 0 packet each into empty
  // queues, one every four cycles, whose takes go through the take arbiter. None of them is requested again.
  // Container c is requested in every cycle from s, and the class 3 packet must start at s+4. The last word of
  // container 20's packet goes release_at cycles after s, and the other seven packets follow it.
  task automatic refill_after_full_start(int c, int release_at);
    int containers[$] = '{c};
    int starters[$] = '{5, 2, 7, 11, 3};
    int leads[$] = '{11, 9, 7, 4, 2};
    int receivers[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
    int others[$];
    int from;
    longint idle_before;
    int idle;
    int stored_id;
    int start_request;
    int boundary;
    int first_start = -1;
    int long_start = -1;
    int next;
    int at;
    realtime phase;
    map_mode = MAP_IDLE;
    set_quantum(c * 4 + 1, 128);
    set_quantum(c * 4 + 3, 8192);
    for (int i = 0; i < 3; i++)
      add_job(c * 4 + 1, 64);
    wait_todo(2000);
    wait_core(100);

    // the first class 1 packet goes early, and 64 bytes of the quantum remain for the second
    script_turns(containers, 4, 1);
    wait_script();
    map_mode = MAP_IDLE;

    // the class 3 packet arrives with the second class 1 packet already in the slot
    add_job(c * 4 + 3, 192);
    foreach (starters[i]) begin
      add_job(starters[i] * 4, 64);
      add_job(starters[i] * 4, 64);
    end
    wait_todo(2000);
    stored_id = m.waiting[c * 4 + 3][0];
    hold_last_queue = receivers[0] * 4;
    foreach (receivers[i])
      add_job(receivers[i] * 4, 64);
    wait_engine(receivers[0] * 4, 3, 2000);
    wait_core(150);

    // the held word goes 0.6 to 0.9 ns after the core edge of its release cycle, as in case D
    do begin
      @(posedge pkt_clk);
      phase = $realtime - core_edge_time - (51 + release_at) * core_period;
      phase = phase - pkt_period * $floor(phase / pkt_period);
    end while (phase < 0.6 || phase >= 0.9);

    // counts, a frame, the five starts, then container c from s on
    @(posedge core_clk);
    start_request = cyc + 50;
    boundary = start_request + 4;
    from = m.started_classes[c].size();
    idle_before = m.idle_words[c];
    map_mode = MAP_SCRIPT;
    for (int i = 0; i < 30; i++)
      script_cycle(0, -1);
    script_cycle(0, -1, c, MAX_COUNT);
    foreach (starters[i])
      script_cycle(0, -1, starters[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int t = 12; t > 0; t--) begin
      next = -1;
      foreach (leads[i])
        if (leads[i] == t)
          next = starters[i];
      script_cycle(0, next);
    end
    for (int i = 0; i < 20; i++)
      script_cycle(0, c);
    while (cyc < start_request + release_at)
      @(posedge core_clk);
    hold_last_queue = -1;

    // idle words are counted up to the class 3 start
    wait_class_start(c, 1, from, 100, at);
    if (at >= 0)
      first_start = m.last_start[c];
    wait_class_start(c, 3, from, 100, at);
    if (at >= 0)
      long_start = m.last_start[c];
    idle = int'(m.idle_words[c] - idle_before);
    wait_script();
    wait_core(20);
    $display("RESULT refill boundary, case E: container %0d, class 0 packets of containers 20 to 27 released at request %0d, class 3 packet stored at %0d started at %0d with the boundary at %0d, %0d idle words, classes started%s",
             c, release_at, m.packets[stored_id].store_time, long_start, boundary, idle, class_runs(c, from, 4));
    if (first_start != start_request)
      tb_fail($sformatf("refill boundary, case E: container %0d did not start its class 1 packet at request %0d", c,
                        start_request));
    else if (long_start != boundary)
      tb_fail($sformatf("refill boundary, case E: container %0d gave %0d idle words after its class 1 packet, requested in every cycle from %0d, while its class 3 packet stored at %0d waited (boundary at %0d)",
                        c, idle, start_request, m.packets[stored_id].store_time, boundary));

    // then the rest leaves
    foreach (starters[i])
      others.push_back(starters[i]);
    foreach (receivers[i])
      others.push_back(receivers[i]);
    others.push_back(c);
    script_turns(others, 8 * others.size(), 1);
    wait_script();
    map_mode = MAP_IDLE;
  endtask

  // Case F of the refill at a binding boundary, the late choice of case D with the starts and class 0 packets of
  // case E. Container c is requested with a 12-word class 3 packet in progress, at a class 3 quantum of 8,192 bytes
  // and with no further class 3 packet, so its round-robin choice waits for the request r of word 8. Its class 1
  // packet of 64 bytes, at a quantum of 128, is stored some 250 cycles before r. Words 1 to 7 are requested from
  // r-19 to r-13, the five starts come at r-11 to r-2, and container c is requested in every cycle from r on. The
  // class 1 packet must start at r+5, right after the class 3 packet. The last word of container 20's packet goes
  // release_at cycles after r, and the other seven packets follow it.
  task automatic refill_after_full_choice(int c, int release_at);
    int starters[$] = '{5, 2, 7, 11, 3};
    int leads[$] = '{11, 9, 7, 4, 2};
    int receivers[$] = '{20, 21, 22, 23, 24, 25, 26, 27};
    int others[$];
    int from = m.started_classes[c].size();
    longint idle_before = m.idle_words[c];
    int idle;
    int stored_id;
    int first_request;
    int late_request;
    int boundary;
    int long_start = -1;
    int chosen_start = -1;
    int next;
    int at;
    realtime phase;
    map_mode = MAP_IDLE;
    set_quantum(c * 4 + 1, 128);
    set_quantum(c * 4 + 3, 8192);
    add_job(c * 4 + 3, 192);
    wait_todo(2000);
    wait_core(100);

    // the class 1 packet arrives with the class 3 packet already in the slot
    add_job(c * 4 + 1, 64);
    foreach (starters[i]) begin
      add_job(starters[i] * 4, 64);
      add_job(starters[i] * 4, 64);
    end
    wait_todo(2000);
    stored_id = m.waiting[c * 4 + 1][0];
    hold_last_queue = receivers[0] * 4;
    foreach (receivers[i])
      add_job(receivers[i] * 4, 64);
    wait_engine(receivers[0] * 4, 3, 2000);
    wait_core(150);

    // the held word goes 0.6 to 0.9 ns after the core edge of its release cycle, as in case D
    do begin
      @(posedge pkt_clk);
      phase = $realtime - core_edge_time - (58 + release_at) * core_period;
      phase = phase - pkt_period * $floor(phase / pkt_period);
    end while (phase < 0.6 || phase >= 0.9);

    // counts, a frame, words 1 to 7, the five starts, then words 8 to 12 and eight more requests
    @(posedge core_clk);
    first_request = cyc + 38;
    late_request = first_request + 19;
    boundary = late_request + 5;
    map_mode = MAP_SCRIPT;
    for (int i = 0; i < 30; i++)
      script_cycle(0, -1);
    script_cycle(0, -1, c, MAX_COUNT);
    foreach (starters[i])
      script_cycle(0, -1, starters[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int i = 0; i < 7; i++)
      script_cycle(0, c);
    for (int t = 12; t > 0; t--) begin
      next = -1;
      foreach (leads[i])
        if (leads[i] == t)
          next = starters[i];
      script_cycle(0, next);
    end
    for (int i = 0; i < 13; i++)
      script_cycle(0, c);
    while (cyc < late_request + release_at)
      @(posedge core_clk);
    hold_last_queue = -1;

    // idle words are counted up to the class 1 start
    wait_class_start(c, 3, from, 100, at);
    if (at >= 0)
      long_start = m.last_start[c];
    wait_class_start(c, 1, from, 100, at);
    if (at >= 0)
      chosen_start = m.last_start[c];
    idle = int'(m.idle_words[c] - idle_before);
    wait_script();
    wait_core(20);
    $display("RESULT refill boundary, case F: container %0d, class 0 packets of containers 20 to 27 released at request %0d, class 1 packet stored at %0d started at %0d with the boundary at %0d, %0d idle words, classes started%s",
             c, release_at, m.packets[stored_id].store_time, chosen_start, boundary, idle, class_runs(c, from, 4));
    if (long_start != first_request)
      tb_fail($sformatf("refill boundary, case F: container %0d did not start its class 3 packet at request %0d", c,
                        first_request));
    else if (chosen_start != boundary)
      tb_fail($sformatf("refill boundary, case F: container %0d gave %0d idle words after its class 3 packet, with the round-robin choice at request %0d, while its class 1 packet stored at %0d waited (boundary at %0d)",
                        c, idle, late_request, m.packets[stored_id].store_time, boundary));

    // then the rest leaves
    foreach (starters[i])
      others.push_back(starters[i]);
    foreach (receivers[i])
      others.push_back(receivers[i]);
    others.push_back(c);
    script_turns(others, 8 * others.size(), 1);
    wait_script();
    map_mode = MAP_IDLE;
  endtask

  // cases E and F at the release offsets found in the simulator to meet both promotion registers held at the
  // promotion, and their neighbours
  task automatic refill_full_registers();
    int releases[$] = '{-28, -27, -26, -25, -24};
    int choosers[$] = '{30, 31, 43, 44, 45};
    foreach (releases[i])
      refill_after_full_start(i + 14, releases[i]);
    foreach (releases[i])
      refill_after_full_choice(choosers[i], releases[i]);
  endtask

  // the offsets of the class 0 release (case A) and of the requests after the QUANTUM write (case B) that meet the
  // take of the refill were found in the simulator, and their neighbours are run too
  // the offsets of case C cover every cycle of a pair of packets, so that the write meets the cycle before the
  // promotion of a 64-byte packet
  task automatic test_refill_boundary();
    int releases[$] = '{-8, -7, -6, -5};
    int delays[$] = '{-19, -18, -17, -16, -15};
    int own_delays[$] = '{-50, -49, -48, -47, -46, -45, -44, -43, -42, -41, -40};
    watchdog_ns = $realtime + 60000.0;
    bring_up(64, 64, 64, 64);
    eng_gap_percent = 0;
    foreach (releases[i])
      refill_after_take(2 * i, releases[i]);
    foreach (delays[i])
      refill_after_command(2 * i + 20, delays[i]);
    foreach (own_delays[i])
      refill_after_own_quantum(i + 32, own_delays[i]);
    refill_late_choices();
    refill_full_registers();
    drain(10 * frame_length);
    check_counters("refill boundary");
    check_quiet("refill boundary");
  endtask

  task automatic test_refill_busy();
    watchdog_ns = $realtime + 30000.0;
    bring_up(64, 64, 64, 64);
    eng_gap_percent = 0;
    refill_late_choices();
    drain(10 * frame_length);
    check_counters("refill after a late choice");
    check_quiet("refill after a late choice");
  endtask

  task automatic test_refill_full();
    watchdog_ns = $realtime + 30000.0;
    bring_up(64, 64, 64, 64);
    eng_gap_percent = 0;
    refill_full_registers();
    drain(10 * frame_length);
    check_counters("refill with full take registers");
    check_quiet("refill with full take registers");
  endtask

  // Container 15 holds 64-byte class 1 packets at a quantum of 128 bytes and a 192-byte class 3 packet at 8,192,
  // all stored long before, and is requested in every cycle from r + from, where it starts a class 1 packet.
  // Containers 4 and 9 each hold two class 1 packets and start one at r and at r + nine. A class 0 packet of each is
  // stored at r-9 and r-5, so that the class 0 take of container 4 is admitted in the update of its start and its
  // promotion in the next cycle, and the request take of container 9 passes the queue-state write of the first. Class
  // 0 packets of containers 19, 18 and 17 and a class 1 packet of container 0, none of them requested, are stored at
  // r-13, r-1, r+3 and r+7. The posted write then waits behind the next two writes, into the cycle of the refill take
  // of container 15, and the boundary after its first packet must still start a packet. With every store one cycle
  // earlier or later no idle word is given.
  task automatic posted_case(int index, int nine, int from);
    int target = 15;
    int offsets[$] = '{-13, -9, -5, -1, 3, 7};
    int queues[$] = '{19 * 4, 4 * 4, 9 * 4, 18 * 4, 17 * 4, 1};
    int requested[$] = '{15, 4, 9};
    int others[$] = '{15, 4, 9, 19, 18, 17, 0};
    int from_index = m.started_classes[target].size();
    int first_start = -1;
    int first_class = -1;
    bit in_burst;
    int waited = 0;
    int r;
    longint idle_before;
    longint bound_before;
    string stored = "";
    realtime phase;
    map_mode = MAP_IDLE;

    // class 1 goes first, so that the round-robin slot holds it
    for (int i = 0; i < 4; i++)
      add_job(target * 4 + 1, 64);
    wait_todo(2000);
    add_job(target * 4 + 3, 192);
    for (int i = 0; i < 2; i++) begin
      add_job(4 * 4 + 1, 64);
      add_job(9 * 4 + 1, 64);
    end
    wait_todo(2000);
    hold_last_queue = queues[0];
    foreach (queues[i])
      add_job(queues[i], 64);
    wait_engine(queues[0], 3, 2000);
    wait_core(150);

    // A held word released at a core edge goes at the next pkt_clk edge and is stored two cycles on. The requests are
    // placed so that this pkt_clk edge comes 0.6 to 0.9 ns after the first release, inside the phases of 0.3 to 1.1 ns
    // that gave the idle word of the first case in the simulator. The script and the releases start from a pkt_clk
    // edge and wait on cyc, because a read of cyc at a core edge depends on the order of the processes there.
    do begin
      @(posedge pkt_clk);
      phase = $realtime - core_edge_time - (33 + offsets[0]) * core_period;
      phase = phase - pkt_period * $floor(phase / pkt_period);
    end while (phase < 0.6 || phase >= 0.9);

    // counts, a frame, 30 cycles without a request, then r
    r = cyc + 35;
    idle_before = m.idle_words[target];
    bound_before = m.bound_idle[target];
    map_mode = MAP_SCRIPT;
    foreach (requested[i])
      script_cycle(0, -1, requested[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int t = -30; t < from + 14; t++)
      script_cycle(0, t == 0 ? 4 : t == nine ? 9 : t >= from ? target : -1);
    foreach (queues[i]) begin
      wait (cyc >= r + offsets[i] - 2);
      hold_last_queue = i + 1 < queues.size() ? queues[i + 1] : -1;
    end

    while (m.started_classes[target].size() == from_index && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (m.started_classes[target].size() > from_index) begin
      first_start = m.last_start[target];
      first_class = m.started_classes[target][from_index];
      in_burst = m.burst_left[target] > 0;
    end
    foreach (queues[i])
      if (m.waiting[queues[i]].size() > 0)
        stored = {stored, $sformatf(" r%s%0d", m.packets[m.waiting[queues[i]][$]].store_time < r ? "" : "+",
                                    m.packets[m.waiting[queues[i]][$]].store_time - r)};
    wait_script();
    wait_core(20);
    $display("RESULT posted refill, case %0d: container 9 at r+%0d, container 15 from r+%0d (r %0d), packets stored at%s, container 15 gave %0d idle words, %0d at binding boundaries%s, classes started%s",
             index, nine, from, r, stored, m.idle_words[target] - idle_before, m.bound_idle[target] - bound_before,
             in_burst ? " (inside the limit of bursts of starts)" : "", class_runs(target, from_index, 4));
    if (m.last_start[4] != r || m.last_class[4] != 1 || m.last_start[9] != r + nine || m.last_class[9] != 1
        || first_start != r + from || first_class != 1)
      tb_fail($sformatf("posted refill, case %0d: class 1 starts at r+%0d, r+%0d and r+%0d of containers 4, 9 and 15, expected r, r+%0d and r+%0d (r %0d)",
                        index, m.last_start[4] - r, m.last_start[9] - r, first_start - r, nine, from, r));

    // then the rest leaves
    send_backlog(others);
  endtask

  // container 9 at r+2 with container 15 from r+4 and from r+3, then their neighbours
  task automatic test_posted_refill();
    int nines[$] = '{2, 2, 2, 2, 1, 3, 1};
    int froms[$] = '{4, 3, 5, 6, 4, 4, 3};
    int waited = 0;
    watchdog_ns = $realtime + 30000.0;
    bring_up(12, 12, 12, 12);
    eng_gap_percent = 0;
    set_quantum(15 * 4 + 1, 128);
    set_quantum(15 * 4 + 3, 8192);
    while (m.limits_at(cyc) != 0 && waited < 2 * m.limit_window) begin
      wait_core(100);
      waited += 100;
    end
    if (m.limits_at(cyc) != 0)
      tb_fail($sformatf("posted refill: limits %0d in force", m.limits_at(cyc)));
    m.burst_limit_on = 1;
    foreach (nines[i])
      posted_case(i + 1, nines[i], froms[i]);
    m.burst_limit_on = 0;
    foreach (m.burst_left[c])
      m.burst_left[c] = 0;
    drain(10 * frame_length);
    check_counters("posted refill");
    check_quiet("posted refill");
  endtask

  // Container 36 holds six 64-byte packets in each of classes 1 and 2 at quanta of 128 bytes, so that every turn
  // starts two packets, and is requested in every cycle from r-15 but r-3, r-2 and r+2. Container 37 starts a class 1
  // packet at r-2 and container 38 is requested once at r+2. Class 0 packets of containers 39 and 38 are stored at
  // the given offsets into empty queues. The take of container 39 holds back the promotion take of 37, which is then
  // admitted right after the take of the class 1 turn that 36 registers at r-1. The urgent take of 38 is admitted
  // past the queue-state write of that turn's take, which is posted and waits behind the write of 37. Container 36
  // starts the turn at r+4, and the take of its second packet is admitted at r+5 ahead of the posted word, so it must
  // charge the deficit of the posted word. A deficit read from the macro ends the next class 1 turn one packet early.
  task automatic posted_deficit_case(int index, int arbiter_store, int request_store);
    int target = 36;
    int offsets[$] = '{arbiter_store, request_store};
    int queues[$] = '{39 * 4, 38 * 4};
    int requested[$] = '{36, 37, 38};
    int others[$] = '{36, 37, 38, 39};
    int from_index = m.started_classes[target].size();
    longint checks = m.order_checks;
    string runs;
    int r;
    realtime phase;
    map_mode = MAP_IDLE;

    for (int i = 0; i < 6; i++) begin
      add_job(target * 4 + 1, 64);
      add_job(target * 4 + 2, 64);
    end
    add_job(37 * 4 + 1, 64);
    add_job(37 * 4 + 1, 64);
    wait_todo(2000);
    hold_last_queue = queues[0];
    foreach (queues[i])
      add_job(queues[i], 64);
    wait_engine(queues[0], 3, 2000);
    wait_core(150);

    // same pkt_clk phase at the first release as in the posted refill cases
    do begin
      @(posedge pkt_clk);
      phase = $realtime - core_edge_time - (33 + offsets[0]) * core_period;
      phase = phase - pkt_period * $floor(phase / pkt_period);
    end while (phase < 0.6 || phase >= 0.9);

    // counts, a frame, 30 cycles without a request, then r
    @(posedge core_clk);
    r = cyc + 35;
    map_mode = MAP_SCRIPT;
    foreach (requested[i])
      script_cycle(0, -1, requested[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int t = -30; t < 44; t++)
      script_cycle(0, t == -2 ? 37 : t == 2 ? 38 : (t >= -15 && t != -3) ? target : -1);
    foreach (queues[i]) begin
      while (cyc < r + offsets[i] - 3)
        @(posedge core_clk);
      hold_last_queue = i + 1 < queues.size() ? queues[i + 1] : -1;
    end
    wait_script();
    wait_core(20);

    runs = class_runs(target, from_index, 8);
    $display("RESULT posted deficit, case %0d: class 0 packets stored at r%0d and r%0d (r %0d), container 36 started classes%s, %0d round-robin orders checked",
             index, arbiter_store, request_store, r, runs, m.order_checks - checks);
    if (runs != " 1x2 2x2 1x2 2x2 1x2 2x2" && runs != " 2x2 1x2 2x2 1x2 2x2 1x2")
      tb_fail($sformatf("posted deficit, case %0d: container 36 started classes%s, expected turns of two packets (r %0d)",
                        index, runs, r));
    if (m.order_checks - checks < 6)
      tb_fail($sformatf("posted deficit, case %0d: only %0d round-robin orders checked", index, m.order_checks - checks));

    send_backlog(others);
  endtask

  // the urgent take that posts the write is an arbiter's take made urgent (first case) or a request take, and the
  // offsets were found in the simulator
  task automatic test_posted_deficit();
    int watched[$] = '{36};
    int arbiter_stores[$] = '{-11, -11, -12};
    int request_stores[$] = '{-6, -5, -5};
    int waited = 0;
    watchdog_ns = $realtime + 30000.0;
    bring_up(12, 12, 12, 12);
    eng_gap_percent = 0;
    set_quantum(36 * 4 + 1, 128);
    set_quantum(36 * 4 + 2, 128);
    while (m.limits_at(cyc) != 0 && waited < 2 * m.limit_window) begin
      wait_core(100);
      waited += 100;
    end
    if (m.limits_at(cyc) != 0)
      tb_fail($sformatf("posted deficit: limits %0d in force", m.limits_at(cyc)));

    // idle words of the empty container bring the model's round robin in step after earlier runs on it
    script_turns(watched, 4, 1);
    wait_script();
    map_mode = MAP_IDLE;
    watch_order(36);
    foreach (arbiter_stores[i])
      posted_deficit_case(i + 1, arbiter_stores[i], request_stores[i]);
    m.order_on[36] = 0;
    drain(10 * frame_length);
    check_counters("posted deficit");
    check_quiet("posted deficit");
  endtask

  // Containers 21, 22, 23, 42 and 43 each start a 64-byte class 1 packet and are requested again in the next cycle,
  // from r-16 to r-7, so that their urgent promotion takes keep the take arbiter's register held. Class 0 packets
  // of containers 40 to 43, whose class 0 queues were empty, are stored four cycles apart from r-21 to r-9. Once
  // the run ends, the arbiter's takes of 40 and 41 are admitted in consecutive cycles, and 42 and 43, in the middle
  // of their packets, are requested at r-2 and r-1, so that their class 0 takes are admitted past the two
  // queue-state writes of 40 and 41, which are both posted. Container 20 starts a class 1 packet at r and is
  // requested in every cycle from then on, with nine more class 1 packets stored long before. Its promotion take is
  // held in the cycle after the start, behind two posted words and a queue-state write, and its boundary four cycles
  // after the start comes before the candidate.
  task automatic test_posted_backlog();
    int target = 20;
    int run[$] = '{21, 22, 23, 42, 43};
    int queues[$] = '{40 * 4, 41 * 4, 42 * 4, 43 * 4};
    int offsets[$] = '{-21, -17, -13, -9};
    int requested[$] = '{20, 21, 22, 23, 42, 43};
    int others[$] = '{20, 21, 22, 23, 40, 41, 42, 43};
    int waited = 0;
    int r;
    longint idle_before;
    longint bound_before;
    realtime phase;
    watchdog_ns = $realtime + 30000.0;
    bring_up(12, 40, 12, 12);
    eng_gap_percent = 0;
    while (m.limits_at(cyc) != 0 && waited < 2 * m.limit_window) begin
      wait_core(100);
      waited += 100;
    end
    if (m.limits_at(cyc) != 0)
      tb_fail($sformatf("posted backlog: limits %0d in force", m.limits_at(cyc)));
    map_mode = MAP_IDLE;

    for (int i = 0; i < 10; i++)
      add_job(target * 4 + 1, 64);
    foreach (run[i]) begin
      add_job(run[i] * 4 + 1, 64);
      add_job(run[i] * 4 + 1, 64);
    end
    wait_todo(4000);
    hold_last_queue = queues[0];
    foreach (queues[i])
      add_job(queues[i], 64);
    wait_engine(queues[0], 3, 2000);
    wait_core(150);

    // same pkt_clk phase at the first release as in the posted refill cases
    do begin
      @(posedge pkt_clk);
      phase = $realtime - core_edge_time - (30 + requested.size() + offsets[0]) * core_period;
      phase = phase - pkt_period * $floor(phase / pkt_period);
    end while (phase < 0.6 || phase >= 0.9);

    // counts, a frame, 30 cycles without a request, then r
    @(posedge core_clk);
    r = cyc + 32 + requested.size();
    idle_before = m.idle_words[target];
    bound_before = m.bound_idle[target];
    map_mode = MAP_SCRIPT;
    foreach (requested[i])
      script_cycle(0, -1, requested[i], MAX_COUNT);
    script_cycle(1, -1);
    for (int t = -30; t < 40; t++)
      script_cycle(0, t >= 0 ? target : t == -1 ? 43 : t == -2 ? 42 : (t >= -16 && t < -6) ? run[(t + 16) / 2] : -1);
    foreach (queues[i]) begin
      while (cyc < r + offsets[i] - 3)
        @(posedge core_clk);
      hold_last_queue = i + 1 < queues.size() ? queues[i + 1] : -1;
    end
    wait_script();
    wait_core(20);
    $display("RESULT posted backlog: class 0 packets stored at r-21, r-17, r-13 and r-9 (r %0d), container 20 gave %0d idle words, %0d at binding boundaries, classes started%s",
             r, m.idle_words[target] - idle_before, m.bound_idle[target] - bound_before, class_runs(target, 0, 4));

    send_backlog(others);
    drain(10 * frame_length);
    check_counters("posted backlog");
    check_quiet("posted backlog");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "single": begin
        test_single();
        test_rounds();
        deferred_race();
      end
      "frames": test_frames();
      "ingress": begin
        test_ingress();
        test_links();
        test_link_overflow();
      end
      "resync": begin
        test_resync();
        test_upper_allowances();
      end
      "resets": begin
        test_resets();
        test_reset_sweep();
        test_pkt_hold();
        reset_deferred();
        test_mode_capture();
      end
      "model": test_model();
      "return_fifo": test_return_fifo();
      "take_wait": begin
        test_take_wait();
        test_refill_boundary();
        test_posted_refill();
        test_posted_deficit();
      end
      "quanta": begin
        test_quanta();
        test_quantum_forgive();
        test_deficit_wrap();
      end
      "turn_end": begin
        test_turn_end();
        test_turn_deficit();
        test_rr_order();
        test_cleared_debt();
      end
      "turn_deficit": test_turn_deficit();
      "rr_order": test_rr_order();
      "link_overflow": test_link_overflow();
      "lookahead_burst": test_lookahead_burst();
      "deferred_race": deferred_race();
      "lookahead_rounds": test_lookahead_rounds();
      "reset_deferred": reset_deferred();
      "test_mode_capture": test_mode_capture();
      "lookahead_bursts": bursts_with_lookaheads();
      "bank_burst": test_bank_burst();
      "promotion_stream": test_promotion_stream();
      "reset_skew": test_reset_skew();
      "quantum_forgive": test_quantum_forgive();
      "deficit_wrap": test_deficit_wrap();
      "refill_boundary": test_refill_boundary();
      "refill_busy": test_refill_busy();
      "refill_full": test_refill_full();
      "posted_refill": test_posted_refill();
      "posted_deficit": test_posted_deficit();
      "posted_backlog": test_posted_backlog();
      default: tb_fail($sformatf("no run named %s", test_name));
    endcase
  endtask
