package shp_ref_pkg;

  import shp_tb_pkg::*;

  typedef struct {
    bit active;
    int code;
    int container;
    int issued;
  } answer_t;

  typedef struct packed {
    int pointer;
    int d1;
    int d2;
    int d3;
  } rr_state_t;

  // answer codes of a request
  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_WORD = 1;
  localparam int ANSWER_EITHER = 2;

  class shp_ref_model;

    int containers = 64;
    int bound = 24;
    int errors;
    int error_print_limit = 30;
    realtime pkt_period = 1.1111;

    // packets and queues
    packet_t packets[$];
    int waiting[QUEUES][$];
    int longest[QUEUES];
    int quantum[QUEUES];
    int backlog_words[64];

    // mapper side, at request time
    int credit[64];
    int pending[64];
    bit credit_known[64];
    bit pending_known[64];
    int zero_until;
    int blind_until;
    longint dropped_credit;
    bit dropped_credit_known;
    int overruns;
    int protocol_errors;
    int dropped_packets;

    // egress side, at answer time
    int current[64];
    int next_index[64];
    int last_start[64];
    longint data_words[64];
    longint idle_words[64];
    longint valid_words;
    longint class_bytes[64][4];
    longint snapshot[64][4][4];
    bit backlogged[64][4];
    int backlog_since[64][4];
    longint boundaries;
    longint class0_binding;
    longint drr_checks;
    longint class_changes;
    int last_class[64];
    int last_id[64];
    int idle_reported[64];
    longint idle_repeats;
    longint bound_idle[64];
    int started_classes[64][$];
    real share_low[64][4][4];
    real share_high[64][4][4];
    int share_start[64][4][4];
    bit share_hold[64];
    int share_hold_class[64];
    int share_hold_left[64];

    // surplus deficit round robin as the interface states it, followed on every container from reset and checked
    // where order_on is set
    // every state that the rule allows is kept, because packets stored near a choice may count either way
    bit order_on[64];
    bit order_synced[64];
    rr_state_t order_states[64][$];
    rr_state_t order_next[$];
    bit order_seen[logic [127:0]];
    int order_picks;
    int order_state_limit = 65536;
    int order_access_cycles = 300;
    int order_class[64];
    int order_packet[64];
    int order_start[64];
    int order_four_left[64];
    bit order_ending[64];
    int order_turn_end[64];
    bit order_fault;
    bit order_faulted;
    longint order_checks;
    longint order_free;
    longint order_open;
    longint order_states_most;
    string order_trace[64];

    // credit port
    int allowance[4];
    int allowance_sent[QUEUES];
    int engine_credit[QUEUES];
    bit engine_credit_valid[QUEUES];
    bit excess_allowed[QUEUES];
    credit_return_t returns[$];
    credit_return_t loose_matched[$];
    credit_return_t loose_passed[$];
    longint loose_returns;
    longint loose_passed_count;
    longint loose_twins;
    // each queue's absolute message in the open window, behind which its returns keep egress order
    realtime window_absolute[QUEUES];
    longint window_ordered;
    longint window_late;
    int resync_next;
    int resyncs_seen;
    bit loose;
    longint returns_seen;
    longint absolutes_seen;
    credit_return_t departed[$];
    bit credit_short[QUEUES];
    bit bound_reported[QUEUES];
    longint bound_checks;

    // limits of the word selection rule: short packets, and the payoff of a lowered allowance
    int now_cycle;
    int limit_window = 1024;
    int last_short_start;
    int allowance_limit[4];
    bit over_now;
    int over_start;
    int over_end;
    int over_end_before;
    longint exempt_boundaries;
    longint exempt_short;
    longint exempt_payoff;
    longint exempt_idle;
    longint exempt_choices;

    // quanta below half the longest packet of their queue
    bit quanta_limit_on = 1;
    longint exempt_quanta;
    longint quanta_idle[64];

    // bursts of starts: a container whose start follows starts of m other containers in the cycles just before it may
    // give up to m idle words in its next 40 requests, and none when m is 0 or 1 (burst_slack tightens it for a bad input)
    bit burst_limit_on;
    int burst_slack;
    int start_cycle[64];
    int start_container[64];
    int burst_size[64];
    int burst_left[64];
    int burst_idle[64];
    longint exempt_burst;

    // the oldest class 0 packet at a boundary that it did not win outside the limits, stored before the request
    int class0_lost_age = -1;
    int class0_lost_container;
    int class0_lost_at;

    function new();
      for (int c = 0; c < 64; c++)
        current[c] = -1;
      last_short_start = -1000000;
      over_start = -1000000;
      over_end = -1000000;
      over_end_before = -1000000;
      reset_core();
      zero_until = 0;
      blind_until = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_print_limit)
        $display("ERROR %0t: %s", $realtime, text);
    endfunction

    function bit served_queue(int queue);
      return (queue >> 2) < containers;
    endfunction

    // every cell that the block may still hold, packets that a packet reset may discard included
    function int held_any(int queue);
      int cells = 0;
      for (int i = 0; i < waiting[queue].size(); i++)
        cells += packet_cells(packets[waiting[queue][i]].words);
      if (current[queue >> 2] >= 0 && packets[current[queue >> 2]].queue == queue)
        cells += packet_cells(packets[current[queue >> 2]].words);
      return cells;
    endfunction

    // called wherever cells held or an allowance register change
    function void track_allowance();
      bit over = 0;
      for (int q = 0; q < QUEUES && !over; q++)
        if (served_queue(q) && held_any(q) > allowance_limit[q & 3])
          over = 1;
      if (over && !over_now) begin
        over_end_before = over_end;
        over_start = now_cycle;
      end
      if (!over && over_now)
        over_end = now_cycle;
      over_now = over;
    endfunction

    // limits in force at a boundary of cycle t: bit 0 short packets, bit 1 payoff of a lowered allowance
    function int limits_at(int t);
      int which = 0;
      if (last_short_start < t && t - last_short_start <= limit_window)
        which |= 1;
      if (t >= over_start && (over_now || t - over_end <= limit_window))
        which |= 2;
      if (t - over_end_before <= limit_window)
        which |= 2;
      return which;
    endfunction

    function void count_exempt(int which);
      exempt_boundaries++;
      if (which & 1)
        exempt_short++;
      if (which & 2)
        exempt_payoff++;
      if (which & 4)
        exempt_quanta++;
    endfunction

    // a quantum under half the longest packet received can leave a new turn without a positive deficit
    // longest is never cleared, because a quantum written lower still meets the packets already stored
    function bit quanta_short(int c);
      for (int k = 1; k < 4; k++)
        if (2 * quantum[c * 4 + k] < longest[c * 4 + k])
          return 1;
      return 0;
    endfunction

    // limits of an idle word at a boundary, with bit 2 for short quanta, which leave a class 0 packet bound
    function int idle_limits(int c, int t);
      int which = limits_at(t);
      if (quanta_limit_on && quanta_short(c) && !ready_packet(c * 4, t))
        which |= 4;
      return which;
    endfunction

    // core reset: everything held is lost
    function void reset_core();
      for (int q = 0; q < QUEUES; q++) begin
        for (int i = 0; i < waiting[q].size(); i++)
          packets[waiting[q][i]].state = PKT_DROPPED;
        waiting[q].delete();
        quantum[q] = 1024;
        engine_credit_valid[q] = 0;
        allowance_sent[q] = 0;
        excess_allowed[q] = 0;
        credit_short[q] = 0;
      end
      departed.delete();
      for (int c = 0; c < 64; c++) begin
        order_restart(c);
        share_hold[c] = 0;
        share_hold_class[c] = 0;
        share_hold_left[c] = 0;
        if (current[c] >= 0)
          packets[current[c]].state = PKT_DROPPED;
        current[c] = -1;
        next_index[c] = 0;
        last_start[c] = -1000000;
        idle_reported[c] = -2000000;
        last_id[c] = -1;
        credit[c] = 0;
        pending[c] = 0;
        credit_known[c] = 1;
        pending_known[c] = 1;
        backlog_words[c] = 0;
        for (int k = 0; k < 4; k++)
          backlogged[c][k] = 0;
      end
      allowance = '{0, 0, 0, 0};
      allowance_limit = '{0, 0, 0, 0};
      track_allowance();
      dropped_credit = 0;
      dropped_credit_known = 1;
      overruns = 0;
      protocol_errors = 0;
      dropped_packets = 0;
      returns.delete();
      loose_matched.delete();
      loose_passed.delete();
      window_clear();
    endfunction

    function void window_clear();
      for (int q = 0; q < QUEUES; q++)
        window_absolute[q] = -1.0;
    endfunction

    // packet reset: late packets may go, credits are replaced by the resync
    function void reset_packet(int now);
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < waiting[q].size(); i++) begin
          int id = waiting[q][i];
          if (packets[id].state == PKT_STORED && packets[id].store_time > now - 32)
            packets[id].droppable = 1;
        end
      returns.delete();
      loose_matched.delete();
      loose_passed.delete();
      window_clear();
      for (int q = 0; q < QUEUES; q++)
        engine_credit_valid[q] = 0;
    endfunction

    // ingress
    function int new_packet(int queue, int words, int bytes, bit broken);
      packet_t p;
      p.queue = queue;
      p.words = words;
      p.bytes = bytes;
      p.sent = 0;
      p.store_time = 0;
      p.state = PKT_SENDING;
      p.droppable = broken;
      p.broken = broken;
      if (broken)
        credit_short[queue] = 1;
      packets.push_back(p);
      if (served_queue(queue) && words <= MAX_WORDS) begin
        waiting[queue].push_back(packets.size() - 1);
        backlog_words[queue >> 2] += words;
        if (bytes > longest[queue])
          longest[queue] = bytes;
        track_allowance();
      end else begin
        packets[packets.size() - 1].state = PKT_DROPPED;
        protocol_errors++;
      end
      return packets.size() - 1;
    endfunction

    function void word_sent(int id, int ingress_time);
      packets[id].sent++;
      if (packets[id].sent == packets[id].words && packets[id].state == PKT_SENDING) begin
        packets[id].state = PKT_STORED;
        packets[id].store_time = ingress_time;
      end
    endfunction

    function void remove_waiting(int id);
      int q = packets[id].queue;
      for (int i = 0; i < waiting[q].size(); i++)
        if (waiting[q][i] == id) begin
          waiting[q].delete(i);
          backlog_words[q >> 2] -= packets[id].words;
          track_allowance();
          return;
        end
    endfunction

    function void abandon(int id);
      credit_short[packets[id].queue] = 1;
      if (packets[id].state == PKT_SENDING || packets[id].state == PKT_STORED) begin
        remove_waiting(id);
        packets[id].state = PKT_ABANDONED;
      end
    endfunction

    function int held_cells(int queue);
      int cells = 0;
      for (int i = 0; i < waiting[queue].size(); i++)
        if (!packets[waiting[queue][i]].droppable)
          cells += packet_cells(packets[waiting[queue][i]].words);
      if (current[queue >> 2] >= 0 && packets[current[queue >> 2]].queue == queue)
        cells += packet_cells(packets[current[queue >> 2]].words);
      return cells;
    endfunction

    // cells held as a resync counts them: stored packets and the received part of an open one
    function int held_received(int queue);
      int cells;
      cells = 0;
      for (int i = 0; i < waiting[queue].size(); i++) begin
        packet_t p;
        p = packets[waiting[queue][i]];
        if (!p.droppable)
          cells += p.state == PKT_SENDING ? packet_cells(p.sent) : packet_cells(p.words);
      end
      if (current[queue >> 2] >= 0 && packets[current[queue >> 2]].queue == queue)
        cells += packet_cells(packets[current[queue >> 2]].words);
      return cells;
    endfunction

    function int held_total();
      int cells = 0;
      for (int q = 0; q < QUEUES; q++)
        cells += held_cells(q);
      return cells;
    endfunction

    // mapper inputs of one cycle, in the order frame, request, count
    function void frame(int now);
      bit blind = now < blind_until;
      for (int c = 0; c < 64; c++) begin
        if (blind) begin
          credit_known[c] = credit_known[c] && pending_known[c] && credit[c] == pending[c];
          pending_known[c] = pending_known[c] && pending[c] == 0;
        end else begin
          if (credit_known[c])
            dropped_credit += credit[c];
          else if (c < containers)
            dropped_credit_known = 0;
          credit[c] = pending[c];
          credit_known[c] = pending_known[c];
          pending[c] = 0;
          pending_known[c] = 1;
        end
      end
    endfunction

    function int request(int now, int c);
      if (now < zero_until)
        return ANSWER_NONE;
      if (c >= containers) begin
        if (now < blind_until)
          return ANSWER_NONE;
        protocol_errors++;
        return ANSWER_NONE;
      end
      if (now < blind_until) begin
        if (credit_known[c] && credit[c] == 0)
          return ANSWER_NONE;
        credit_known[c] = 0;
        return ANSWER_EITHER;
      end
      if (!credit_known[c])
        return ANSWER_EITHER;
      if (credit[c] > 0) begin
        credit[c]--;
        return ANSWER_WORD;
      end
      return ANSWER_NONE;
    endfunction

    function void count(int now, int c, int words);
      int taken = words > MAX_COUNT ? MAX_COUNT : words;
      if (now < zero_until)
        return;
      if (c >= containers) begin
        if (now >= blind_until)
          protocol_errors++;
        return;
      end
      if (now < blind_until) begin
        pending_known[c] = pending_known[c] && pending[c] == taken;
        return;
      end
      if (words > MAX_COUNT)
        overruns++;
      pending[c] = taken;
      pending_known[c] = 1;
    endfunction

    function bit ready_packet(int queue, int now);
      int id;
      if (waiting[queue].size() == 0)
        return 0;
      id = waiting[queue][0];
      return packets[id].state == PKT_STORED && !packets[id].droppable
             && packets[id].store_time <= now - bound;
    endfunction

    function void update_backlog(int c, int now);
      for (int k = 1; k < 4; k++) begin
        bit ready = ready_packet(c * 4 + k, now);
        if (ready && !backlogged[c][k]) begin
          backlogged[c][k] = 1;
          backlog_since[c][k] = now;
          for (int j = 0; j < 4; j++)
            snapshot[c][k][j] = class_bytes[c][j];
        end else if (!ready)
          backlogged[c][k] = 0;
      end
    endfunction

    // the bound holds for every interval inside a common backlog, so the spread of the normalized
    // difference since the later onset is checked, not only its value
    function void check_shares(int c);
      if (share_hold[c])
        return;
      for (int i = 1; i < 4; i++)
        for (int k = i + 1; k < 4; k++)
          if (backlogged[c][i] && backlogged[c][k]) begin
            int later = backlog_since[c][i] >= backlog_since[c][k] ? i : k;
            int onset = backlog_since[c][later];
            real si = real'(class_bytes[c][i] - snapshot[c][later][i]);
            real sk = real'(class_bytes[c][k] - snapshot[c][later][k]);
            real qi = real'(quantum[c * 4 + i]);
            real qk = real'(quantum[c * 4 + k]);
            real m = real'(longest[c * 4 + i] > longest[c * 4 + k] ? longest[c * 4 + i] : longest[c * 4 + k]);
            real difference = si / qi - sk / qk;
            real limit = 3.0 + m / qi + m / qk;
            bit over;
            if (share_start[c][i][k] != onset) begin
              share_start[c][i][k] = onset;
              share_low[c][i][k] = 0.0;
              share_high[c][i][k] = 0.0;
            end
            over = share_high[c][i][k] - share_low[c][i][k] > limit;
            if (difference < share_low[c][i][k])
              share_low[c][i][k] = difference;
            if (difference > share_high[c][i][k])
              share_high[c][i][k] = difference;
            drr_checks++;
            if (!over && share_high[c][i][k] - share_low[c][i][k] > limit)
              fail($sformatf("container %0d classes %0d and %0d: normalized shares spread by %0.2f against %0.2f since %0d (%0.0f and %0.0f bytes, quanta %0.0f and %0.0f)",
                             c, i, k, share_high[c][i][k] - share_low[c][i][k], limit, onset, si, sk, qi, qk));
          end
    endfunction

    // a quantum write applies from the visit in progress or the next one, so shares restart once the class
    // has begun a visit after the write
    function void quantum_written(int queue, int value);
      int c = queue >> 2;
      quantum[queue] = value;
      if ((queue & 3) == 0)
        return;
      share_hold[c] = 1;
      share_hold_class[c] |= 1 << (queue & 3);
      share_hold_left[c] &= ~(1 << (queue & 3));
      order_quantum(c, queue & 3);
    endfunction

    // with no packet of the queue stored and no start of the container during the access (64 reg_clk cycles at
    // most), no quantum of the class is in flight and the write only clears a deficit that is not positive
    // otherwise either quantum may already be added, so the state is dropped until an empty container fixes it
    function void order_quantum(int c, int k);
      rr_state_t kept[$];
      if (!order_synced[c])
        return;
      if (waiting[c * 4 + k].size() > 0 || now_cycle - last_start[c] <= order_access_cycles) begin
        order_synced[c] = 0;
        return;
      end
      order_seen.delete();
      foreach (order_states[c][i]) begin
        rr_state_t s = order_states[c][i];
        if (rr_deficit(s, k) <= 0)
          s = rr_put(s, k, 0);
        if (!order_seen.exists(s)) begin
          order_seen[s] = 1;
          kept.push_back(s);
        end
      end
      order_states[c] = kept;
    endfunction

    function void release_shares(int c, int k);
      if (!share_hold[c])
        return;
      if (((share_hold_class[c] >> k) & 1) == 1 && ((share_hold_left[c] >> k) & 1) == 1)
        share_hold_class[c] &= ~(1 << k);
      share_hold_left[c] |= share_hold_class[c] & ~(1 << k);
      if (share_hold_class[c] == 0) begin
        share_hold[c] = 0;
        share_hold_left[c] = 0;
        for (int j = 1; j < 4; j++)
          backlogged[c][j] = 0;
      end
    endfunction

    // classes 1 to 3 whose head packet was stored by cycle t
    function int stored_by(int c, int t);
      int mask = 0;
      for (int k = 1; k < 4; k++) begin
        int q = c * 4 + k;
        if (waiting[q].size() > 0 && packets[waiting[q][0]].state == PKT_STORED && !packets[waiting[q][0]].droppable
            && packets[waiting[q][0]].store_time <= t)
          mask |= 1 << k;
      end
      return mask;
    endfunction

    // how the turn end at boundary t may judge a queue: bit 0 empty, bit 1 holding a packet
    function int turn_end_options(int queue, int t);
      int id;
      if (waiting[queue].size() == 0)
        return 1;
      id = waiting[queue][0];
      if (packets[id].state != PKT_STORED || packets[id].droppable || packets[id].store_time > t + 2)
        return 1;
      if (packets[id].store_time <= t - bound)
        return 2;
      return 3;
    endfunction

    function int rr_deficit(rr_state_t s, int k);
      case (k)
        1: return s.d1;
        2: return s.d2;
        default: return s.d3;
      endcase
    endfunction

    function rr_state_t rr_put(rr_state_t s, int k, int value);
      case (k)
        1: s.d1 = value;
        2: s.d2 = value;
        default: s.d3 = value;
      endcase
      return s;
    endfunction

    function string rr_text(rr_state_t s);
      return $sformatf("pointer %0d deficits %0d %0d %0d", s.pointer, s.d1, s.d2, s.d3);
    endfunction

    // the state after class k starts a packet, kept once
    function void order_keep(int c, rr_state_t s, int k, int bytes);
      s = rr_put(s, k, rr_deficit(s, k) - bytes);
      s.pointer = k;
      if (order_seen.exists(s))
        return;
      order_seen[s] = 1;
      order_next.push_back(s);
    endfunction

    // a visit adds the quantum, and a kept positive deficit counts for at most one quantum
    function int rr_visit(int c, rr_state_t s, int k);
      int sum = rr_deficit(s, k) + quantum[c * 4 + k];
      return sum > 2 * quantum[c * 4 + k] ? 2 * quantum[c * 4 + k] : sum;
    endfunction

    // the pointer leaves the class whose turn ended and adds quanta to the classes that count until one is positive
    function int rr_rotate(int c, inout rr_state_t s, int counting);
      int k = s.pointer;
      for (int visit = 0; visit < 100000; visit++) begin
        k = k % 3 + 1;
        if (((counting >> k) & 1) != 0) begin
          s = rr_put(s, k, rr_visit(c, s, k));
          if (rr_deficit(s, k) > 0) begin
            s.pointer = k;
            return k;
          end
        end
      end
      return 0;
    endfunction

    // a turn that ends clears the deficit if its queue counted as empty at the boundary after its last packet
    function void order_rotate(int c, rr_state_t s, int counting, int k, int bytes);
      for (int held = 0; held < 2; held++)
        if (((order_turn_end[c] >> held) & 1) != 0) begin
          rr_state_t r = s;
          int pick;
          if (held == 0)
            r = rr_put(r, r.pointer, 0);
          pick = rr_rotate(c, r, counting);
          order_picks |= 1 << pick;
          if (pick == k)
            order_keep(c, r, k, bytes);
        end
    endfunction

    // every outcome of the choice that the start at t serves, from one state
    function void order_branch(int c, rr_state_t s, int t, int k, int bytes);
      int p = s.pointer;
      int stored = stored_by(c, t + 2);
      int made;
      int binding;
      if (p == 0) begin
        order_picks |= stored;
        if (((stored >> k) & 1) != 0) begin
          s = rr_put(s, k, rr_visit(c, s, k));
          order_keep(c, s, k, bytes);
        end
        return;
      end

      // a class that may go on with a packet of six words or more chooses at the request that leaves four words
      made = rr_deficit(s, p) > 0 && order_four_left[c] >= 0 ? order_four_left[c] : order_start[c];
      binding = stored_by(c, made - bound);
      for (int counting = 0; counting < 16; counting += 2) begin
        if ((counting & binding) != binding || (counting & ~stored) != 0)
          continue;
        if (counting == 0) begin
          // nothing counted, so the choice is made again once a packet is stored
          for (int later = 2; later < 16; later += 2)
            if ((later & ~stored) == 0)
              order_rotate(c, s, later, k, bytes);
        end else if (rr_deficit(s, p) > 0 && ((counting >> p) & 1) != 0) begin
          order_picks |= 1 << p;
          if (k == p)
            order_keep(c, s, k, bytes);
        end else
          order_rotate(c, s, counting, k, bytes);
      end
    endfunction

    function bit container_empty(int c);
      for (int k = 1; k < 4; k++)
        if (waiting[c * 4 + k].size() > 0)
          return 0;
      return 1;
    endfunction

    function void order_restart(int c);
      rr_state_t s;
      s = '0;
      order_synced[c] = 1;
      order_states[c].delete();
      order_states[c].push_back(s);
      order_class[c] = 0;
      order_packet[c] = -1;
      order_ending[c] = 0;
      order_four_left[c] = -1;
    endfunction

    // a boundary of a container: the start of class k, with k 0 for class 0 or an idle word
    function void order_boundary(int c, int now, int k, int id);
      int stored;
      int bytes;
      if (order_ending[c]) begin
        order_ending[c] = 0;
        order_turn_end[c] = turn_end_options(c * 4 + order_class[c], now);
      end
      if (!order_synced[c]) begin
        if (k == 0 && container_empty(c))
          order_restart(c);
        return;
      end
      if (k == 0)
        return;
      bytes = packets[id].bytes;
      stored = stored_by(c, now + 2);
      order_next.delete();
      order_seen.delete();
      order_picks = 0;
      foreach (order_states[c][i])
        order_branch(c, order_states[c][i], now, k, bytes);

      // bad input: the first start that the rule decides is seen as a class that it excludes
      if (order_on[c] && order_fault && !order_faulted && (stored & ~order_picks) != 0) begin
        order_faulted = 1;
        for (int j = 1; j < 4; j++)
          if (((stored & ~order_picks) >> j & 1) != 0)
            k = j;
        order_next.delete();
        order_seen.delete();
        foreach (order_states[c][i])
          order_branch(c, order_states[c][i], now, k, bytes);
      end

      if (order_on[c]) begin
        order_trace[c] = {order_trace[c], $sformatf(" %0d", k)};
        if (order_states[c].size() == 1 && order_states[c][0].pointer == 0)
          order_free++;
        else if ((stored & ~order_picks) != 0)
          order_checks++;
        else
          order_open++;
      end
      if (order_next.size() == 0 && limits_at(now) != 0) begin
        if (order_on[c])
          order_open++;
        order_synced[c] = 0;
        return;
      end

      // a container that is not watched loses its state quietly
      if (!order_on[c] && (order_next.size() == 0 || order_next.size() > order_state_limit)) begin
        order_synced[c] = 0;
        return;
      end
      if (order_next.size() == 0) begin
        string classes = "";
        string states = "";
        for (int j = 1; j < 4; j++)
          if (((order_picks >> j) & 1) != 0)
            classes = {classes, classes == "" ? "" : " or ", $sformatf("%0d", j)};
        foreach (order_states[c][i])
          if (i < 4)
            states = {states, i == 0 ? "" : "; ", rr_text(order_states[c][i])};
        fail($sformatf("container %0d: class %0d started at %0d where the round robin gives class %s (classes so far%s, %0d states: %s)",
                       c, k, now, classes, order_trace[c], order_states[c].size(), states));
        order_synced[c] = 0;
        return;
      end
      if (order_next.size() > order_state_limit) begin
        fail($sformatf("container %0d: %0d round-robin states at %0d, above the limit of %0d", c, order_next.size(),
                       now, order_state_limit));
        order_synced[c] = 0;
        return;
      end
      if (order_next.size() > order_states_most)
        order_states_most = order_next.size();
      order_states[c] = order_next;
      order_class[c] = k;
      order_packet[c] = id;
      order_start[c] = now;
      order_four_left[c] = -1;
      order_ending[c] = 1;
    endfunction

    // the request that leaves four words of a packet of classes 1 to 3
    function void order_word(int c, int issued);
      int id = current[c];
      if (id < 0 || id != order_packet[c])
        return;
      if (packets[id].words >= 6 && next_index[c] == packets[id].words - 5)
        order_four_left[c] = issued;
    endfunction

    function bit must_serve(int c, int now);
      if (now - last_start[c] < 4)
        return 0;
      for (int k = 0; k < 4; k++)
        if (ready_packet(c * 4 + k, now))
          return 1;
      return 0;
    endfunction

    function string describe_heads(int c);
      string text = "";
      for (int k = 0; k < 4; k++)
        if (waiting[c * 4 + k].size() > 0)
          text = {text, $sformatf(" class %0d packet %0d of %0d words stored at %0d", k, waiting[c * 4 + k][0],
                                  packets[waiting[c * 4 + k][0]].words, packets[waiting[c * 4 + k][0]].store_time)};
      return text;
    endfunction

    // a return is due within 64 pkt_clk cycles, or 128 during the payoff of a lowered allowance, each with 16 to spare
    function void finish_packet(int id, realtime now);
      credit_return_t r;
      packets[id].state = PKT_GONE;
      r.queue = packets[id].queue;
      r.cells = packet_cells(packets[id].words);
      r.id = id;
      r.left = now;
      r.optional = 0;
      r.due = now + ((limits_at(now_cycle) & 2) != 0 ? 144 : 80) * pkt_period;
      returns.push_back(r);
      departed.push_back(r);
      track_allowance();
    endfunction

    function void expect_word(int c, logic sop, logic eop, logic [3:0] bytes, logic [127:0] data);
      int id = current[c];
      int index = next_index[c];
      packet_t p = packets[id];
      bit last = index == p.words - 1;
      logic [3:0] want_bytes = last ? 4'(p.bytes % 16) : 4'd0;
      if (data !== word_data(id, index, p.queue) || sop !== (index == 0) || eop !== last || bytes !== want_bytes)
        fail($sformatf("container %0d packet %0d word %0d of %0d: got sop %b eop %b bytes %0d data %h",
                       c, id, index, p.words, sop, eop, bytes, data));
      next_index[c]++;
      backlog_words[c]--;
      if (last) begin
        current[c] = -1;
        finish_packet(id, $realtime);
      end
    endfunction

    function void start_packet(int c, int issued, logic [127:0] data);
      int id = int'(data[127:96]);
      int q;
      int limits;
      if (id < 0 || id >= packets.size()) begin
        fail($sformatf("container %0d: start word of unknown packet, data %h", c, data));
        return;
      end
      q = packets[id].queue;
      if ((q >> 2) != c || packets[id].state != PKT_STORED) begin
        fail($sformatf("container %0d: packet %0d of queue %0d in state %0d sent", c, id, q, packets[id].state));
        return;
      end
      if (packets[id].store_time > issued + 2)
        fail($sformatf("container %0d: packet %0d sent before it was stored", c, id));
      order_boundary(c, issued, q & 3, id);
      burst_start(c, issued);
      while (waiting[q].size() > 0 && waiting[q][0] != id && packets[waiting[q][0]].droppable) begin
        packets[waiting[q][0]].state = PKT_DROPPED;
        backlog_words[c] -= packets[waiting[q][0]].words;
        if (packets[waiting[q][0]].broken)
          dropped_packets++;
        void'(waiting[q].pop_front());
        track_allowance();
      end
      if (waiting[q].size() == 0 || waiting[q][0] != id) begin
        fail($sformatf("queue %0d: packet %0d left out of order", q, id));
        remove_waiting(id);
        backlog_words[c] += packets[id].words;
      end else
        void'(waiting[q].pop_front());

      // class rules at a binding boundary, free inside the limits
      boundaries++;
      limits = limits_at(issued);
      if (limits != 0 && issued - last_start[c] >= 4 && (ready_packet(q, issued) || ready_packet(c * 4, issued)))
        count_exempt(limits);
      if (issued - last_start[c] >= 4 && (q & 3) != 0 && ready_packet(c * 4, issued)) begin
        if (limits != 0)
          exempt_choices++;
        else
          fail($sformatf("container %0d: class %0d packet %0d won a boundary at %0d over class 0 packet %0d",
                         c, q & 3, id, issued, waiting[c * 4][0]));
      end
      if (limits == 0 && issued - last_start[c] >= 4 && ready_packet(c * 4, issued))
        class0_binding++;
      if ((q & 3) != 0)
        class0_lost(c, issued, limits);
      class_bytes[c][q & 3] += packets[id].bytes;
      started_classes[c].push_back(q & 3);
      // shares are held to their bound only over intervals that begin after the last boundary inside a limit
      if ((q & 3) != 0 && limits != 0)
        for (int k = 1; k < 4; k++)
          backlogged[c][k] = 0;
      if ((q & 3) != 0 && limits == 0) begin
        release_shares(c, q & 3);
        check_shares(c);
      end
      if (packets[id].bytes < 64)
        last_short_start = issued;
      update_backlog(c, issued);
      if ((q & 3) != last_class[c])
        class_changes++;
      last_class[c] = q & 3;

      packets[id].state = PKT_LEAVING;
      current[c] = id;
      next_index[c] = 0;
      last_start[c] = issued;
      last_id[c] = id;
    endfunction

    function void class0_lost(int c, int t, int limits);
      int id;
      if (limits != 0 || t - last_start[c] < 4 || waiting[c * 4].size() == 0)
        return;
      id = waiting[c * 4][0];
      if (packets[id].state != PKT_STORED || packets[id].droppable || t - packets[id].store_time <= class0_lost_age)
        return;
      class0_lost_age = t - packets[id].store_time;
      class0_lost_container = c;
      class0_lost_at = t;
    endfunction

    // one answer on the egress pins
    function void answer(answer_t a, logic valid, logic idle, logic sop, logic eop, logic [3:0] bytes,
                         logic [5:0] container, logic [127:0] data);
      int c = a.container;
      int limits;
      if (a.active && burst_left[c] > 0)
        burst_left[c]--;
      if (!a.active || a.code == ANSWER_NONE || (a.code == ANSWER_EITHER && valid === 1'b0)) begin
        if ({valid, idle, sop, eop, bytes, container, data} !== '0)
          fail($sformatf("answer without a word to request at %0d (container %0d): valid %b idle %b container %0d",
                         a.issued, c, valid, idle, container));
        return;
      end
      if (valid !== 1'b1 || container !== 6'(c)) begin
        fail($sformatf("request at %0d for container %0d: got valid %b container %0d", a.issued, c, valid, container));
        return;
      end
      valid_words++;
      if (idle === 1'b1) begin
        idle_words[c]++;
        if ({sop, eop, bytes, data} !== '0)
          fail($sformatf("idle word to container %0d with fields set", c));
        if (current[c] < 0)
          order_boundary(c, a.issued, 0, -1);
        limits = idle_limits(c, a.issued) | burst_limit(c, a.issued);
        if (current[c] < 0)
          class0_lost(c, a.issued, limits);
        if (current[c] >= 0)
          fail($sformatf("container %0d: idle word inside packet %0d at request %0d", c, current[c], a.issued));
        else if (must_serve(c, a.issued) && limits != 0) begin
          exempt_idle++;
          count_exempt(limits);
          if ((limits & 4) != 0)
            quanta_idle[c]++;
        end else if (must_serve(c, a.issued) && idle_reported[c] == last_start[c]) begin
          idle_repeats++;
          bound_idle[c]++;
        end else if (must_serve(c, a.issued)) begin
          bound_idle[c]++;
          idle_reported[c] = last_start[c];
          fail($sformatf("container %0d: idle word at %0d with a stored packet (%s), previous packet %0d of class %0d and %0d words started at %0d",
                         c, a.issued, describe_heads(c), last_id[c], last_class[c], last_id[c] >= 0 ? packets[last_id[c]].words : 0, last_start[c]));
        end
        return;
      end
      if (idle !== 1'b0) begin
        fail($sformatf("container %0d: egr_idle is %b", c, idle));
        return;
      end
      data_words[c]++;
      if (current[c] < 0) begin
        if (sop !== 1'b1) begin
          fail($sformatf("container %0d: word at a boundary without sop, data %h", c, data));
          return;
        end
        start_packet(c, a.issued, data);
        if (current[c] < 0)
          return;
      end
      order_word(c, a.issued);
      expect_word(c, sop, eop, bytes, data);
    endfunction

    // credit messages
    function int open_remaining(int open_id, int queue);
      if (open_id < 0 || packets[open_id].queue != queue)
        return 0;
      return packet_cells(packets[open_id].words) - packet_cells(packets[open_id].sent);
    endfunction

    function void credit_message(bit init, int queue, int cells, int open_id, realtime now);
      if (init) begin
        int limit = served_queue(queue) ? allowance[queue & 3] : 0;
        absolutes_seen++;
        if (queue == 0)
          resync_next = 0;
        if (queue != resync_next)
          fail($sformatf("resync message for queue %0d, expected %0d", queue, resync_next));
        resync_next = queue + 1;
        if (queue == 255)
          resyncs_seen++;
        window_absolute[queue] = now;
        if (cells > limit)
          fail($sformatf("absolute credit %0d for queue %0d above its allowance %0d", cells, queue, limit));
        engine_credit[queue] = cells - open_remaining(open_id, queue);
        engine_credit_valid[queue] = 1;
        credit_short[queue] = 0;
        bound_reported[queue] = 0;
        allowance_sent[queue] = limit;
        return;
      end
      returns_seen++;
      begin
        int found = -1;
        int behind = -1;
        for (int i = 0; i < returns.size(); i++)
          if (returns[i].queue == queue && (!loose || returns[i].cells == cells || excess_allowed[queue])) begin
            found = i;
            break;
          end else if (behind < 0 && !excess_allowed[returns[i].queue] && !returns[i].optional)
            behind = i;
        if (found < 0) begin
          if (!loose)
            fail($sformatf("credit return of %0d cells for queue %0d not expected", cells, queue));
          else
            late_return(queue, cells);
        end else begin
          if (!loose && behind >= 0)
            fail($sformatf("credit return for queue %0d ahead of packet %0d of queue %0d, which left before", queue,
                           returns[behind].id, returns[behind].queue));
          if (cells == returns[found].cells || (excess_allowed[queue] && cells < returns[found].cells)) begin
            // returns come in the order the packets left, so the packets ahead of this one will get none
            if (loose) begin
              int passer = returns[found].id;
              loose_returns++;
              if (window_absolute[queue] >= 0.0 && !excess_allowed[queue])
                window_ordered++;
              returns[found].arrived = now;
              loose_matched.push_back(returns[found]);
              for (int i = 0; i < found; i++) begin
                credit_return_t passed = returns.pop_front();
                passed.passed_by = passer;
                passed.passed_at = now;
                loose_passed.push_back(passed);
                loose_passed_count++;
              end
              void'(returns.pop_front());
            end else
              returns.delete(found);
          end else
            fail($sformatf("credit return of %0d cells for queue %0d, expected %0d", cells, queue, returns[found].cells));
        end
      end
      if (cells == 0)
        fail($sformatf("credit return of zero cells for queue %0d", queue));
      engine_credit[queue] += cells;
      if (engine_credit_valid[queue] && engine_credit[queue] > allowance_sent[queue])
        fail($sformatf("credit of queue %0d at %0d above the allowance %0d", queue, engine_credit[queue],
                       allowance_sent[queue]));
    endfunction

    // a return in a window that finds no waiting packet of its queue and size, where the return of a later packet
    // passed over one after the queue's absolute message, came out of egress order
    function void late_return(int queue, int cells);
      if (excess_allowed[queue] || window_absolute[queue] < 0.0)
        return;
      foreach (loose_passed[i])
        if (loose_passed[i].queue == queue && loose_passed[i].cells == cells
            && loose_passed[i].passed_at >= window_absolute[queue]) begin
          window_late++;
          fail($sformatf("credit return for packet %0d of queue %0d after the return of packet %0d of queue %0d, which left later",
                         loose_passed[i].id, queue, loose_passed[i].passed_by, packets[loose_passed[i].passed_by].queue));
          loose_passed.delete(i);
          return;
        end
    endfunction

    function void check_return_age(realtime now);
      if (loose)
        return;
      for (int i = returns.size() - 1; i >= 0; i--)
        if (returns[i].optional && now > returns[i].due)
          returns.delete(i);
        else if (!excess_allowed[returns[i].queue] && now > returns[i].due) begin
          fail($sformatf("credit return for packet %0d of queue %0d missing", returns[i].id, returns[i].queue));
          returns.delete(i);
        end
    endfunction

    // credit invariant of every queue: once the returns of packets whose return is due have arrived,
    // C = max(0, A - H), and no return may come early or twice
    function void check_credit_bounds(realtime now, int open_queue);
      int recent[QUEUES];
      while (departed.size() > 0 && now - departed[0].left > 144 * pkt_period)
        void'(departed.pop_front());
      for (int q = 0; q < QUEUES; q++)
        recent[q] = 0;
      foreach (departed[i])
        if (now <= departed[i].due)
          recent[departed[i].queue] += departed[i].cells;
      for (int q = 0; q < QUEUES; q++)
        if (served_queue(q) && engine_credit_valid[q] && q != open_queue) begin
          int held = held_cells(q);
          int high = allowance_sent[q] - held;
          int low = allowance_sent[q] - held - recent[q];
          bit exact = !credit_short[q];
          for (int i = 0; i < waiting[q].size(); i++)
            if (packets[waiting[q][i]].droppable)
              exact = 0;
          if (high < 0)
            high = 0;
          if (low < 0)
            low = 0;
          bound_checks++;
          if (bound_reported[q])
            continue;
          if (engine_credit[q] > high) begin
            fail($sformatf("queue 0x%02h: credit %0d above %0d, allowance %0d less %0d cells held (a return too many)",
                           q, engine_credit[q], high, allowance_sent[q], held));
            bound_reported[q] = 1;
          end else if (exact && engine_credit[q] < low) begin
            fail($sformatf("queue 0x%02h: credit %0d below %0d, allowance %0d less %0d cells held and %0d in flight (a return lost)",
                           q, engine_credit[q], low, allowance_sent[q], held, recent[q]));
            bound_reported[q] = 1;
          end
        end
    endfunction

    function int outstanding();
      int total = 0;
      for (int q = 0; q < QUEUES; q++)
        if (engine_credit_valid[q] && served_queue(q))
          total += allowance_sent[q] - engine_credit[q];
      return total;
    endfunction

    // the starts of other containers in the cycles just before a start make its burst
    function void burst_start(int c, int t);
      logic [63:0] seen = '0;
      int size = 0;
      for (int k = 1; k < 64; k++) begin
        int slot = (t - k) & 63;
        if (start_cycle[slot] != t - k || start_container[slot] == c || seen[start_container[slot]])
          break;
        seen[start_container[slot]] = 1'b1;
        size++;
      end
      start_cycle[t & 63] = t;
      start_container[t & 63] = c;
      if (burst_limit_on && size >= 2) begin
        burst_size[c] = size;
        burst_left[c] = 41;
        burst_idle[c] = 0;
      end
    endfunction

    // an idle word with a stored packet inside the 40 requests after a burst, as a limit bit
    function int burst_limit(int c, int t);
      if (burst_left[c] <= 0 || current[c] >= 0 || !must_serve(c, t))
        return 0;
      burst_idle[c]++;
      exempt_burst++;
      if (burst_idle[c] > burst_size[c] + burst_slack)
        fail($sformatf("container %0d: idle word %0d at %0d in the 40 requests after a burst of %0d starts, which allows %0d",
                       c, burst_idle[c], t, burst_size[c], burst_size[c] + burst_slack));
      return 8;
    endfunction

  endclass

endpackage

