module shp_prefetch #(
  parameter int CONTAINERS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         init_done,
  input  logic         scan_en,

  input  logic         map_req_valid,
  input  logic [5:0]   map_req_container,
  input  logic         map_cnt_valid,
  input  logic [5:0]   map_cnt_container,
  input  logic [9:0]   map_cnt_words,
  input  logic         map_frame,

  output logic         answer_valid,
  output logic         answer_idle,
  output logic         answer_sop,
  output logic         answer_eop,
  output logic [3:0]   answer_bytes,
  output logic [5:0]   answer_container,
  output logic         answer_pair,
  output logic         read_valid,
  output logic [8:0]   read_cell,
  output logic         read_word,

  output logic         release_valid,
  output logic [8:0]   release_cell,
  output logic         return_valid,
  output logic [7:0]   return_queue,
  output logic [9:0]   return_cells,

  output logic         look_valid,
  output logic [5:0]   look_container,
  output logic [8:0]   look_cell,
  output logic         look_next_busy,
  output logic [8:0]   look_now_cell,
  input  logic         look_next_read,
  input  logic [5:0]   look_next_container,
  input  logic         lookahead_read,
  input  logic [5:0]   read_container,
  output logic         request_repeat,
  output logic [1:0]   look_block,
  input  logic         merge_valid,
  input  logic [5:0]   merge_container,
  input  logic [31:0]  merge_word,

  output logic         request_now,
  output logic [5:0]   request_now_container,

  output logic         promote,
  output logic [7:0]   promote_queue,
  output logic [8:0]   promote_cell,
  output logic         promote_round,
  output logic         promote_double,
  output logic         promote_clear,
  input  logic         promote_free,
  output logic         request_take_valid,
  output logic [7:0]   request_take_queue,
  output logic [8:0]   request_take_cell,
  output logic         request_take_round,
  output logic         request_take_double,
  output logic         request_take_clear,
  output logic [2:0]   request_take_skip,
  input  logic         express_held,
  output logic [63:0]  slot_request,
  output logic [63:0]  rotation_request,
  output logic [575:0] slot_cell,
  output logic [575:0] rotation_cell,
  output logic [127:0] rotation_class,
  output logic [63:0]  rotation_round,
  output logic [63:0]  rotation_double,
  output logic [63:0]  rotation_keep,
  output logic [191:0] rotation_skip,
  input  logic         choose_valid,
  input  logic [5:0]   choose_container,
  input  logic         choose_rotation,
  input  logic [1:0]   choose_class,
  input  logic [2:0]   choose_skip,

  input  logic         result_valid,
  input  logic [7:0]   result_queue,
  input  logic [8:0]   result_cell,
  input  logic [31:0]  result_word,
  input  logic         result_empty,
  input  logic         result_refused,
  input  logic         positive_valid,
  input  logic [7:0]   positive_queue,
  input  logic         positive_value,
  input  logic         turn_value,
  input  logic         forgiven_valid,
  input  logic         hint_valid,
  input  logic [7:0]   hint_queue,
  input  logic [8:0]   hint_cell,

  input  logic [7:0]   held_queue,
  output logic [9:0]   held_cells,
  input  logic         return_hold,

  output logic [1:0]   protocol_errors,
  output logic         count_overrun,
  output logic         dropped_credit,
  output logic [15:0]  dropped_credit_words
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] WAIT = 2'd3;

  typedef struct packed {
    logic        active;
    logic [1:0]  klass;
    logic [8:0]  left;
    logic        odd;
    logic [3:0]  bytes;
    logic [8:0]  total;
    logic [35:0] cells;
    logic [2:0]  known;
    logic [7:0]  unknown;
    logic        look_busy;
    logic        look_two;
    logic [1:0]  look_offset;
  } packet_t;

  typedef struct packed {
    logic [1:0]  state;
    logic [1:0]  klass;
    logic [8:0]  first;
    logic [8:0]  second;
    logic [12:0] code;
  } slot_t;

  typedef struct packed {
    logic [3:0]  valid;
    logic [35:0] head;
  } hints_t;

  // mapper port registers, with the request also decoded at the pins into copies for the read and the write-back
  logic [63:0] request_read_q [4];
  logic [63:0] request_write_q;
  logic        request_q;
  logic [5:0]  request_container_q;
  logic        count_q;
  logic [5:0]  count_container_q;
  logic [9:0]  count_words_q;
  logic        frame_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      count_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      request_q <= map_req_valid & init_done;
      count_q <= map_cnt_valid & init_done;
      frame_q <= map_frame & init_done;
    end
    for (int copy = 0; copy < 4; copy++) begin
      request_read_q[copy] <= (map_req_valid & init_done & !reset) ? (64'd1 << map_req_container) : 64'd0;
    end
    request_write_q <= (map_req_valid & init_done & !reset) ? (64'd1 << map_req_container) : 64'd0;
    request_container_q <= map_req_container;
    count_container_q <= map_cnt_container;
    count_words_q <= map_cnt_words;
  end

  logic [63:0]  count_select;
  logic [63:0]  merge_select;
  logic [63:0]  choose_select;
  logic [63:0]  result_select;
  logic [63:0]  hint_select;
  logic [63:0]  positive_select;
  logic [63:0]  forgiven_select;
  logic [63:0]  held_select;

  assign count_select = (count_q && {2'b00, count_container_q} < 8'(CONTAINERS)) ? (64'd1 << count_container_q) : 64'd0;
  assign merge_select = merge_valid ? (64'd1 << merge_container) : 64'd0;
  assign choose_select = choose_valid ? (64'd1 << choose_container) : 64'd0;
  assign result_select = result_valid ? (64'd1 << result_queue[7:2]) : 64'd0;
  assign hint_select = hint_valid ? (64'd1 << hint_queue[7:2]) : 64'd0;
  assign positive_select = positive_valid ? (64'd1 << positive_queue[7:2]) : 64'd0;
  assign forgiven_select = forgiven_valid ? (64'd1 << positive_queue[7:2]) : 64'd0;
  assign held_select = 64'd1 << held_queue[7:2];

  // descriptor storage, flattened for selection
  logic [9:0]   credit [64];
  logic [9:0]   pending [64];
  packet_t      packet [64];
  slot_t        slot0 [64];
  slot_t        slotr [64];
  hints_t       hints [64];
  logic [1:0]   pointer [64];
  logic [2:0]   positive [64];
  logic [2:0]   turn [64];
  logic [2:0]   skip [64];

  // selected descriptor of the request, the merge and the held count
  logic [9:0]   sel_credit;
  logic [9:0]   sel_pending;
  packet_t      sel_packet;
  slot_t        sel_slot0;
  slot_t        sel_slotr;
  hints_t       sel_hints;
  logic         sel_has_credit;
  logic         sel_has_pending;
  logic         sel_last;
  logic [63:0]  has_credit;
  logic [63:0]  has_pending;
  logic [63:0]  last_word;
  logic [8:0]   sel_rotation_cell;
  logic [1:0]   sel_rotation_class;
  logic         sel_rotation_round;
  logic         sel_rotation_double;
  logic         sel_rotation_clear;
  logic         sel_rotation_keep;
  logic [63:0]  rotation_clear;
  logic [2:0]   sel_rotation_skip;
  logic         sel_positive;
  logic [63:0]  rotation_positive;
  packet_t      merge_packet;
  logic [9:0]   count_pending;
  packet_t      held_packet;
  slot_t        held_slot0;
  slot_t        held_slotr;

  always_comb begin
    sel_credit = '0;
    sel_pending = '0;
    sel_packet = '0;
    sel_slot0 = '0;
    sel_slotr = '0;
    sel_hints = '0;
    sel_has_credit = 1'b0;
    sel_has_pending = 1'b0;
    sel_last = 1'b0;
    sel_rotation_cell = '0;
    sel_rotation_class = '0;
    sel_rotation_round = '0;
    sel_rotation_double = '0;
    sel_rotation_clear = 1'b0;
    sel_rotation_keep = 1'b0;
    sel_rotation_skip = '0;
    sel_positive = 1'b0;
    merge_packet = '0;
    count_pending = '0;
    held_packet = '0;
    held_slot0 = '0;
    held_slotr = '0;
    for (int index = 0; index < 64; index++) begin
      sel_credit = sel_credit | (credit[index] & {10{request_read_q[0][index]}});
      sel_pending = sel_pending | (pending[index] & {10{request_read_q[0][index]}});
      sel_has_credit = sel_has_credit | (has_credit[index] & request_read_q[0][index]);
      sel_has_pending = sel_has_pending | (has_pending[index] & request_read_q[0][index]);
      sel_last = sel_last | (last_word[index] & request_read_q[0][index]);
      sel_packet = sel_packet | (packet[index] & {$bits(packet_t){request_read_q[1][index]}});
      sel_slot0 = sel_slot0 | (slot0[index] & {$bits(slot_t){request_read_q[2][index]}});
      sel_slotr = sel_slotr | (slotr[index] & {$bits(slot_t){request_read_q[2][index]}});
      sel_hints = sel_hints | (hints[index] & {$bits(hints_t){request_read_q[3][index]}});
      sel_rotation_cell = sel_rotation_cell | (rotation_cell[9 * index +: 9] & {9{request_read_q[3][index]}});
      sel_rotation_class = sel_rotation_class | (rotation_class[2 * index +: 2] & {2{request_read_q[3][index]}});
      sel_rotation_round = sel_rotation_round | (rotation_round[index] & request_read_q[3][index]);
      sel_rotation_double = sel_rotation_double | (rotation_double[index] & request_read_q[3][index]);
      sel_rotation_clear = sel_rotation_clear | (rotation_clear[index] & request_read_q[3][index]);
      sel_rotation_keep = sel_rotation_keep | (rotation_keep[index] & request_read_q[3][index]);
      sel_rotation_skip = sel_rotation_skip | (rotation_skip[3 * index +: 3] & {3{request_read_q[3][index]}});
      sel_positive = sel_positive | (rotation_positive[index] & request_read_q[3][index]);
      merge_packet = merge_packet | (packet[index] & {$bits(packet_t){merge_select[index]}});
      count_pending = count_pending | (pending[index] & {10{count_select[index]}});
      held_packet = held_packet | (packet[index] & {$bits(packet_t){held_select[index]}});
      held_slot0 = held_slot0 | (slot0[index] & {$bits(slot_t){held_select[index]}});
      held_slotr = held_slotr | (slotr[index] & {$bits(slot_t){held_select[index]}});
    end
  end

  // look-ahead merge: the two cells after the cell read go behind it in the window
  function automatic packet_t merge_cells(input packet_t state_in, input logic [31:0] word);
    packet_t state_out;
    state_out = state_in;
    case (state_in.look_offset)
      2'd0: begin
        state_out.cells[8:0] = word[8:0];
        if (state_in.look_two) begin
          state_out.cells[17:9] = word[17:9];
          state_out.known[0] = 1'b1;
        end
      end
      2'd1: begin
        state_out.cells[17:9] = word[8:0];
        state_out.known[0] = 1'b1;
        if (state_in.look_two) begin
          state_out.cells[26:18] = word[17:9];
          state_out.known[1] = 1'b1;
        end
      end
      default: begin
        state_out.cells[26:18] = word[8:0];
        state_out.known[1] = 1'b1;
        if (state_in.look_two) begin
          state_out.cells[35:27] = word[17:9];
          state_out.known[2] = 1'b1;
        end
      end
    endcase
    state_out.look_busy = 1'b0;
    state_out.look_offset = 2'd0;
    return state_out;
  endfunction

  packet_t      merged_other;

  assign merged_other = merge_cells(merge_packet, merge_word);

  // request loop
  logic         served;
  logic         same_merge;
  packet_t      now;
  logic [9:0]   credit_now;
  logic         answer;
  logic         start0;
  logic         startr;
  logic         start;
  logic         defer;
  logic         late_choice;
  logic         take_slot0;
  slot_t        started;
  logic [8:0]   start_words_left;
  logic [8:0]   start_cells;
  logic         word_out;
  logic [8:0]   out_cell;
  logic         out_odd;
  logic         out_last;
  logic         shift;
  packet_t      loop_packet;
  logic         issue;
  logic [1:0]   named;
  logic [8:0]   issue_cell;
  packet_t      loop_issued;
  packet_t      loop_result;
  logic [9:0]   loop_credit;

  assign served = {2'b00, request_container_q} < 8'(CONTAINERS);
  assign request_now = request_q;
  assign request_now_container = request_container_q;
  assign same_merge = merge_valid & request_q & (merge_container == request_container_q);
  assign now = sel_packet;
  assign credit_now = frame_q ? sel_pending : sel_credit;
  assign answer = request_q & served & (frame_q ? sel_has_pending : sel_has_credit);
  // while the return FIFO holds five returns or more no packet starts, so that it stays within its bound
  assign start0 = answer & !now.active & !return_hold & (sel_slot0.state == READY);
  assign startr = answer & !now.active & !return_hold & !start0 & (sel_slotr.state == READY);
  assign start = start0 | startr;

  // a class that may go on with its turn but has no next packet keeps the round-robin slot waiting, and the choice
  // is made four words before the end of the packet, so that a packet stored meanwhile continues the turn
  assign defer = startr & sel_positive & !sel_hints.valid[sel_slotr.klass] & (sel_slotr.code[12:4] > 9'd4);
  assign late_choice = answer & now.active & (sel_slotr.state == WAIT) & (now.left == 9'd4);
  assign started = start0 ? sel_slot0 : sel_slotr;
  assign start_words_left = started.code[12:4];
  assign start_cells = {1'b0, started.code[12:5]} + 9'd1;
  assign word_out = answer & (now.active | start);

  // a promotion asks at once for the take of the same slot's next packet
  assign promote = ((start0 & sel_hints.valid[0]) | (((startr & !defer) | late_choice) & (|sel_hints.valid[3:1]))) & promote_free;
  assign promote_queue = {request_container_q, start0 ? 2'd0 : sel_rotation_class};
  assign promote_cell = start0 ? sel_hints.head[8:0] : sel_rotation_cell;
  assign promote_round = !start0 & sel_rotation_round;
  assign promote_double = !start0 & sel_rotation_double;
  assign promote_clear = !start0 & sel_rotation_clear;

  // request take: an empty slot of the container requested now is taken in this update as the arbiter would pick it,
  // class 0 first, unless the pick of the cycle before, which the descriptor applies now, has that container, or the
  // express register still holds a take
  assign take_slot0 = (sel_slot0.state == EMPTY) & sel_hints.valid[0];
  assign request_take_valid = request_q & served & (take_slot0 | ((sel_slotr.state == EMPTY) & (|sel_hints.valid[3:1])))
                              & !(choose_valid & (choose_container == request_container_q)) & !express_held;
  assign request_take_queue = {request_container_q, take_slot0 ? 2'd0 : sel_rotation_class};
  assign request_take_cell = take_slot0 ? sel_hints.head[8:0] : sel_rotation_cell;
  assign request_take_round = !take_slot0 & sel_rotation_round;
  assign request_take_double = !take_slot0 & sel_rotation_double;
  assign request_take_clear = !take_slot0 & !sel_rotation_keep;
  assign request_take_skip = take_slot0 ? 3'd0 : sel_rotation_skip;
  assign out_cell = start ? started.first : now.cells[8:0];
  assign out_odd = start ? 1'b0 : now.odd;
  assign out_last = start ? (start_words_left == 9'd0) : sel_last;
  assign shift = word_out & out_odd & !out_last;
  assign loop_credit = credit_now - {9'd0, answer};

  always_comb begin
    loop_packet = now;
    if (start) begin
      loop_packet.active = 1'b1;
      loop_packet.klass = start0 ? 2'd0 : started.klass;
      loop_packet.left = start_words_left;
      loop_packet.odd = 1'b0;
      loop_packet.bytes = started.code[3:0] + 4'd1;
      loop_packet.total = start_cells;
      loop_packet.cells = {18'd0, started.second, started.first};
      loop_packet.known = {2'b00, start_cells != 9'd1};
      loop_packet.unknown = (start_cells > 9'd2) ? 8'(start_cells - 9'd2) : 8'd0;
      loop_packet.look_busy = 1'b0;
      loop_packet.look_two = 1'b0;
      loop_packet.look_offset = 2'd0;
    end
    // an idle word clears the class, so that the turn-end logic sees that the boundary after the last packet has passed
    if (answer & !word_out) begin
      loop_packet.klass = 2'd0;
    end
    if (word_out) begin
      if (out_last) begin
        loop_packet.active = 1'b0;
      end else begin
        loop_packet.left = loop_packet.left - 9'd1;
        loop_packet.odd = !out_odd;
      end
    end
    if (shift) begin
      loop_packet.cells = {9'd0, loop_packet.cells[35:9]};
      loop_packet.known = {1'b0, loop_packet.known[2:1]};
      if (loop_packet.look_busy) begin
        loop_packet.look_offset = loop_packet.look_offset - 2'd1;
      end
    end
  end

  // read the link of the newest named cell once at most one further cell is named
  // a merge in this update lands only in the write-back, so the next read waits for the following update
  assign named = {1'b0, loop_packet.known[0]} + {1'b0, loop_packet.known[1]} + {1'b0, loop_packet.known[2]};
  assign issue = word_out & loop_packet.active & (named <= 2'd1) & (loop_packet.unknown != 8'd0) & !loop_packet.look_busy;
  assign issue_cell = (named == 2'd0) ? loop_packet.cells[8:0] : loop_packet.cells[17:9];

  always_comb begin
    loop_issued = loop_packet;
    if (issue) begin
      loop_issued.look_busy = 1'b1;
      loop_issued.look_two = loop_packet.unknown != 8'd1;
      loop_issued.look_offset = named + 2'd1;
      loop_issued.unknown = loop_packet.unknown - ((loop_packet.unknown != 8'd1) ? 8'd2 : 8'd1);
    end
  end

  assign loop_result = same_merge ? merge_cells(loop_issued, merge_word) : loop_issued;

  // look-ahead deferral: the outstanding look-ahead of the next request's container and its macro, and the cell
  // that the current descriptor names as outstanding
  // a look-ahead that is merged in this cycle, read in it or reserved in it is not outstanding in the next
  logic [63:0] look_busy_all;
  logic [63:0] look_macro_all;
  logic [63:0] request_next;
  localparam logic [63:0] SERVED = (65'd1 << CONTAINERS) - 65'd1;
  logic        next_busy;
  logic        next_macro;
  logic        next_repeat;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      look_busy_all[index] = packet[index].look_busy;
      look_macro_all[index] = (packet[index].look_offset == 2'd2) ? packet[index].cells[17] : packet[index].cells[8];
    end
  end

  // the next request's container decoded as for the request registers, so that nothing new reads the pins
  assign request_next = (map_req_valid & init_done & !reset) ? (64'd1 << map_req_container) : 64'd0;
  assign next_busy = (|(look_busy_all & request_next)) & !(merge_valid & request_next[merge_container])
                     & !(lookahead_read & request_next[read_container]) & !(look_next_read & request_next[look_next_container]);
  assign next_macro = |(look_macro_all & request_next);
  assign next_repeat = |(request_next & request_write_q & SERVED);

  // the macros whose read of the next cycle but one can neither wait nor be moved: the deferred look-ahead of the
  // next request's container, or this update's own look-ahead when its container is requested again
  always_ff @(posedge clk) begin
    if (reset) begin
      look_next_busy <= 1'b0;
      look_block <= '0;
    end else begin
      look_next_busy <= next_busy;
      request_repeat <= next_repeat;
      for (int macro = 0; macro < 2; macro++) begin
        look_block[macro] <= (next_busy & (next_macro == macro[0])) | (issue & next_repeat & (issue_cell[8] == macro[0]));
      end
    end
  end

  assign look_now_cell = (now.look_offset == 2'd2) ? now.cells[17:9] : now.cells[8:0];

  // loop outputs, the n+2 registers
  logic         return_stage_valid [5];
  logic [7:0]   return_stage_queue [5];
  logic [8:0]   return_stage_cells [5];

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      read_valid <= 1'b0;
      release_valid <= 1'b0;
      return_stage_valid[0] <= 1'b0;
      look_valid <= 1'b0;
    end else begin
      answer_valid <= answer;
      read_valid <= word_out;
      release_valid <= word_out & (out_odd | out_last);
      return_stage_valid[0] <= word_out & out_last;
      look_valid <= issue;
    end
    answer_idle <= !word_out;
    answer_sop <= start;
    answer_eop <= word_out & out_last;
    answer_bytes <= (word_out & out_last) ? (start ? started.code[3:0] + 4'd1 : now.bytes) : 4'd0;
    answer_container <= request_container_q;
    answer_pair <= out_cell[8];
    read_cell <= out_cell;
    read_word <= out_odd;
    release_cell <= out_cell;
    return_stage_queue[0] <= {request_container_q, start ? (start0 ? 2'd0 : started.klass) : now.klass};
    return_stage_cells[0] <= start ? start_cells : now.total;
    look_container <= request_container_q;
    look_cell <= issue_cell;
  end

  // returns leave with the last word on the egress port, and count as held until then
  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 5; stage++) begin
      if (reset) begin
        return_stage_valid[stage] <= 1'b0;
      end else begin
        return_stage_valid[stage] <= return_stage_valid[stage - 1];
      end
      return_stage_queue[stage] <= return_stage_queue[stage - 1];
      return_stage_cells[stage] <= return_stage_cells[stage - 1];
    end
  end

  assign return_valid = return_stage_valid[4];
  assign return_queue = return_stage_queue[4];
  assign return_cells = {1'b0, return_stage_cells[4]};

  assign protocol_errors = {1'b0, request_q & !served} + {1'b0, count_q & ({2'b00, count_container_q} >= 8'(CONTAINERS))};

  // word counts and frames
  logic [9:0]  count_value;
  logic [15:0] total_credit;
  logic [15:0] total_pending;

  assign count_value = (count_words_q > 10'd956) ? 10'd956 : count_words_q;
  assign count_overrun = count_q & (count_words_q > 10'd956) & ({2'b00, count_container_q} < 8'(CONTAINERS));

  // running sums give the credit dropped at a frame without adding 64 counts
  always_ff @(posedge clk) begin
    if (reset) begin
      total_credit <= '0;
      total_pending <= '0;
      dropped_credit <= 1'b0;
      dropped_credit_words <= '0;
    end else begin
      dropped_credit <= frame_q & (total_credit != 16'd0);
      dropped_credit_words <= total_credit;
      if (frame_q) begin
        total_credit <= total_pending - {15'd0, answer};
        total_pending <= (count_select != 64'd0) ? {6'd0, count_value} : 16'd0;
      end else begin
        total_credit <= total_credit - {15'd0, answer};
        total_pending <= total_pending + {6'd0, count_value & {10{count_select != 64'd0}}} - {6'd0, count_pending};
      end
    end
  end

  // round-robin choice of each container, and the take requests
  logic [63:0] write_enable;

  for (genvar container = 0; container < 64; container++) begin : g_container
    if (container < CONTAINERS) begin : g_served
      logic        gated_clk;
      logic [1:0]  next_class;
      logic        next_round;
      logic [1:0]  current_class;
      logic        positive_now;
      logic        turn_now;
      logic [1:0]  following1;
      logic [1:0]  following2;
      logic [3:0]  eligible;
      logic [2:0]  passed;
      logic        twice;
      logic        next_flag;
      logic        loop_here;
      logic        merge_here;
      logic        choose_here;
      logic        result_here;
      logic        hint_here;
      logic [9:0]  credit_next;
      logic [9:0]  pending_next;
      packet_t     packet_next;
      slot_t       slot0_next;
      slot_t       slotr_next;
      hints_t      hints_next;
      logic [1:0]  pointer_next;
      logic [2:0]  positive_next;
      logic [2:0]  turn_next;
      logic [2:0]  skip_next;
      logic        ran_empty;
      logic        ran_empty_next;
      logic [3:0]  arriving;
      logic [3:0]  stored;
      logic [1:0]  last_class;
      logic        boundary_here;
      logic        late_head;

      assign current_class = (pointer[container] == 2'd0) ? 2'd3 : pointer[container];
      // the sign written in this cycle is already the one that counts
      assign positive_now = (positive_select[container] && positive_queue[1:0] == current_class) ? positive_value : (current_class == 2'd1) ? positive[container][0] : (current_class == 2'd2) ? positive[container][1] : positive[container][2];
      assign following1 = (current_class == 2'd3) ? 2'd1 : current_class + 2'd1;
      assign following2 = (following1 == 2'd3) ? 2'd1 : following1 + 2'd1;

      assign turn_now = (positive_select[container] && positive_queue[1:0] == current_class) ? turn_value : (current_class == 2'd1) ? turn[container][0] : (current_class == 2'd2) ? turn[container][1] : turn[container][2];

      // a class is eligible for a new turn if one more quantum makes its deficit positive, or if it was passed over once
      always_comb begin
        eligible = {hints[container].valid[3:1] & (turn[container] | skip[container]), 1'b0};
        for (int klass = 1; klass < 4; klass++) begin
          if (current_class == 2'(klass)) begin
            eligible[klass] = hints[container].valid[klass] & (turn_now | skip[container][klass - 1]);
          end
        end
      end

      // the class that keeps a positive deficit goes on, otherwise the next eligible class with a packet
      // classes passed over keep their quantum as a skip bit, paid at their next take, so the shares stay as planned
      // with no class eligible, every class with a packet is visited once and the first one gets its second quantum
      always_comb begin
        next_class = current_class;
        next_round = 1'b1;
        passed = '0;
        twice = 1'b0;
        if (hints[container].valid[current_class] && positive_now) begin
          next_round = 1'b0;
        end else if (eligible[following1]) begin
          next_class = following1;
        end else if (eligible[following2]) begin
          next_class = following2;
          for (int klass = 1; klass < 4; klass++) begin
            if (following1 == 2'(klass)) begin
              passed[klass - 1] = hints[container].valid[klass];
            end
          end
        end else if (eligible[current_class]) begin
          for (int klass = 1; klass < 4; klass++) begin
            if (2'(klass) != current_class) begin
              passed[klass - 1] = hints[container].valid[klass];
            end
          end
        end else if (hints[container].valid[following1]) begin
          next_class = following1;
          twice = 1'b1;
          for (int klass = 1; klass < 4; klass++) begin
            if (following1 != 2'(klass)) begin
              passed[klass - 1] = hints[container].valid[klass];
            end
          end
        end else if (hints[container].valid[following2]) begin
          next_class = following2;
          twice = 1'b1;
          for (int klass = 1; klass < 4; klass++) begin
            if (current_class == 2'(klass)) begin
              passed[klass - 1] = hints[container].valid[klass];
            end
          end
        end else begin
          twice = hints[container].valid[current_class];
        end
      end

      assign has_credit[container] = credit[container] != 10'd0;
      assign has_pending[container] = pending[container] != 10'd0;
      assign last_word[container] = packet[container].left == 9'd0;
      assign slot_request[container] = (slot0[container].state == EMPTY) & hints[container].valid[0];
      assign rotation_request[container] = (slotr[container].state == EMPTY) & (|hints[container].valid[3:1]);
      assign slot_cell[9 * container +: 9] = hints[container].head[8:0];
      assign rotation_cell[9 * container +: 9] = hints[container].head[9 * next_class +: 9];
      assign rotation_class[2 * container +: 2] = next_class;
      assign rotation_round[container] = next_round;
      assign rotation_double[container] = next_round & (twice | ((next_class == 2'd1) ? skip[container][0] : (next_class == 2'd2) ? skip[container][1] : skip[container][2]));
      assign rotation_skip[3 * container +: 3] = passed;
      assign rotation_positive[container] = positive_now;

      // the positive bit of a class that is not current tells whether its queue held a packet when its turn ended
      // a new turn of a class whose queue was empty then starts from a cleared deficit; a promotion that stays with
      // the current class keeps it, because the queue has a packet, and the arbiter's pick of it clears it
      assign next_flag = (next_class == 2'd1) ? positive[container][0] : (next_class == 2'd2) ? positive[container][1] : positive[container][2];
      assign rotation_clear[container] = (next_class != current_class) & !next_flag;
      // the arbiter's pick of the current class keeps its deficit unless the queue ran empty as the turn ended, since
      // a held promotion register also leaves the slot empty with packets stored
      assign rotation_keep[container] = (next_class != current_class) ? next_flag : !ran_empty;

      assign loop_here = request_write_q[container];
      assign merge_here = merge_select[container] & !same_merge;
      assign choose_here = choose_select[container];
      assign result_here = result_select[container];
      assign hint_here = hint_select[container];

      // a queue counts as empty at the boundary after the last packet of its turn, which comes after the choice
      assign arriving = hint_here ? (4'd1 << hint_queue[1:0]) : 4'd0;
      assign stored = hints[container].valid | arriving;
      assign last_class = packet[container].klass;
      assign boundary_here = loop_here & answer & !packet[container].active;
      // a head of the last packet's class that arrives before that boundary keeps the deficit
      assign late_head = (last_class != 2'd0) & arriving[last_class];

      always_comb begin
        credit_next = credit[container];
        pending_next = pending[container];
        if (frame_q) begin
          credit_next = pending[container];
          pending_next = '0;
        end
        if (loop_here) begin
          credit_next = loop_credit;
        end
        if (count_select[container]) begin
          pending_next = count_value;
        end

        packet_next = packet[container];
        if (loop_here) begin
          packet_next = loop_result;
        end else if (merge_here) begin
          packet_next = merged_other;
        end

        slot0_next = slot0[container];
        slotr_next = slotr[container];
        hints_next = hints[container];
        pointer_next = pointer[container];
        positive_next = positive[container];
        turn_next = turn[container];
        skip_next = skip[container];
        ran_empty_next = ran_empty;
        if (loop_here & start0) begin
          slot0_next.state = promote ? PENDING : EMPTY;
          if (promote) begin
            hints_next.valid[0] = 1'b0;
          end
        end
        if (loop_here & startr) begin
          slotr_next.state = defer ? WAIT : promote ? PENDING : EMPTY;
        end
        if (loop_here & late_choice) begin
          slotr_next.state = promote ? PENDING : EMPTY;
        end
        if (loop_here & !start0) begin
          if (promote) begin
            for (int klass = 1; klass < 4; klass++) begin
              if (sel_rotation_class == 2'(klass)) begin
                hints_next.valid[klass] = 1'b0;
              end
            end
            pointer_next = sel_rotation_class;
            for (int klass = 1; klass < 4; klass++) begin
              if (sel_rotation_class == 2'(klass)) begin
                skip_next[klass - 1] = 1'b0;
              end else if (sel_rotation_skip[klass - 1]) begin
                skip_next[klass - 1] = 1'b1;
              end
            end
          end
        end
        if (choose_here) begin
          if (choose_rotation) begin
            slotr_next.state = PENDING;
            pointer_next = choose_class;
            for (int klass = 1; klass < 4; klass++) begin
              if (choose_class == 2'(klass)) begin
                skip_next[klass - 1] = 1'b0;
              end else if (choose_skip[klass - 1]) begin
                skip_next[klass - 1] = 1'b1;
              end
            end
          end else begin
            slot0_next.state = PENDING;
          end
          for (int klass = 0; klass < 4; klass++) begin
            if (choose_class == 2'(klass)) begin
              hints_next.valid[klass] = 1'b0;
            end
          end
        end
        if (result_here) begin
          if (result_queue[1:0] == 2'd0) begin
            slot0_next = {READY, 2'd0, result_cell, result_word[8:0], result_word[30:18]};
          end else begin
            slotr_next = {READY, result_queue[1:0], result_cell, result_word[8:0], result_word[30:18]};
          end
          if (result_refused) begin
            slotr_next.state = EMPTY;
          end
          // constant selects only, since a computed part-select write simulates wrongly once flattened
          for (int klass = 0; klass < 4; klass++) begin
            if (result_queue[1:0] == 2'(klass)) begin
              hints_next.valid[klass] = !result_empty | result_refused;
              hints_next.head[9 * klass +: 9] = result_refused ? result_cell : result_word[17:9];
            end
          end
        end
        if (positive_select[container]) begin
          for (int klass = 1; klass < 4; klass++) begin
            if (positive_queue[1:0] == 2'(klass)) begin
              positive_next[klass - 1] = positive_value;
              turn_next[klass - 1] = turn_value;
            end
          end
        end
        // the next turn of a forgiven queue starts from zero and its quantum
        if (forgiven_select[container]) begin
          for (int klass = 1; klass < 4; klass++) begin
            if (positive_queue[1:0] == 2'(klass)) begin
              turn_next[klass - 1] = 1'b1;
            end
          end
        end
        // a class that stays current with no packet at the choice keeps the bits of its last take until the boundary
        if (loop_here & ((startr & !defer) | late_choice)) begin
          ran_empty_next = 1'b0;
          for (int klass = 1; klass < 4; klass++) begin
            if (slotr[container].klass == 2'(klass) && !stored[klass] && !promote) begin
              ran_empty_next = 1'b1;
            end
          end
        end
        if (choose_here & choose_rotation) begin
          ran_empty_next = 1'b0;
        end
        if (loop_here & promote & !start0 & (sel_rotation_class != current_class)) begin
          for (int klass = 1; klass < 4; klass++) begin
            if (current_class == 2'(klass)) begin
              positive_next[klass - 1] = stored[klass];
            end
          end
        end
        if (choose_here & choose_rotation & (choose_class != current_class)) begin
          for (int klass = 1; klass < 4; klass++) begin
            if (current_class == 2'(klass)) begin
              positive_next[klass - 1] = stored[klass] & (!ran_empty | late_head);
            end
          end
        end

        // turn end
        if (late_head) begin
          if (last_class == current_class) begin
            ran_empty_next = 1'b0;
          end else begin
            for (int klass = 1; klass < 4; klass++) begin
              if (last_class == 2'(klass)) begin
                positive_next[klass - 1] = 1'b1;
              end
            end
          end
        end
        // a head that arrives with the boundary counts as stored before it
        if (boundary_here & !late_head) begin
          for (int klass = 1; klass < 4; klass++) begin
            if (last_class == 2'(klass) && last_class == current_class && ran_empty) begin
              positive_next[klass - 1] = 1'b0;
              turn_next[klass - 1] = 1'b1;
            end
            if (last_class == 2'(klass) && last_class != current_class && !positive[container][klass - 1]) begin
              turn_next[klass - 1] = 1'b1;
            end
          end
        end
        if (hint_here) begin
          for (int klass = 0; klass < 4; klass++) begin
            if (hint_queue[1:0] == 2'(klass)) begin
              hints_next.valid[klass] = 1'b1;
              hints_next.head[9 * klass +: 9] = hint_cell;
            end
          end
        end
      end

      // one clock gate a container, opened by reset
      assign write_enable[container] = frame_q | loop_here | count_select[container] | merge_here | choose_here | result_here | hint_here | positive_select[container] | forgiven_select[container];

      shp_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable[container]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [9:0]  credit_q;
      logic [9:0]  pending_q;
      packet_t     packet_q;
      slot_t       slot0_q;
      slot_t       slotr_q;
      hints_t      hints_q;
      logic [1:0]  pointer_q;
      logic [2:0]  positive_q;
      logic [2:0]  turn_q;
      logic [2:0]  skip_q;
      logic        ran_empty_q;

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          credit_q <= '0;
          pending_q <= '0;
          packet_q <= '0;
          slot0_q <= '0;
          slotr_q <= '0;
          hints_q <= '0;
          pointer_q <= '0;
          positive_q <= '0;
          turn_q <= '1;
          skip_q <= '0;
          ran_empty_q <= 1'b0;
        end else begin
          credit_q <= credit_next;
          pending_q <= pending_next;
          packet_q <= packet_next;
          slot0_q <= slot0_next;
          slotr_q <= slotr_next;
          hints_q <= hints_next;
          pointer_q <= pointer_next;
          positive_q <= positive_next;
          turn_q <= turn_next;
          skip_q <= skip_next;
          ran_empty_q <= ran_empty_next;
        end
      end

      assign ran_empty = ran_empty_q;

      assign credit[container] = credit_q;
      assign pending[container] = pending_q;
      assign packet[container] = packet_q;
      assign slot0[container] = slot0_q;
      assign slotr[container] = slotr_q;
      assign hints[container] = hints_q;
      assign pointer[container] = pointer_q;
      assign positive[container] = positive_q;
      assign turn[container] = turn_q;
      assign skip[container] = skip_q;
    end else begin : g_unserved
      assign credit[container] = '0;
      assign pending[container] = '0;
      assign packet[container] = '0;
      assign slot0[container] = '0;
      assign slotr[container] = '0;
      assign hints[container] = '0;
      assign pointer[container] = '0;
      assign positive[container] = '0;
      assign turn[container] = '0;
      assign skip[container] = '0;
      assign slot_request[container] = 1'b0;
      assign rotation_request[container] = 1'b0;
      assign slot_cell[9 * container +: 9] = '0;
      assign rotation_cell[9 * container +: 9] = '0;
      assign rotation_class[2 * container +: 2] = '0;
      assign rotation_round[container] = 1'b0;
      assign rotation_double[container] = 1'b0;
      assign rotation_skip[3 * container +: 3] = '0;
      assign rotation_positive[container] = 1'b0;
      assign rotation_clear[container] = 1'b0;
      assign rotation_keep[container] = 1'b0;
      assign write_enable[container] = 1'b0;
      assign has_credit[container] = 1'b0;
      assign has_pending[container] = 1'b0;
      assign last_word[container] = 1'b0;
    end
  end

  // cells held by a queue in its descriptor, counted until the last word leaves
  logic [9:0] held_current;
  logic [9:0] held_first;
  logic [9:0] held_rotation;
  logic [9:0] held_leaving;

  assign held_current = (held_packet.active && held_packet.klass == held_queue[1:0]) ? {1'b0, held_packet.total} : 10'd0;
  assign held_first = (held_slot0.state == READY && held_queue[1:0] == 2'd0) ? {1'b0, held_slot0.code[12:5]} + 10'd1 : 10'd0;
  assign held_rotation = (held_slotr.state == READY && held_slotr.klass == held_queue[1:0] && held_queue[1:0] != 2'd0) ? {1'b0, held_slotr.code[12:5]} + 10'd1 : 10'd0;
  always_comb begin
    held_leaving = '0;
    for (int stage = 0; stage < 4; stage++) begin
      if (return_stage_valid[stage] && return_stage_queue[stage] == held_queue) begin
        held_leaving = held_leaving + {1'b0, return_stage_cells[stage]};
      end
    end
  end

  assign held_cells = held_current + held_first + held_rotation + held_leaving;

  // store checks: slots, cell window and next heads
  property no_slot0_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) result_valid && result_queue[1:0] == 2'd0 |-> slot0[result_queue[7:2]].state == PENDING;
  endproperty

  slot0_overflow : assert property (no_slot0_overflow)
    else $error("store overflow: class 0 slot of container %0d", $sampled(result_queue[7:2]));

  property no_slotr_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) result_valid && result_queue[1:0] != 2'd0 |-> slotr[result_queue[7:2]].state == PENDING;
  endproperty

  slotr_overflow : assert property (no_slotr_overflow)
    else $error("store overflow: round-robin slot of container %0d", $sampled(result_queue[7:2]));

  property no_slot0_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) start0 |-> sel_slot0.state == READY;
  endproperty

  slot0_underflow : assert property (no_slot0_underflow)
    else $error("store underflow: class 0 slot of container %0d", $sampled(request_container_q));

  property no_slotr_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) startr |-> sel_slotr.state == READY;
  endproperty

  slotr_underflow : assert property (no_slotr_underflow)
    else $error("store underflow: round-robin slot of container %0d", $sampled(request_container_q));

  property no_window_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) issue |-> !loop_packet.look_busy && ({1'b0, named} + 3'd1 + {2'b00, loop_packet.unknown != 8'd1}) <= 3'd3;
  endproperty

  window_overflow : assert property (no_window_overflow)
    else $error("store overflow: cell window of container %0d", $sampled(request_container_q));

  property no_missing_cell;
    @(posedge clk) disable iff (reset !== 1'b0) (shift |-> (now.known[0] | same_merge));
  endproperty

  missing_cell : assert property (no_missing_cell)
    else $error("store underflow: cell window of container %0d", $sampled(request_container_q));

  // a next head is taken by a promotion or a pick, and delivered by a take result or an append to an empty queue
  property no_promote_head_underflow;
    @(posedge clk) disable iff (reset !== 1'b0)
      promote |-> (2'd1 + {1'b0, choose_valid && {choose_container, choose_class} == promote_queue}) <= {1'b0, hints[promote_queue[7:2]].valid[promote_queue[1:0]]};
  endproperty

  promote_head_underflow : assert property (no_promote_head_underflow)
    else $error("store underflow: next head of queue %0d", $sampled(promote_queue));

  property no_choose_head_underflow;
    @(posedge clk) disable iff (reset !== 1'b0)
      choose_valid |-> (2'd1 + {1'b0, promote && promote_queue == {choose_container, choose_class}}) <= {1'b0, hints[choose_container].valid[choose_class]};
  endproperty

  choose_head_underflow : assert property (no_choose_head_underflow)
    else $error("store underflow: next head of queue %0d", $sampled({choose_container, choose_class}));

  property no_result_head_overflow;
    @(posedge clk) disable iff (reset !== 1'b0)
      result_valid && (!result_empty || result_refused) |-> ({1'b0, hints[result_queue[7:2]].valid[result_queue[1:0]]} + 2'd1 + {1'b0, hint_valid && hint_queue == result_queue})
                      <= (2'd1 + {1'b0, promote && promote_queue == result_queue} + {1'b0, choose_valid && {choose_container, choose_class} == result_queue});
  endproperty

  result_head_overflow : assert property (no_result_head_overflow)
    else $error("store overflow: next head of queue %0d", $sampled(result_queue));

  property no_hint_head_overflow;
    @(posedge clk) disable iff (reset !== 1'b0)
      hint_valid |-> ({1'b0, hints[hint_queue[7:2]].valid[hint_queue[1:0]]} + 2'd1 + {1'b0, result_valid && (!result_empty || result_refused) && result_queue == hint_queue})
                     <= (2'd1 + {1'b0, promote && promote_queue == hint_queue} + {1'b0, choose_valid && {choose_container, choose_class} == hint_queue});
  endproperty

  hint_head_overflow : assert property (no_hint_head_overflow)
    else $error("store overflow: next head of queue %0d", $sampled(hint_queue));

endmodule
