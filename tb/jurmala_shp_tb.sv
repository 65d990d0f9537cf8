`timescale 1ns / 1ps

module jurmala_shp_tb;

  import shp_tb_pkg::*;
  import shp_ref_pkg::*;

  // engine job kinds
  localparam int JOB_NORMAL = 0;
  localparam int JOB_BROKEN = 1;
  localparam int JOB_STRAY = 2;
  localparam int JOB_LONG = 3;
  localparam int JOB_UNSERVED = 4;

  // mapper modes
  localparam int MAP_IDLE = 0;
  localparam int MAP_CALENDAR = 1;
  localparam int MAP_SCRIPT = 2;

  // engine generators
  localparam int GEN_OFF = 0;
  localparam int GEN_DEADLINE = 1;
  localparam int GEN_KEEP = 2;

  typedef struct {
    int queue;
    int bytes;
    int kind;
    int cut;
    int gap;
  } job_t;

  typedef struct {
    bit frame;
    bit request;
    int request_container;
    bit count;
    int count_container;
    int count_words;
  } map_input_t;

  // clocks and ports
  realtime core_period = 1.2214;
  realtime pkt_period = 1.1111;
  realtime reg_period = 5.0;

  logic core_clk = 0;
  logic pkt_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic pkt_rst_n = 0;
  logic reg_rst_n = 0;

  logic ing_valid = 0;
  logic ing_sop = 0;
  logic ing_eop = 0;
  logic [3:0] ing_bytes = 0;
  logic [7:0] ing_queue = 0;
  logic [127:0] ing_data = 0;
  logic ing_ready;
  logic cred_valid;
  logic cred_init;
  logic [7:0] cred_queue;
  logic [9:0] cred_cells;

  logic map_req_valid = 0;
  logic [5:0] map_req_container = 0;
  logic map_cnt_valid = 0;
  logic [5:0] map_cnt_container = 0;
  logic [9:0] map_cnt_words = 0;
  logic map_frame = 0;
  logic egr_valid;
  logic egr_idle;
  logic egr_sop;
  logic egr_eop;
  logic [3:0] egr_bytes;
  logic [5:0] egr_container;
  logic [127:0] egr_data;

  logic csr_req = 0;
  logic csr_write = 0;
  logic [11:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  jurmala_shp dut (
    .core_clk          (core_clk),
    .pkt_clk           (pkt_clk),
    .reg_clk           (reg_clk),
    .core_rst_n        (core_rst_n),
    .pkt_rst_n         (pkt_rst_n),
    .reg_rst_n         (reg_rst_n),
    .ing_valid         (ing_valid),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_bytes         (ing_bytes),
    .ing_queue         (ing_queue),
    .ing_data          (ing_data),
    .ing_ready         (ing_ready),
    .cred_valid        (cred_valid),
    .cred_init         (cred_init),
    .cred_queue        (cred_queue),
    .cred_cells        (cred_cells),
    .map_req_valid     (map_req_valid),
    .map_req_container (map_req_container),
    .map_cnt_valid     (map_cnt_valid),
    .map_cnt_container (map_cnt_container),
    .map_cnt_words     (map_cnt_words),
    .map_frame         (map_frame),
    .egr_valid         (egr_valid),
    .egr_idle          (egr_idle),
    .egr_sop           (egr_sop),
    .egr_eop           (egr_eop),
    .egr_bytes         (egr_bytes),
    .egr_container     (egr_container),
    .egr_data          (egr_data),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  shp_ref_model m = new();
  string test_name = "workload";
  // faults put into the bench's own view (+inject=NAME), to see its checks fail
  string inject = "";
  bit injected;
  int unsigned seed = 1;
  int tb_errors;
  bit checks_on;
  realtime watchdog_ns = 60000.0;

  function automatic void tb_fail(string text);
    tb_errors++;
    if (tb_errors <= 30)
      $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // stop early once the run has clearly failed, or once an injected store fault has had its time
  always @(posedge reg_clk)
    if (tb_errors + m.errors + store_errors > 200) begin
      $display("too many errors, run stopped");
      finish_run();
    end else if (store_stop) begin
      $display("store fault injected, run stopped");
      finish_run();
    end

  // clocks
  initial begin
    #(0.37);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(0.11);
    forever #(pkt_period / 2) pkt_clk = ~pkt_clk;
  end

  initial begin
    #(1.73);
    forever #(reg_period / 2) reg_clk = ~reg_clk;
  end

  // shared state
  int cyc;
  realtime core_edge_time;
  int pkt_cyc;
  int egress_ignore_until;
  answer_t pipe[16];
  int figure_start = -1;
  int figure_end = -1;
  longint figure_cycles;
  longint figure_words;
  longint figure_starved;
  longint figure_late;
  longint budget_waits;
  longint buffer_waits;
  realtime core_fall_time = -1.0;
  realtime pkt_fall_time = -1.0;
  int resyncs_awaited;
  bit in_resync;
  bit ingress_closed = 1;
  realtime closed_time;
  bit core_quiet;
  bit resync_cut;
  realtime loose_until;
  realtime absolute_time[QUEUES];
  int absolute_cycle[QUEUES];
  int absolute_value[QUEUES];
  int sent_at_absolute[QUEUES];
  realtime core_release_time;
  longint ready_low_cycles;
  longint ready_falls;
  longint skid_words;
  bit ready_seen;

  // progress every 5 us with +progress
  initial
    if ($test$plusargs("progress"))
      forever begin
        #(5000.0);
        $display("progress %0t cycle %0d", $realtime, cyc);
      end

  // mapper state
  int map_mode = MAP_IDLE;
  bit frames_on = 1;
  int frame_length = FRAME;
  int frame_pos;
  int frame_index;
  int slot_container[80];
  bit auto_counts;
  int count_this[64];
  int count_next[64];
  int count_slot[FRAME];
  int request_order[FRAME];
  int slot_pointer;
  map_input_t script[$];

  // engine state
  bit eng_enable = 1;
  int eng_gap_percent;
  bit eng_open;
  int eng_id = -1;
  int eng_queue;
  int eng_words;
  int eng_bytes;
  int eng_index;
  int eng_kind;
  int eng_cut;
  bit eng_abandoned;
  bit eng_tail;
  int eng_skid;
  int hold_last_queue = -1;
  int last_ingress;
  job_t todo[$];
  int gen_mode = GEN_OFF;
  int gen_rate[64];
  int gen_low[64];
  int gen_high[64];
  int gen_size[64];
  int gen_classes[64];
  int gen_class_pointer[64];
  int gen_horizon = 500;
  int keep_queue[$];
  int keep_depth[$];
  int keep_low[$];
  int keep_high[$];
  int keep_pointer;

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // mapper calendar
  function automatic void plan_next_counts();
    int low_slots[4];
    for (int c = 0; c < 64; c++)
      count_next[c] = 0;
    if (auto_counts) begin
      int total = 0;
      for (int c = 0; c < m.containers; c++) begin
        int want = m.backlog_words[c] - count_this[c] + 4;
        want = max_int(0, min_int(want, MAX_COUNT - total));
        if (m.backlog_words[c] == 0)
          want = 0;
        count_next[c] = want;
        total += want;
      end
    end else begin
      // four slots of the 80 carry 11 words and the rest 12, so a frame holds 956
      for (int j = 0; j < 4; j++)
        low_slots[j] = (frame_index * 7 + j * 20) % 80;
      for (int s = 0; s < 80; s++)
        if (slot_container[s] >= 0) begin
          int words = 12;
          for (int j = 0; j < 4; j++)
            if (low_slots[j] == s)
              words = 11;
          count_next[slot_container[s]] += words;
        end
    end
    for (int i = 0; i < FRAME; i++)
      count_slot[i] = -1;
    for (int c = 0; c < 64; c++)
      if (count_next[c] > 0)
        count_slot[(40 + c * 13) % (frame_length - 40)] = c;
  endfunction

  function automatic void plan_frame();
    int remaining[64];
    int slots;
    int list[80];
    slots = 0;
    if (auto_counts) begin
      for (int c = 0; c < m.containers && slots < 80; c++)
        list[slots++] = c;
    end else
      for (int s = 0; s < 80; s++)
        if (slot_container[s] >= 0)
          list[slots++] = slot_container[s];
    for (int c = 0; c < 64; c++)
      remaining[c] = count_this[c];
    for (int i = 0; i < frame_length; i++) begin
      request_order[i] = -1;
      for (int t = 0; t < slots; t++) begin
        int c = list[(slot_pointer + t) % slots];
        if (remaining[c] > 0) begin
          request_order[i] = c;
          remaining[c]--;
          slot_pointer = (slot_pointer + t + 1) % slots;
          break;
        end
      end
    end
  endfunction

  function automatic void calendar_start();
    frame_pos = 0;
    frame_index = 0;
    slot_pointer = 0;
    for (int c = 0; c < 64; c++) begin
      count_this[c] = 0;
      count_next[c] = 0;
    end
    map_mode = MAP_CALENDAR;
  endfunction

  function automatic map_input_t calendar_step();
    map_input_t in;
    in = '{default: 0};
    if (frame_pos == 0) begin
      in.frame = frames_on;
      for (int c = 0; c < 64; c++)
        count_this[c] = count_next[c];
      frame_index++;
      plan_frame();
      plan_next_counts();
    end
    if (request_order[frame_pos] >= 0) begin
      in.request = 1;
      in.request_container = request_order[frame_pos];
    end
    if (count_slot[frame_pos] >= 0) begin
      in.count = 1;
      in.count_container = count_slot[frame_pos];
      in.count_words = count_next[count_slot[frame_pos]];
    end
    frame_pos = (frame_pos + 1) % frame_length;
    return in;
  endfunction

  // core side: egress check and mapper inputs
  always @(posedge core_clk) begin
    answer_t a;
    map_input_t in;
    int code;
    cyc = cyc + 1;
    core_edge_time = $realtime;
    m.now_cycle = cyc;

    a = pipe[(cyc + 9) & 15];
    if (checks_on && cyc >= egress_ignore_until)
      m.answer(a, egr_valid, egr_idle, egr_sop, egr_eop, egr_bytes, egr_container, egr_data);
    if (cyc >= figure_start && cyc < figure_end) begin
      figure_cycles++;
      if (egr_valid === 1'b1 && egr_idle === 1'b0)
        figure_words++;
      if (egr_valid === 1'b1 && egr_idle === 1'b1 && m.backlog_words[egr_container] == 0)
        figure_starved++;
      if (egr_valid === 1'b1 && egr_idle === 1'b1 && m.backlog_words[egr_container] > 0)
        figure_late++;
    end

    in = '{default: 0};
    case (map_mode)
      MAP_CALENDAR: in = calendar_step();
      MAP_SCRIPT:
        if (script.size() > 0)
          in = script.pop_front();
      default: ;
    endcase
    map_frame <= in.frame;
    map_req_valid <= in.request;
    map_req_container <= in.request ? 6'(in.request_container) : 6'(rnd());
    map_cnt_valid <= in.count;
    map_cnt_container <= in.count ? 6'(in.count_container) : 6'(rnd());
    map_cnt_words <= in.count ? 10'(in.count_words) : 10'(rnd());
    if (in.frame)
      m.frame(cyc);
    code = in.request ? m.request(cyc, in.request_container) : ANSWER_NONE;
    if (in.count)
      m.count(cyc, in.count_container, in.count_words);
    pipe[cyc & 15] = '{in.request, code, in.request_container, cyc};
  end

  // engine: packet generation
  function automatic bit credit_allows(int queue, int cells);
    return m.served_queue(queue) && m.engine_credit_valid[queue] && m.engine_credit[queue] >= cells
           && m.outstanding() + cells <= CELLS;
  endfunction

  function automatic bit generate_job(output job_t job);
    job = '{default: 0};
    // the next packet goes to the container that runs dry first, counting the time to send and store it
    if (gen_mode == GEN_DEADLINE) begin
      int best = -1;
      longint best_time = gen_horizon;
      for (int c = 0; c < m.containers; c++)
        if (gen_rate[c] > 0) begin
          longint t;
          if (gen_size[c] == 0)
            gen_size[c] = rnd_range(gen_low[c], gen_high[c]);
          t = longint'(m.backlog_words[c]) * FRAME / gen_rate[c] - packet_bytes_to_words(gen_size[c]) - m.bound;
          if (t < best_time) begin
            best_time = t;
            best = c;
          end
        end
      if (best < 0)
        return 0;
      job.bytes = gen_size[best];
      for (int t = 0; t < 4; t++) begin
        int k = (gen_class_pointer[best] + t) % 4;
        if (gen_classes[best][k] && credit_allows(best * 4 + k, packet_cells(packet_bytes_to_words(job.bytes)))) begin
          job.queue = best * 4 + k;
          gen_class_pointer[best] = k + 1;
          gen_size[best] = 0;
          return 1;
        end
      end
      budget_waits++;
      if (m.outstanding() + packet_cells(packet_bytes_to_words(job.bytes)) > CELLS)
        buffer_waits++;
      return 0;
    end
    if (gen_mode == GEN_KEEP) begin
      for (int t = 0; t < keep_queue.size(); t++) begin
        int i = (keep_pointer + t) % keep_queue.size();
        int q = keep_queue[i];
        if (m.waiting[q].size() < keep_depth[i]) begin
          job.queue = q;
          job.bytes = rnd_range(keep_low[i], keep_high[i]);
          if (credit_allows(q, packet_cells(packet_bytes_to_words(job.bytes)))) begin
            keep_pointer = i + 1;
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void engine_start();
    job_t job;
    int cells;
    bit from_todo = todo.size() > 0;
    if (from_todo && todo[0].gap > 0) begin
      todo[0].gap--;
      return;
    end
    if (from_todo)
      job = todo[0];
    else if (!generate_job(job))
      return;
    eng_words = job.kind == JOB_LONG ? 520 : packet_bytes_to_words(job.bytes);
    cells = packet_cells(eng_words);
    if (job.kind == JOB_NORMAL && !credit_allows(job.queue, cells)) begin
      budget_waits++;
      return;
    end
    if (from_todo)
      void'(todo.pop_front());
    eng_queue = job.queue;
    eng_bytes = job.kind == JOB_LONG ? eng_words * 16 : job.bytes;
    eng_kind = job.kind;
    eng_cut = job.cut;
    eng_index = 0;
    eng_open = 1;
    eng_abandoned = 0;
    eng_tail = 0;
    if (job.kind == JOB_STRAY) begin
      eng_id = -1;
      m.protocol_errors++;
    end else
      eng_id = m.new_packet(eng_queue, eng_words, eng_bytes, job.kind == JOB_BROKEN);
    if ((job.kind == JOB_NORMAL || job.kind == JOB_BROKEN) && m.served_queue(eng_queue)
        && m.engine_credit_valid[eng_queue])
      m.engine_credit[eng_queue] -= cells;
    if (pkt_rst_n !== 1'b1 || core_rst_n !== 1'b1)
      engine_reset_hit();
  endfunction

  function automatic void engine_reset_hit();
    if (eng_open && !eng_abandoned && eng_kind != JOB_STRAY) begin
      eng_abandoned = 1;
      m.abandon(eng_id);
    end
  endfunction

  function automatic void engine_word();
    bit last = eng_index == eng_words - 1;
    int ingress;
    ing_valid <= 1'b1;
    ing_sop <= eng_index == 0 && eng_kind != JOB_STRAY;
    ing_eop <= last;
    ing_bytes <= last ? 4'(eng_bytes % 16) : 4'(rnd());
    ing_queue <= eng_index == 0 ? 8'(eng_queue) : 8'(rnd());
    ing_data <= eng_id >= 0 ? word_data(eng_id, eng_index, eng_queue) : {rnd(), rnd(), rnd(), rnd()};
    ingress = max_int(cyc + 2, last_ingress + 1);
    last_ingress = ingress;
    if (eng_id >= 0 && !eng_abandoned)
      m.word_sent(eng_id, ingress);
    if (eng_abandoned && pkt_rst_n === 1'b1 && core_rst_n === 1'b1 && !ingress_closed)
      eng_tail = 1;
    eng_index++;
    if (last) begin
      eng_open = 0;
      // the block resyncs once the rest of a packet cut by a reset is discarded
      if (eng_tail)
        expect_resync();
    end else if (eng_cut > 0 && eng_index == eng_cut) begin
      m.abandon(eng_id);
      m.protocol_errors++;
      eng_open = 0;
    end
  endfunction

  function automatic void expect_resync();
    resyncs_awaited++;
    m.loose = 1;
  endfunction

  // bad input: the first return outside a resync window, of a queue that is not withheld, is held back and lost once
  // it is due. A window that opens before then gets it late, because the resync could replace it, and the next
  // return is held instead.
  bit held_return;
  int held_queue;
  int held_cells;
  realtime held_due;

  // bad input: a return that the window owes, its packet having left well after the last absolute value of its queue
  function automatic bit owed_in_window(int queue, int cells);
    if (!m.loose || in_resync || resyncs_awaited > 0 || m.excess_allowed[queue])
      return 0;
    foreach (m.returns[i])
      if (m.returns[i].queue == queue && m.returns[i].cells == cells)
        return m.returns[i].left >= absolute_time[queue] + 100.0;
    return 0;
  endfunction

  // end of the relaxed window: returns for packets counted in an absolute value are not sent
  function automatic void close_loose_window();
    for (int i = m.returns.size() - 1; i >= 0; i--)
      if (m.returns[i].left < absolute_time[m.returns[i].queue] + 100.0)
        m.returns.delete(i);
    foreach (m.loose_passed[i])
      if (m.loose_passed[i].left >= absolute_time[m.loose_passed[i].queue] + 100.0
          && !m.excess_allowed[m.loose_passed[i].queue])
        m.fail($sformatf("credit return for packet %0d of queue %0d missing, a packet that left after it was returned first",
                         m.loose_passed[i].id, m.loose_passed[i].queue));
    m.loose_passed.delete();

    // a return that the window gave to a packet counted in an absolute value may have been for a later packet of
    // the same queue and size, which then gets no further return
    foreach (m.returns[i])
      for (int j = 0; j < m.loose_matched.size(); j++)
        if (m.loose_matched[j].queue == m.returns[i].queue && m.loose_matched[j].cells == m.returns[i].cells
            && m.loose_matched[j].left < absolute_time[m.returns[i].queue] + 100.0
            && m.loose_matched[j].arrived >= m.returns[i].left) begin
          m.returns[i].optional = 1;
          m.loose_twins++;
          m.loose_matched.delete(j);
          break;
        end
    m.loose_matched.delete();
    m.window_clear();
    m.loose = 0;
  endfunction

  // packet side: engine, credit port and ready checks
  always @(posedge pkt_clk) begin
    bit may;
    pkt_cyc++;
    // a message in the first cycles of a reset was sent before it
    if (checks_on && !((core_fall_time >= 0 && $realtime - core_fall_time <= 4 * pkt_period)
                       || (pkt_fall_time >= 0 && $realtime - pkt_fall_time <= 2 * pkt_period))) begin
      if (cred_valid === 1'b1) begin
        if (cred_init === 1'b1) begin
          absolute_time[cred_queue] = $realtime;
          absolute_cycle[cred_queue] = cyc;
          absolute_value[cred_queue] = cred_cells;
          sent_at_absolute[cred_queue] = eng_open && eng_queue == cred_queue ? eng_index : -1;
          if (cred_queue == 0) begin
            in_resync = 1;
            core_quiet = 0;
            resync_cut = 0;
          end else if (resync_cut && (pkt_fall_time < 0 || $realtime - pkt_fall_time > 2 * pkt_period)
                       && (core_fall_time < 0 || $realtime - core_fall_time > 4 * pkt_period))
            tb_fail($sformatf("resync message for queue %0d after a reset", cred_queue));
        end else if (core_quiet && $realtime - core_fall_time > 4 * pkt_period)
          tb_fail("credit return after a core reset");
        if (inject == "lost_return" && !injected && !held_return && cred_init === 1'b0 && !m.loose
            && !m.excess_allowed[cred_queue]) begin
          held_return = 1;
          held_queue = cred_queue;
          held_cells = cred_cells;
          held_due = $realtime;
          foreach (m.returns[i])
            if (m.returns[i].queue == cred_queue) begin
              held_due = m.returns[i].due;
              break;
            end
        end else if (inject == "window_return" && !injected && cred_init === 1'b0 && owed_in_window(cred_queue, cred_cells))
          injected = 1;
        else
          m.credit_message(cred_init, cred_queue, cred_cells, eng_open && !eng_abandoned ? eng_id : -1, $realtime);
        if (inject == "extra_return" && !injected && cred_init === 1'b0 && !m.loose) begin
          injected = 1;
          m.credit_message(cred_init, cred_queue, cred_cells, eng_open && !eng_abandoned ? eng_id : -1, $realtime);
        end
        if (cred_init === 1'b1 && cred_queue == 255) begin
          in_resync = 0;
          ingress_closed = 0;
          if (resyncs_awaited > 0)
            resyncs_awaited--;
          if (resyncs_awaited == 0)
            loose_until = $realtime + 200.0;
        end
      end else if ({cred_valid, cred_init, cred_queue, cred_cells} !== '0)
        tb_fail($sformatf("credit port: valid %b init %b queue %0d cells %0d", cred_valid, cred_init, cred_queue,
                          cred_cells));
      if (cred_valid === 1'b1 && pkt_rst_n !== 1'b1 && $realtime - pkt_fall_time > 2 * pkt_period)
        tb_fail("credit message during a packet reset");
      if (ing_ready !== 1'b0 && ing_ready !== 1'b1)
        tb_fail("ing_ready unknown");
      if (ing_ready === 1'b1 && (in_resync || (ingress_closed && $realtime - closed_time > 4 * pkt_period) || (pkt_rst_n !== 1'b1 && $realtime - pkt_fall_time > 2 * pkt_period)
                                 || (core_rst_n !== 1'b1 && $realtime - core_fall_time > 4 * pkt_period)))
        tb_fail("ing_ready high during a reset or resync");
      if (ing_ready === 1'b1)
        ready_seen = 1;
      if (ing_ready === 1'b0 && ready_seen) begin
        ready_falls++;
        ready_seen = 0;
      end
      if (ing_ready === 1'b0)
        ready_low_cycles++;
      if (held_return && m.loose) begin
        held_return = 0;
        m.credit_message(1'b0, held_queue, held_cells, -1, $realtime);
      end else if (held_return && $realtime > held_due) begin
        held_return = 0;
        injected = 1;
      end
      if (m.loose && resyncs_awaited == 0 && pkt_rst_n === 1'b1 && core_rst_n === 1'b1 && $realtime > loose_until)
        close_loose_window();
      m.check_return_age($realtime);
      if ((pkt_cyc & 7) == 0 && !m.loose && !in_resync && resyncs_awaited == 0 && pkt_rst_n === 1'b1
          && core_rst_n === 1'b1)
        m.check_credit_bounds($realtime, eng_open ? eng_queue : -1);
    end

    // skid words only in the four cycles after the first low sample, whether or not the engine uses them
    if (ing_ready === 1'b1)
      eng_skid = 4;
    may = eng_enable && (ing_ready === 1'b1 || eng_skid > 0) && !chance(eng_gap_percent)
          && !(eng_open && eng_queue == hold_last_queue && eng_index == eng_words - 1);
    if (ing_ready !== 1'b1 && eng_skid > 0)
      eng_skid--;
    ing_valid <= 1'b0;
    ing_sop <= 1'b0;
    ing_eop <= 1'b0;
    ing_bytes <= 4'(rnd());
    ing_queue <= 8'(rnd());
    ing_data <= '0;
    if (may && !eng_open)
      engine_start();
    if (may && eng_open) begin
      engine_word();
      if (ing_ready !== 1'b1)
        skid_words++;
    end
  end

  // register port checks
  bit ack_before;
  realtime reg_fall_time = -1.0;

  always @(negedge reg_rst_n)
    reg_fall_time = $realtime;

  always @(posedge reg_clk) begin
    if (checks_on && reg_rst_n !== 1'b1 && $realtime - reg_fall_time > 2 * reg_period
        && {csr_ack, csr_rdata} !== '0)
      tb_fail("register port active during a register reset");
    if (checks_on && reg_rst_n === 1'b1) begin
      if (csr_ack === 1'b1) begin
        if (csr_req !== 1'b1)
          tb_fail("csr_ack without a request");
        if (ack_before)
          tb_fail("csr_ack high for two cycles");
      end else if (csr_ack !== 1'b0 || csr_rdata !== 32'd0)
        tb_fail($sformatf("register port idle with ack %b rdata %h", csr_ack, csr_rdata));
    end
    ack_before = csr_ack === 1'b1;
  end

  // register access
  int csr_timeout = 400;
  int selected_queue;
  bit csr_fast;

  // tasks drive just after an edge and read the outputs of the cycle that edge began
  task automatic reg_step();
    @(posedge reg_clk);
    #(0.1);
  endtask

  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited = 0;
    done = 0;
    rdata = 0;
    if (!csr_fast)
      reg_step();
    while (reg_rst_n !== 1'b1)
      reg_step();
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? wdata : rnd();
    forever begin
      reg_step();
      if (reg_rst_n !== 1'b1) begin
        csr_req = 1'b0;
        return;
      end
      if (csr_ack === 1'b1)
        break;
      waited++;
      if (waited > csr_timeout) begin
        tb_fail($sformatf("no acknowledge for the access to 0x%03h", address));
        csr_req = 1'b0;
        reg_step();
        return;
      end
    end
    rdata = csr_rdata;
    done = 1;
    if (write && rdata !== 32'd0)
      tb_fail($sformatf("write to 0x%03h acknowledged with rdata %h", address, rdata));
    reg_step();
    csr_req = 1'b0;
    reg_step();
    csr_write = 1'(rnd());
    csr_addr = 12'(rnd());
    csr_wdata = rnd();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    // a resync that runs meanwhile may send the old or the new allowance, and the lower of the two bounds the payoff
    if (address >= REG_ALLOWANCE0 && address < REG_ALLOWANCE0 + 4) begin
      if (data[9:0] > m.allowance[address - REG_ALLOWANCE0])
        m.allowance[address - REG_ALLOWANCE0] = data[9:0];
      if (data[9:0] < m.allowance_limit[address - REG_ALLOWANCE0])
        m.allowance_limit[address - REG_ALLOWANCE0] = data[9:0];
      m.track_allowance();
    end
    csr_access(1'b1, address, data, unused, done);
    if (done) begin
      if (address >= REG_ALLOWANCE0 && address < REG_ALLOWANCE0 + 4) begin
        m.allowance[address - REG_ALLOWANCE0] = data[9:0];
        m.allowance_limit[address - REG_ALLOWANCE0] = data[9:0];
        m.track_allowance();
      end
      if (address == REG_QUANTUM)
        m.quantum_written(selected_queue, inject == "quantum" && (selected_queue & 3) == 3 ? 16 * data[13:0] : data[13:0]);
      if (address == REG_QUEUE_SELECT)
        selected_queue = data[7:0];
      if (address == REG_PROTOCOL_ERRORS)
        m.protocol_errors = 0;
      if (address == REG_COUNT_OVERRUNS)
        m.overruns = 0;
      if (address == REG_DROPPED_CREDIT)
        m.dropped_credit = 0;
      if (address == REG_DROPPED_PACKETS)
        m.dropped_packets = 0;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    csr_access(1'b0, address, 0, data, done);
  endtask

  task automatic reg_expect(input logic [11:0] address, input longint value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== 32'(value))
      tb_fail($sformatf("%s: register 0x%03h reads %0d, expected %0d", what, address, data, value));
  endtask

  function automatic longint saturate(longint value);
    return value > 65535 ? 65535 : value;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // resync on command, then wait for the open ingress
  task automatic resync_and_wait();
    logic [31:0] status;
    int seen = m.resyncs_seen;
    int polls = 0;
    expect_resync();
    reg_write(REG_COMMAND, 1);
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status[1] || !status[2] || m.resyncs_seen == seen) && polls < 200);
    if (polls >= 200)
      tb_fail("resync did not complete");
  endtask

  task automatic bring_up(int a0, int a1, int a2, int a3);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      tb_fail($sformatf("STATUS after reset reads %h", data));
    reg_read(REG_CONTAINERS, data);
    if (data < 48 || data > 64)
      tb_fail($sformatf("CONTAINERS reads %0d", data));
    m.containers = data;
    reg_write(REG_ALLOWANCE0, a0);
    reg_write(REG_ALLOWANCE0 + 1, a1);
    reg_write(REG_ALLOWANCE0 + 2, a2);
    reg_write(REG_ALLOWANCE0 + 3, a3);
    resync_and_wait();
  endtask

  // resets
  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    m.reset_core();
    for (int i = 0; i < 16; i++)
      pipe[i].active = 0;
    egress_ignore_until = cyc + 3;
    m.zero_until = 32'h7fff_ffff;
    m.blind_until = 32'h7fff_ffff;
    m.loose = 1;
    resyncs_awaited = 1;
    in_resync = 0;
    ingress_closed = 1;
    closed_time = $realtime;
    core_quiet = 1;
    resync_cut = 1;
    engine_reset_hit();
    selected_queue = 0;
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    m.zero_until = cyc + 250;
    m.blind_until = cyc + 272;
  endtask

  task automatic pkt_reset_fall();
    pkt_rst_n = 1'b0;
    pkt_fall_time = $realtime;
    m.reset_packet(cyc);
    m.loose = 1;
    resyncs_awaited = 1;
    in_resync = 0;
    ingress_closed = 1;
    closed_time = $realtime;
    resync_cut = 1;
    engine_reset_hit();
  endtask

  task automatic pkt_reset_rise();
    pkt_rst_n = 1'b1;
  endtask

  task automatic reset_pulse(bit core, bit pkt, bit regs, realtime length);
    if (core)
      core_reset_fall();
    if (pkt)
      pkt_reset_fall();
    if (regs)
      reg_rst_n = 1'b0;
    #(length);
    if (core)
      core_reset_rise();
    if (pkt)
      pkt_reset_rise();
    if (regs)
      reg_rst_n = 1'b1;
  endtask

  // traffic helpers
  task automatic wait_drained(int limit_cycles);
    int waited = 0;
    while ((m.held_total() > 0 || eng_open || todo.size() > 0) && waited < limit_cycles) begin
      wait_core(100);
      waited += 100;
    end
    if (waited >= limit_cycles) begin
      tb_fail($sformatf("traffic did not drain, %0d cells held", m.held_total()));
      for (int q = 0; q < QUEUES; q++)
        if (m.held_cells(q) > 0)
          $display("queue 0x%02h holds %0d cells, credit of its container %0d", q, m.held_cells(q), m.credit[q >> 2]);
    end
  endtask

  task automatic drain(int limit_cycles);
    gen_mode = GEN_OFF;
    auto_counts = 1;
    if (map_mode != MAP_CALENDAR)
      calendar_start();
    wait_drained(limit_cycles);
  endtask

  // nothing held: every cell free and every credit home
  task automatic check_quiet(string what);
    wait_core(400);
    reg_expect(REG_FREE_CELLS, CELLS, {what, ": free cells"});
    for (int q = 0; q < QUEUES; q++) begin
      int want = m.served_queue(q) ? m.allowance_sent[q] : 0;
      if (!m.engine_credit_valid[q])
        tb_fail($sformatf("%s: queue %0d never got an absolute credit", what, q));
      else if (m.engine_credit[q] != want)
        tb_fail($sformatf("%s: queue %0d credit %0d, allowance %0d", what, q, m.engine_credit[q], want));
    end
    for (int i = m.returns.size() - 1; i >= 0; i--)
      if (m.excess_allowed[m.returns[i].queue] || m.returns[i].optional)
        m.returns.delete(i);
    if (m.returns.size() > 0)
      tb_fail($sformatf("%s: %0d credit returns missing", what, m.returns.size()));
  endtask

  task automatic check_counters(string what);
    wait_core(300);
    reg_expect(REG_PROTOCOL_ERRORS, saturate(m.protocol_errors), {what, ": protocol errors"});
    reg_expect(REG_COUNT_OVERRUNS, saturate(m.overruns), {what, ": count overruns"});
    if (m.dropped_credit_known)
      reg_expect(REG_DROPPED_CREDIT, saturate(m.dropped_credit), {what, ": dropped credit"});
    reg_expect(REG_DROPPED_PACKETS, saturate(m.dropped_packets), {what, ": dropped packets"});
    reg_expect(REG_PARITY_ERRORS, 0, {what, ": parity errors"});
  endtask

  task automatic clear_counters();
    reg_write(REG_PROTOCOL_ERRORS, 0);
    reg_write(REG_COUNT_OVERRUNS, 0);
    reg_write(REG_DROPPED_CREDIT, 0);
    reg_write(REG_DROPPED_PACKETS, 0);
    reg_write(REG_PARITY_ERRORS, 32'hffff_ffff);
  endtask

  task automatic set_quantum(int queue, int bytes);
    logic [31:0] data;
    reg_write(REG_QUEUE_SELECT, queue);
    reg_write(REG_QUANTUM, bytes);
    reg_read(REG_QUANTUM, data);
    if (data !== 32'(bytes & 16'h3fff))
      tb_fail($sformatf("QUANTUM of queue %0d reads %0d after writing %0d", queue, data, bytes));
  endtask

  function automatic void keep(int queue, int depth, int low, int high);
    keep_queue.push_back(queue);
    keep_depth.push_back(depth);
    keep_low.push_back(low);
    keep_high.push_back(high);
  endfunction

  function automatic void keep_clear();
    keep_queue.delete();
    keep_depth.delete();
    keep_low.delete();
    keep_high.delete();
    keep_pointer = 0;
  endfunction

  function automatic void single_calendar(int c);
    for (int s = 0; s < 80; s++)
      slot_container[s] = c;
    auto_counts = 0;
  endfunction

  function automatic void clear_calendar();
    for (int s = 0; s < 80; s++)
      slot_container[s] = -1;
  endfunction

  function automatic void add_job(int queue, int bytes, int kind = JOB_NORMAL, int cut = 0, int gap = 0);
    job_t j;
    j.queue = queue;
    j.bytes = bytes;
    j.kind = kind;
    j.cut = cut;
    j.gap = gap;
    todo.push_back(j);
  endfunction

  task automatic wait_engine(int queue, int index, int limit_cycles);
    int waited = 0;
    while (!(eng_open && eng_queue == queue && eng_index >= index) && waited < limit_cycles) begin
      @(posedge pkt_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      tb_fail($sformatf("engine did not reach word %0d for queue 0x%02h: credit %0d, %0d cells outstanding",
                        index, queue, m.engine_credit[queue], m.outstanding()));
  endtask

  task automatic wait_todo(int limit_cycles);
    int waited = 0;
    while ((todo.size() > 0 || eng_open) && waited < limit_cycles) begin
      wait_core(10);
      waited += 10;
    end
    if (waited >= limit_cycles) begin
      tb_fail($sformatf("engine jobs not sent, %0d cells outstanding", m.outstanding()));
      todo.delete();
    end
  endtask

  function automatic void script_cycle(bit frame, int request, int count_container = -1, int words = 0);
    map_input_t in;
    in = '{default: 0};
    in.frame = frame;
    in.request = request >= 0;
    in.request_container = request >= 0 ? request : 0;
    in.count = count_container >= 0;
    in.count_container = count_container >= 0 ? count_container : 0;
    in.count_words = words;
    script.push_back(in);
  endfunction

  task automatic wait_script();
    while (script.size() > 0)
      wait_core(16);
    wait_core(16);
  endtask

  `include "jurmala_shp_tb_tests.svh"

  // run
  initial begin
    realtime period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("inject=%s", inject))
      ;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    $timeformat(-9, 2, " ns", 10);
    rng_seed(seed);
    m.pkt_period = pkt_period;
    if (inject == "no_limits" || inject == "no_quanta_limit")
      m.quanta_limit_on = 0;
    if (inject == "no_limits")
      m.limit_window = 0;
    if (inject == "order")
      m.order_fault = 1;
    clear_calendar();
    for (int q = 0; q < QUEUES; q++)
      absolute_time[q] = -1000.0;
    m.loose = 1;
    resyncs_awaited = 1;

    // all three resets from time zero
    #(45.0);
    core_reset_rise();
    #(3.0);
    reg_rst_n = 1'b1;
    #(2.0);
    pkt_reset_rise();
    checks_on = 1;
    fork
      begin
        while ($realtime < watchdog_ns)
          #(500.0);
        tb_fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    run_test();
    finish_run();
  end

  function automatic void finish_run();
    int errors = tb_errors + m.errors + store_errors;
    $display("RESULT test %s seed %0d cycles %0d boundaries %0d class0 binding %0d drr checks %0d",
             test_name, seed, cyc, m.boundaries, m.class0_binding, m.drr_checks);
    $display("RESULT valid words %0d returns %0d absolutes %0d resyncs %0d ready falls %0d skid words %0d",
             m.valid_words, m.returns_seen, m.absolutes_seen, m.resyncs_seen, ready_falls, skid_words);
    $display("RESULT round-robin orders checked %0d, open %0d, free %0d, credit bound checks %0d, idle words after a reported one %0d",
             m.order_checks, m.order_open, m.order_free, m.bound_checks, m.idle_repeats);
    $display("RESULT returns in resync windows %0d, packets passed over by a later return %0d, returns left open by one of the same size %0d",
             m.loose_returns, m.loose_passed_count, m.loose_twins);
    $display("RESULT returns in resync windows behind their queue's absolute message %0d, out of egress order %0d",
             m.window_ordered, m.window_late);
    $display("RESULT limits exempted %0d boundaries (short packets %0d, payoff %0d, quanta %0d), %0d idle words with a stored packet, %0d class choices",
             m.exempt_boundaries, m.exempt_short, m.exempt_payoff, m.exempt_quanta, m.exempt_idle, m.exempt_choices);
    if (m.class0_lost_age >= 0)
      $display("RESULT oldest class 0 packet at a boundary that it lost outside the limits: stored %0d cycles before the request at %0d of container %0d (B %0d)",
               m.class0_lost_age, m.class0_lost_at, m.class0_lost_container, m.bound);
    else
      $display("RESULT no class 0 packet lost a boundary outside the limits");
    $display("RESULT simulated time %0.1f us", $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
