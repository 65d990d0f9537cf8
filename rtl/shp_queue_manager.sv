module shp_queue_manager #(
  parameter int CONTAINERS = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        ingress_reset,
  output logic        init_done,

  input  logic        append_valid,
  input  logic [7:0]  append_queue,
  input  logic [8:0]  append_cell,
  input  logic [31:0] append_link,
  input  logic [8:0]  append_cells,
  output logic        append_ready,

  input  logic        take_valid,
  input  logic [7:0]  take_queue,
  input  logic [8:0]  take_cell,
  input  logic        take_round,
  input  logic        take_double,
  input  logic        take_clear,
  input  logic        take_refill,
  input  logic [7:0]  refill_queue,
  output logic        take_ready,
  output logic        refill_ready,

  output logic        take_read,
  output logic [8:0]  take_read_cell,
  input  logic [31:0] take_word,
  output logic        manager_write,
  output logic [8:0]  manager_cell,
  output logic [31:0] manager_word,
  input  logic        link_room,

  output logic        result_valid,
  output logic [7:0]  result_queue,
  output logic [8:0]  result_cell,
  output logic [31:0] result_word,
  output logic        result_empty,
  output logic        result_refused,
  output logic        positive_valid,
  output logic [7:0]  positive_queue,
  output logic        positive_value,
  output logic        turn_value,
  output logic        forgiven_valid,
  output logic        hint_valid,
  output logic [7:0]  hint_queue,
  output logic [8:0]  hint_cell,

  output logic        head_enable,
  output logic        head_write,
  output logic [7:0]  head_address,
  output logic [63:0] head_write_data,
  input  logic [63:0] head_read_data,
  output logic        tail_enable,
  output logic        tail_write,
  output logic [7:0]  tail_address,
  output logic [63:0] tail_write_data,
  input  logic [63:0] tail_read_data,

  output logic [7:0]  held_queue,
  input  logic [9:0]  held_cells,
  input  logic        open_valid,
  input  logic [7:0]  open_queue,
  input  logic [8:0]  open_cells,
  input  logic        writer_idle,
  input  logic [39:0] allowance,

  input  logic        resync_command,
  input  logic        resync_request,
  output logic        resync_running,
  output logic        resync_busy,
  output logic        ingress_enable,
  output logic        ingress_open,
  input  logic        return_valid,
  input  logic [7:0]  return_queue,
  input  logic [9:0]  return_cells,
  output logic        direct_push,
  output logic [7:0]  direct_queue,
  output logic [9:0]  direct_cells,
  input  logic [4:0]  credit_free,
  input  logic        credit_empty,
  output logic        credit_push,
  output logic        credit_init,
  output logic [7:0]  credit_queue,
  output logic [9:0]  credit_cells,

  input  logic        indirect_valid,
  input  logic        indirect_write,
  input  logic [7:0]  indirect_queue,
  input  logic [13:0] indirect_quantum,
  output logic        indirect_done,
  output logic [13:0] indirect_quantum_read,
  output logic [9:0]  indirect_occupancy,
  output logic        return_hold
);

  // return FIFO: from five entries on, takes and appends wait for return commands and no packet starts, so only the
  // packets already started (one a container) and the six decisions still in the egress pipeline can add returns,
  // while return commands take at least one entry in two cycles (specification, section Return FIFO)
  localparam int OWED_BOUND = 6 + (CONTAINERS + 7) / 2;
  localparam logic [5:0] OWED_FULL = 6'(OWED_BOUND);
  localparam logic [5:0] OWED_HOLD = 6'd5;

  // command kinds
  localparam logic [2:0] NONE = 3'd0;
  localparam logic [2:0] TAKE = 3'd1;
  localparam logic [2:0] APPEND = 3'd2;
  localparam logic [2:0] SWEEP = 3'd3;
  localparam logic [2:0] READ = 3'd4;
  localparam logic [2:0] QUANTUM = 3'd5;
  localparam logic [2:0] RETURN = 3'd6;

  // resync steps
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HOLD = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] SCAN = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;

  logic [8:0]   init_count;
  logic         append_held;
  logic [7:0]   held_append_queue;
  logic [8:0]   held_append_cell;
  logic [31:0]  held_append_link;
  logic [8:0]   held_append_cells;
  logic         append_go;
  logic         take_go;
  logic         take_bypass;
  logic         take_pass;
  logic         refill_due;
  logic [1:0]   posted_valid;
  logic [7:0]   posted_queue [2];
  logic [63:0]  posted_word [2];
  logic         posted;
  logic         posted_drain;
  logic         posted_keep;
  logic [1:0]   posted_forward;
  logic [255:0] untaken;
  logic [255:0] withhold;
  logic [7:0]   owed_queue [OWED_BOUND];
  logic [9:0]   owed_cells [OWED_BOUND];
  logic [5:0]   owed_count;
  logic         return_ready;
  logic         owed_push;
  logic         owed_pop;
  logic         return_issue;
  logic         return_pass;
  logic         direct_pass;
  logic         indirect_ok;
  logic         indirect_first;
  logic [4:0]   indirect_wait;
  logic [9:0]   owed_held;
  logic [9:0]   paid;
  logic [9:0]   owed_left;
  logic         over;
  logic [9:0]   withheld2;
  logic [9:0]   held2;
  logic [9:0]   counted2;
  logic [9:0]   descriptor2;
  logic [9:0]   owed2;
  logic [9:0]   open2;
  logic         owed_route;

  logic [2:0]   chosen;
  logic [2:0]   kind1;
  logic [7:0]   queue1;
  logic [8:0]   cell1;
  logic [31:0]  link1;
  logic [8:0]   cells1;
  logic         round1;
  logic         double1;
  logic         clear1;
  logic [13:0]  quantum1;
  logic [63:0]  head_read1;
  logic [63:0]  head1;
  logic [63:0]  tail1;
  logic         empty_now;
  logic         link_append;

  logic [2:0]   kind2;
  logic [7:0]   queue2;
  logic [8:0]   cell2;
  logic [31:0]  link2;
  logic [8:0]   cells2;
  logic         hint2;
  logic [13:0]  quantum2;
  logic [63:0]  head2;
  logic [63:0]  tail2;
  logic [63:0]  head_next;
  logic [63:0]  tail_next;
  logic         head_written;
  logic         tail_written;
  logic         take_empty;
  logic [12:0]  take_bytes;
  logic [15:0]  deficit_base1;
  logic [15:0]  deficit_sum1;
  logic         deficit_over1;
  logic         quantum_forward;
  logic         forgiven1;
  logic [13:0]  quantum_base1;
  logic [15:0]  deficit_base2;
  logic         refused2;
  logic [15:0]  deficit_next;
  logic [8:0]   take_cells;
  logic [17:0]  turn_sum;
  logic [16:0]  turn_charge;

  logic [2:0]   step;
  logic         pending;
  logic         reset_seen;
  logic [6:0]   wait_count;
  logic [8:0]   sweep_queue;
  logic         sweep_issue;
  logic [9:0]   limit;
  logic [10:0]  headroom;

  // initialization writes every queue word once
  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= '0;
    end else if (!init_count[8]) begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_done = init_count[8];

  // command choice: takes, appends, returns, sweeps, register accesses
  // a sweep writes its queue word only when the withheld count changes
  assign head_written = kind2 == TAKE || kind2 == QUANTUM || kind2 == RETURN || (kind2 == SWEEP && (over || head2[49:40] != 10'd0));
  assign tail_written = kind2 == APPEND;
  // a register command needs only its queue-state words free, one such command in flight at a time; it goes after
  // takes, and after 16 cycles of waiting before them, so that a steady stream of takes cannot hold it off
  // from 16 to 31 cycles it still lets a refill take go first, since that take may be due at the next boundary
  assign indirect_ok = init_done & indirect_valid & !indirect_done & (owed_count == 6'd0) & (kind1 != READ) & (kind1 != QUANTUM) & (kind2 != QUANTUM) & !head_written & !posted & (indirect_write | !tail_written);
  assign indirect_first = indirect_ok & indirect_wait[4] & (!(take_valid & take_refill) | (&indirect_wait));

  always_ff @(posedge clk) begin
    if (reset || !indirect_valid || chosen == READ || chosen == QUANTUM) begin
      indirect_wait <= '0;
    end else if (!(&indirect_wait)) begin
      indirect_wait <= indirect_wait + 5'd1;
    end
  end

  // from five queued returns on, return commands go ahead of takes and appends, so they take one entry in two cycles
  assign take_ready = init_done & !head_written & !posted & (owed_count < OWED_HOLD) & !indirect_first;
  // a refill take reads u_qhead even in a cycle in which stage 2 writes another queue's word, or a quantum write its
  // own; that write is posted and goes in a later cycle without a stage 2 write, and no other command reads u_qhead
  // until the posted writes are done
  // a refill take also goes ahead of a posted write, and up to two writes are posted, so that a write held back by
  // stage 2 writes never takes the cycle in which a refill take is due; a register command that has waited 31
  // cycles stops this, since it needs the posted writes done
  assign refill_due = init_done & (owed_count < OWED_HOLD) & !(indirect_valid & (&indirect_wait));
  assign refill_ready = refill_due & (head_written ? (!posted_valid[1] & ((refill_queue != queue2) | (kind2 == QUANTUM))) : posted);
  assign take_bypass = take_valid & take_refill & refill_ready & head_written;
  assign take_pass = take_valid & take_refill & refill_ready & !head_written;
  assign take_go = (take_valid & take_ready) | take_bypass | take_pass;
  assign return_ready = (owed_count != 6'd0) & !return_pass & (credit_free > 5'd5) & !head_written & !posted;
  assign append_go = append_held & link_room & !take_go & !tail_written & !indirect_ok & !((owed_count >= OWED_HOLD) & return_ready);
  assign return_issue = return_ready & !take_go & !append_go;

  // a queued return of a queue that owes nothing leaves at once through the direct port, which is idle while returns
  // are queued, and goes behind the message of a return command in stage 2 but waits for one in stage 1
  // its own sweep in stage 1 or 2 may be about to set the withhold bit, so it then takes the full return command
  assign return_pass = !withhold[owed_queue[0]] & !((kind1 == SWEEP) & (queue1 == owed_queue[0])) & !((kind2 == SWEEP) & (queue2 == owed_queue[0]));
  assign direct_pass = (owed_count != 6'd0) & return_pass & (kind1 != RETURN);
  // a sweep waits until the return FIFO holds seven returns or fewer, so that the count of its queue's queued
  // returns needs only the first eight entries
  assign sweep_issue = (step == SCAN) & !sweep_queue[8] & !take_go & !append_held & !return_issue & !head_written & !posted & !tail_written & (credit_free > 5'd5) & (owed_count < 6'd8);

  // appends wait in a register of their own
  assign append_ready = init_done & !append_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      append_held <= 1'b0;
    end else if (append_valid & append_ready) begin
      append_held <= 1'b1;
    end else if (append_go) begin
      append_held <= 1'b0;
    end
    if (append_valid & append_ready) begin
      held_append_queue <= append_queue;
      held_append_cell <= append_cell;
      held_append_link <= append_link;
      held_append_cells <= append_cells;
    end
  end

  property no_append_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) append_valid & append_ready |-> !append_held | append_go;
  endproperty

  append_overflow : assert property (no_append_overflow)
    else $error("store overflow: append register");

  property no_append_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) append_go |-> append_held;
  endproperty

  append_underflow : assert property (no_append_underflow)
    else $error("store underflow: append register");

  always_comb begin
    chosen = NONE;
    if (indirect_first) begin
      chosen = (indirect_write) ? QUANTUM : READ;
    end else if (take_go) begin
      chosen = TAKE;
    end else if (indirect_ok) begin
      chosen = (indirect_write) ? QUANTUM : READ;
    end else if (append_go) begin
      chosen = APPEND;
    end else if (return_issue) begin
      chosen = RETURN;
    end else if (sweep_issue) begin
      chosen = SWEEP;
    end
  end

  // stage 0, the queue-state reads
  always_comb begin
    head_enable = 1'b0;
    head_write = 1'b0;
    head_address = queue1;
    head_write_data = head_next;
    tail_enable = 1'b0;
    tail_write = 1'b0;
    tail_address = queue2;
    tail_write_data = tail_next;
    if (!init_done) begin
      head_enable = 1'b1;
      head_write = 1'b1;
      head_address = init_count[7:0];
      head_write_data = {34'd0, 14'd1024, 16'd0};
      tail_enable = 1'b1;
      tail_write = 1'b1;
      tail_address = init_count[7:0];
      tail_write_data = '0;
    end else begin
      if (head_written & !take_bypass) begin
        head_enable = 1'b1;
        head_write = 1'b1;
        head_address = queue2;
      end else if (posted_drain) begin
        head_enable = 1'b1;
        head_write = 1'b1;
        head_address = posted_queue[0];
        head_write_data = posted_word[0];
      end else if (chosen == TAKE || chosen == SWEEP || chosen == READ || chosen == QUANTUM || chosen == RETURN) begin
        head_enable = 1'b1;
        head_address = (chosen == TAKE) ? take_queue : (chosen == SWEEP) ? sweep_queue[7:0] : (chosen == RETURN) ? owed_queue[0] : indirect_queue;
      end
      if (tail_written) begin
        tail_enable = 1'b1;
        tail_write = 1'b1;
        tail_address = queue2;
      end else if (chosen == APPEND || chosen == SWEEP || chosen == READ) begin
        tail_enable = 1'b1;
        tail_address = (chosen == APPEND) ? held_append_queue : (chosen == SWEEP) ? sweep_queue[7:0] : indirect_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kind1 <= NONE;
    end else begin
      kind1 <= chosen;
    end
    queue1 <= (chosen == TAKE) ? take_queue : (chosen == APPEND) ? held_append_queue : (chosen == SWEEP) ? sweep_queue[7:0] : (chosen == RETURN) ? owed_queue[0] : indirect_queue;
    cell1 <= (chosen == TAKE) ? take_cell : held_append_cell;
    link1 <= held_append_link;
    cells1 <= (chosen == RETURN) ? owed_cells[0][8:0] : held_append_cells;
    round1 <= take_round;
    double1 <= take_double;
    clear1 <= take_clear;
    quantum1 <= indirect_quantum;
  end

  // posted u_qhead writes, oldest first, no two of one queue
  // a posted word is dropped when stage 2 writes the same queue again, since that word already holds it
  assign posted = posted_valid[0];
  assign posted_drain = init_done & posted & !head_written & !take_pass;
  assign posted_keep = posted_valid[0] & !(head_written & (posted_queue[0] == queue2));

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_valid <= '0;
    end else if (take_bypass) begin
      posted_valid <= {posted_keep, 1'b1};
    end else if (head_written) begin
      posted_valid <= {posted_keep & posted_valid[1] & (posted_queue[1] != queue2), posted_keep | (posted_valid[1] & (posted_queue[1] != queue2))};
    end else if (posted_drain) begin
      posted_valid <= {1'b0, posted_valid[1]};
    end
    if (take_bypass & !posted_keep) begin
      posted_queue[0] <= queue2;
      posted_word[0] <= head_next;
    end else if ((head_written & !posted_keep) | posted_drain) begin
      posted_queue[0] <= posted_queue[1];
      posted_word[0] <= posted_word[1];
    end
    if (take_bypass) begin
      posted_queue[1] <= queue2;
      posted_word[1] <= head_next;
    end
  end

  // stage 1 selects, decided at admission
  // a take admitted past a posted write or past a quantum write of its own queue reads the word from before that
  // write, so stage 1 takes the posted word instead
  always_ff @(posedge clk) begin
    if (reset) begin
      posted_forward <= '0;
    end else if (take_bypass) begin
      posted_forward <= (refill_queue == queue2) ? {posted_keep, !posted_keep} : {1'b0, posted_keep & (posted_queue[0] == take_queue)};
    end else if (take_pass) begin
      posted_forward <= {posted_valid[1] & (posted_queue[1] == take_queue), posted_queue[0] == take_queue};
    end else begin
      posted_forward <= '0;
    end
    quantum_forward <= (kind1 == QUANTUM) & (queue1 == take_queue);
  end

  // stage 1, read data with a posted word or the word that stage 2 writes to the same queue
  assign head_read1 = posted_forward[0] ? posted_word[0] : posted_forward[1] ? posted_word[1] : head_read_data;

  always_comb begin
    head1 = head_read1;
    tail1 = tail_read_data;
    if (head_written && queue2 == queue1) begin
      head1 = head_next;
    end
    if (tail_written && queue2 == queue1) begin
      tail1 = tail_next;
    end
  end

  // the take in stage 2 may have emptied the queue that this append finds; a refused take leaves it as it was
  assign empty_now = (kind2 == TAKE) & take_empty & !refused2 & (queue2 == queue1);
  assign link_append = (kind1 == APPEND) & untaken[queue1] & !empty_now;
  assign take_read = kind1 == TAKE;
  assign take_read_cell = cell1;
  assign manager_write = link_append;
  assign manager_cell = tail1[8:0];
  assign manager_word = link_pack(tail1[40:9], cell1);

  always_ff @(posedge clk) begin
    if (reset) begin
      kind2 <= NONE;
    end else begin
      kind2 <= (kind1 == READ) ? NONE : kind1;
    end
    queue2 <= queue1;
    cell2 <= cell1;
    link2 <= link1;
    cells2 <= cells1;
    hint2 <= !link_append;
    quantum2 <= quantum1;
    // a take clears the forgiven bit only when it starts a turn, since a quantum write in stage 2 may just have set it
    head2 <= {head1[63:51], head1[50] & !((kind1 == TAKE) & round1), head1[49:0]};
    tail2 <= tail1;
    deficit_base2 <= deficit_base1;
    refused2 <= round1 & (deficit_base1[15] | (deficit_base1 == 16'd0));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      untaken <= '0;
    end else begin
      if (kind2 == TAKE && take_empty && !refused2) begin
        untaken[queue2] <= 1'b0;
      end
      if (kind1 == APPEND) begin
        untaken[queue1] <= 1'b1;
      end
    end
  end

  // stage 2, take result and queue-state writes
  assign take_empty = take_word[17:9] == cell2;
  assign take_bytes = take_word[30:18];
  assign take_cells = {1'b0, take_bytes[12:5]} + 9'd1;
  // the quantum of a new turn is added in stage 1, so stage 2 only charges the length
  // a queue has one take in flight at most, so its deficit needs no forwarding from stage 2, but the write of its
  // last take may still be posted; a quantum write just ahead of the take changes the quantum and the forgiven bit
  // after its read, so both come from that write's stage 2 registers or from the posted word
  assign forgiven1 = quantum_forward ? (head2[50] | head2[15] | (head2[15:0] == 16'd0)) : head_read1[50];
  assign quantum_base1 = quantum_forward ? quantum2 : head_read1[29:16];

  // a turn that the descriptor skipped before gets its quantum here, twice over
  // a new turn starts from a cleared deficit when the queue was empty as its last turn ended, which the descriptor
  // tells, or when a quantum write found the deficit spent
  assign deficit_sum1 = ((round1 & (forgiven1 | clear1)) ? 16'd0 : head_read1[15:0]) + (!round1 ? 16'd0 : double1 ? {1'b0, quantum_base1, 1'b0} : {2'b00, quantum_base1});
  // a new turn starts from at most twice the quantum, so a turn that ends early keeps at most one quantum of a
  // positive deficit and no sum can wrap; the comparison runs beside the adder and only selects its result
  assign deficit_over1 = round1 & !(forgiven1 | clear1) & !head_read1[15] & (head_read1[14:0] > (double1 ? 15'd0 : {1'b0, quantum_base1}));
  assign deficit_base1 = deficit_over1 ? {1'b0, quantum_base1, 1'b0} : deficit_sum1;
  assign deficit_next = deficit_base2 - {3'b000, take_bytes} - 16'd1;

  always_comb begin
    head_next = head2;
    tail_next = {13'd0, tail2[50:41] + {1'b0, cells2}, link2, cell2};
    case (kind2)
      TAKE: begin
        if (refused2) begin
          head_next[15:0] = deficit_base2;
        end else begin
          head_next[39:30] = head2[39:30] + {1'b0, take_cells};
          if (queue2[1:0] != 2'd0) begin
            head_next[15:0] = deficit_next;
          end
        end
      end
      SWEEP: head_next[49:40] = withheld2;
      RETURN: head_next[49:40] = owed_left;
      // a deficit that is not positive starts its next turn from zero
      QUANTUM: begin
        head_next[29:16] = quantum2;
        if (head2[15] || head2[15:0] == 16'd0) begin
          head_next[50] = 1'b1;
        end
      end
      default: head_next[29:16] = quantum2;
    endcase
  end

  assign result_valid = kind2 == TAKE;
  assign result_queue = queue2;
  assign result_cell = cell2;
  assign result_word = take_word;
  assign result_empty = take_empty;

  // a new turn whose deficit stays at or below zero takes nothing, and the slot moves on
  assign result_refused = refused2;
  // the sign of the new deficit reaches the descriptor one cycle after the candidate
  // a quantum write that sets the forgiven bit sets the turn bit of its class in the same way, so that the class is
  // eligible at its next visit
  always_ff @(posedge clk) begin
    if (reset) begin
      positive_valid <= 1'b0;
      forgiven_valid <= 1'b0;
    end else begin
      positive_valid <= (kind2 == TAKE) & (queue2[1:0] != 2'd0);
      forgiven_valid <= (kind2 == QUANTUM) & (queue2[1:0] != 2'd0) & (head2[15] | (head2[15:0] == 16'd0));
    end
    positive_queue <= queue2;
    positive_value <= !deficit_base2[15] & ({1'b0, deficit_base2[14:0]} > ({3'b000, take_bytes} + 16'd1));
    turn_value <= !turn_sum[17] & (turn_sum[16:0] > turn_charge);
  end

  // whether one more quantum makes the new deficit positive, so the round robin can pass over a class that would refuse
  assign turn_sum = {{2{deficit_base2[15]}}, deficit_base2} + {4'b0000, head2[29:16]};
  assign turn_charge = refused2 ? 17'd0 : {4'b0000, take_bytes} + 17'd1;
  assign hint_valid = (kind2 == APPEND) & hint2;
  assign hint_queue = queue2;
  assign hint_cell = cell2;

  // register accesses
  always_ff @(posedge clk) begin
    if (reset) begin
      indirect_done <= 1'b0;
    end else begin
      indirect_done <= (kind1 == READ) | (kind2 == QUANTUM);
    end
    if (kind1 == READ) begin
      indirect_quantum_read <= head1[29:16];
      indirect_occupancy <= (tail_read_data[50:41] - head_read_data[39:30]) + held_cells;
    end
  end

  // resync: hold ready low, take the skid, drain, send every queue, wait for the last message
  assign held_queue = queue1;
  // the sweep counts what the queue holds from the counts as read, before any forwarding, to match the descriptor
  // a return that enters the return queue in this cycle has left the descriptor count, so it is counted here
  always_comb begin
    owed_held = (owed_push && return_queue == queue1) ? return_cells : 10'd0;
    for (int index = 0; index < 8; index++) begin
      if (6'(index) < owed_count && owed_queue[index] == queue1) begin
        owed_held = owed_held + owed_cells[index];
      end
    end
  end

  // the parts of the count are taken in stage 1 and added up in stage 2
  always_ff @(posedge clk) begin
    counted2 <= tail_read_data[50:41] - head_read_data[39:30];
    descriptor2 <= held_cells;
    owed2 <= owed_held;
    open2 <= (open_valid && open_queue == queue1) ? {1'b0, open_cells} : 10'd0;
  end

  assign held2 = counted2 + descriptor2 + owed2 + open2;

  assign limit = ({2'b00, queue2[7:2]} >= 8'(CONTAINERS)) ? 10'd0 : allowance[10 * queue2[1:0] +: 10];
  assign headroom = {1'b0, limit} - {1'b0, held2};
  assign over = headroom[10];
  assign withheld2 = over ? 10'(-headroom) : 10'd0;

  // returns owed to a lowered allowance pay off withheld cells first
  assign paid = (head2[49:40] < {1'b0, cells2}) ? head2[49:40] : {1'b0, cells2};
  assign owed_left = head2[49:40] - paid;

  assign credit_push = (kind2 == SWEEP) | ((kind2 == RETURN) & (paid != {1'b0, cells2}));
  assign credit_init = kind2 == SWEEP;
  assign credit_queue = queue2;
  assign credit_cells = (kind2 == SWEEP) ? (over ? 10'd0 : headroom[9:0]) : ({1'b0, cells2} - paid);

  // while any queue owes cells every return goes through the queue manager, so returns keep egress order
  // a sweep in stage 2 has not yet set its withhold bit for the return of this cycle, and a return command in stage 1
  // may have emptied the FIFO but sends its message only in stage 2
  assign owed_route = (|withhold) | (owed_count != 6'd0) | ((kind2 == SWEEP) & over) | (kind1 == RETURN);
  assign direct_push = (return_valid & !owed_route) | direct_pass;
  assign direct_queue = direct_pass ? owed_queue[0] : return_queue;
  assign direct_cells = direct_pass ? owed_cells[0] : return_cells;
  assign owed_push = return_valid & owed_route;
  assign owed_pop = (chosen == RETURN) | direct_pass;

  always_ff @(posedge clk) begin
    for (int index = 0; index < OWED_BOUND; index++) begin
      if (owed_push && (owed_count - {5'b00000, owed_pop}) == 6'(index)) begin
        owed_queue[index] <= return_queue;
        owed_cells[index] <= return_cells;
      end else if (owed_pop && index < OWED_BOUND - 1) begin
        owed_queue[index] <= owed_queue[index + 1];
        owed_cells[index] <= owed_cells[index + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ingress_reset) begin
      owed_count <= '0;
      withhold <= '0;
      return_hold <= 1'b0;
    end else begin
      owed_count <= owed_count - {5'b00000, owed_pop} + {5'b00000, owed_push};
      return_hold <= owed_count >= OWED_HOLD;
      if (kind2 == SWEEP) begin
        withhold[queue2] <= over;
      end
      if (kind2 == RETURN && owed_left == 10'd0) begin
        withhold[queue2] <= 1'b0;
      end
    end
  end

  // return FIFO, which a packet reset also empties
  property no_owed_overflow;
    @(posedge clk) disable iff ((reset | ingress_reset) !== 1'b0) ({1'b0, owed_count} + {6'd0, owed_push}) <= {1'b0, OWED_FULL} + {6'd0, owed_pop};
  endproperty

  owed_overflow : assert property (no_owed_overflow)
    else $error("store overflow: return FIFO");

  property no_owed_underflow;
    @(posedge clk) disable iff ((reset | ingress_reset) !== 1'b0) owed_pop |-> owed_count != 6'd0;
  endproperty

  owed_underflow : assert property (no_owed_underflow)
    else $error("store underflow: return FIFO");

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
      pending <= 1'b0;
      wait_count <= '0;
      sweep_queue <= '0;
      ingress_open <= 1'b0;
    end else begin
      if (resync_command | resync_request | reset_seen) begin
        pending <= 1'b1;
      end
      if (ingress_reset) begin
        ingress_open <= 1'b0;
      end
      case (step)
        IDLE: begin
          wait_count <= '0;
          sweep_queue <= '0;
          if (pending & init_done & !ingress_reset) begin
            step <= HOLD;
            pending <= resync_command | resync_request;
          end
        end
        HOLD: begin
          wait_count <= wait_count + 7'd1;
          if (wait_count[6]) begin
            step <= DRAIN;
          end
        end
        DRAIN: begin
          if (writer_idle & !append_held & kind1 != APPEND & kind2 != APPEND) begin
            step <= SCAN;
          end
        end
        SCAN: begin
          if (chosen == SWEEP) begin
            sweep_queue <= sweep_queue + 9'd1;
          end
          if (sweep_queue[8] & kind1 != SWEEP & kind2 != SWEEP) begin
            step <= FLUSH;
          end
        end
        default: begin
          if (credit_empty) begin
            step <= IDLE;
            ingress_open <= 1'b1;
          end
        end
      endcase
      if (ingress_reset) begin
        step <= IDLE;
      end
    end
  end

  // a reset of the packet side, also by a core reset, asks for a resync once the core has initialized;
  // the request has no reset of its own so that it outlives a core reset
  always_ff @(posedge clk) begin
    if (ingress_reset) begin
      reset_seen <= 1'b1;
    end else if (step == IDLE && pending && init_done && !ingress_reset) begin
      reset_seen <= 1'b0;
    end
  end

  assign resync_running = step != IDLE;
  assign resync_busy = resync_running | pending;

  // the enable crosses to the packet side, so it leaves from a flop of its own
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_enable <= 1'b0;
    end else begin
      ingress_enable <= ingress_open & (step == IDLE);
    end
  end

  function automatic logic [31:0] link_pack(input logic [31:0] word, input logic [8:0] next_packet);
    logic [30:0] body;
    body = {word[30:18], next_packet, word[8:0]};
    return {^body, body};
  endfunction

endmodule
