module shp_cell_writer #(
  parameter int CONTAINERS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ingress_reset,

  input  logic [6:0]   write_gray,
  output logic [6:0]   read_gray,
  output logic         fifo_read,
  output logic [5:0]   fifo_address,
  input  logic [127:0] fifo_data,
  input  logic [13:0]  side_data,

  input  logic [1:0]   ready_valid,
  input  logic [15:0]  ready_address,
  input  logic [17:0]  pair_count,
  output logic [1:0]   allocate,
  output logic         release_valid,
  output logic [511:0] release_map,
  output logic [17:0]  release_count,

  output logic         bank_write,
  output logic [1:0]   bank_select,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_data,
  input  logic         bank_space,
  input  logic [3:0]   bank_busy,

  output logic         link_write,
  output logic [8:0]   link_cell,
  output logic [31:0]  link_word,
  input  logic         link_ready,

  output logic         append_valid,
  output logic [7:0]   append_queue,
  output logic [8:0]   append_cell,
  output logic [31:0]  append_link,
  output logic [8:0]   append_cells,
  input  logic         append_ready,

  output logic         open_valid,
  output logic [7:0]   open_queue,
  output logic [8:0]   open_cells,
  output logic         idle,
  output logic [1:0]   protocol_errors,
  output logic         dropped_packet,
  output logic         resync_request
);

  localparam int COMMIT_DEPTH = 4;

  logic [6:0]   write_gray_sync;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   read_pointer_next;
  logic         fifo_empty;
  logic         word_valid;
  logic         word_sop;
  logic         word_eop;
  logic [3:0]   word_bytes;
  logic [7:0]   word_queue;

  logic         open;
  logic         discard;
  logic         quiet;
  logic         fresh;
  logic [7:0]   queue;
  logic [8:0]   first_cell;
  logic [8:0]   second_cell;
  logic [8:0]   current_cell;
  logic [8:0]   previous_cell;
  logic [8:0]   cells;
  logic         second_word;
  logic [13:0]  length;
  logic [511:0] open_map;
  logic [17:0]  open_pair_cells;
  logic [511:0] open_map_next;
  logic [17:0]  open_pair_next;

  logic         live;
  logic         start;
  logic         more;
  logic         stray;
  logic         skip;
  logic         bad_container;
  logic         too_long;
  logic         need_cell;
  logic         have_cell;
  logic         pick;
  logic [1:0]   pair_busy;
  logic         grant;
  logic [8:0]   new_cell;
  logic         no_cell;
  logic         finish;
  logic         discard_next;
  logic [4:0]   word_length;
  logic [13:0]  length_next;
  logic [8:0]   cells_next;
  logic [8:0]   current_next;
  logic [8:0]   previous_next;
  logic [8:0]   second_next;
  logic [8:0]   first_cell_now;
  logic [12:0]  length_code;
  logic [31:0]  first_link;
  logic [31:0]  last_link;
  logic         push_chain;
  logic         push_last;
  logic [1:0]   pushes;

  logic [8:0]   commit_cell [COMMIT_DEPTH];
  logic [31:0]  commit_word [COMMIT_DEPTH];
  logic         commit_append [COMMIT_DEPTH];
  logic [7:0]   commit_queue [COMMIT_DEPTH];
  logic [8:0]   commit_cells [COMMIT_DEPTH];
  logic [2:0]   commit_count;
  logic [2:0]   commit_slot;
  logic         commit_pop;
  logic         commit_space;
  logic [8:0]   push_cell [2];
  logic [31:0]  push_word [2];
  logic         push_append [2];

  // fifo read side
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_sync
    shp_sync_bit u_sync (
      .clk      (clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_sync[bit_index])
    );
  end

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      write_pointer[index] = ^(write_gray_sync >> index);
    end
  end

  assign fifo_empty = write_pointer == read_pointer;
  assign commit_space = ({1'b0, commit_count} + {2'b0, pushes}) <= 4'(COMMIT_DEPTH - 2);
  assign fifo_read = !fifo_empty & bank_space & commit_space & !ingress_reset;
  assign fifo_address = read_pointer[5:0];
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (ingress_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      word_valid <= 1'b0;
    end else begin
      if (fifo_read) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      word_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      {word_sop, word_eop, word_bytes, word_queue} <= side_data;
    end
  end

  // word decode
  assign live = word_valid & !ingress_reset;
  assign start = live & word_sop;
  assign more = live & !word_sop & open;
  assign stray = live & !word_sop & !open & !discard;
  assign skip = live & !word_sop & discard;
  assign bad_container = {2'b00, word_queue[7:2]} >= 8'(CONTAINERS);
  assign too_long = more & !second_word & (cells == 9'd256);
  assign need_cell = (start & !bad_container) | (more & !second_word & !too_long);
  assign have_cell = |ready_valid;
  assign grant = need_cell & have_cell;
  assign no_cell = need_cell & !have_cell;
  assign finish = word_eop & ((start & grant) | (more & !too_long & !no_cell));

  // the pair with more free cells, unless its bank queues are backing up
  assign pair_busy = {bank_busy[3] | bank_busy[2], bank_busy[1] | bank_busy[0]};
  assign pick = !(&ready_valid) ? ready_valid[1] : (pair_busy[0] != pair_busy[1]) ? pair_busy[0] : (pair_count[17:9] > pair_count[8:0]);
  assign new_cell = {pick, pick ? ready_address[15:8] : ready_address[7:0]};
  assign allocate = {grant & pick, grant & !pick};

  // bank write
  assign bank_write = grant | (more & second_word);
  assign bank_select = grant ? {pick, 1'b0} : {current_cell[8], 1'b1};
  assign bank_address = grant ? new_cell[7:0] : current_cell[7:0];
  assign bank_data = fifo_data;

  // packet state
  assign word_length = (!word_eop) ? 5'd16 : (word_bytes == 4'd0) ? 5'd16 : {1'b0, word_bytes};
  assign length_next = (start ? 14'd0 : length) + {9'd0, word_length};
  assign cells_next = start ? 9'd1 : cells + {8'd0, grant};
  assign current_next = grant ? new_cell : current_cell;
  assign previous_next = (grant & !start) ? current_cell : previous_cell;
  assign second_next = (grant & (cells == 9'd1) & !start) ? new_cell : second_cell;

  // links: the first at the end, then one for every second cell, naming the next two
  // the next-packet field of a first link names the cell itself until another packet is appended
  assign push_chain = grant & !start & !cells_next[0] & (cells_next >= 9'd4);
  assign push_last = finish & cells_next[0] & (cells_next >= 9'd3);
  assign first_cell_now = start ? new_cell : first_cell;
  assign length_code = 13'(length_next - 14'd1);
  assign first_link = link_pack(cells_next == 9'd1 ? 9'd0 : second_next, first_cell_now, length_code);
  assign last_link = link_pack(current_next, 9'd0, 13'd0);

  always_comb begin
    push_cell[0] = first_cell_now;
    push_word[0] = first_link;
    push_append[0] = 1'b1;
    if (push_chain) begin
      push_cell[0] = previous_cell;
      push_word[0] = link_pack(current_cell, new_cell, 13'd0);
      push_append[0] = 1'b0;
    end else if (push_last) begin
      push_cell[0] = previous_next;
      push_word[0] = last_link;
      push_append[0] = 1'b0;
    end
    push_cell[1] = first_cell_now;
    push_word[1] = first_link;
    push_append[1] = 1'b1;
  end

  assign pushes = {1'b0, push_chain} + {1'b0, push_last} + {1'b0, finish};

  // receive, discard and the discard that follows a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      discard <= 1'b0;
      quiet <= 1'b0;
      fresh <= 1'b1;
    end else if (ingress_reset) begin
      open <= 1'b0;
      discard <= 1'b0;
      quiet <= 1'b0;
      fresh <= 1'b1;
    end else if (live) begin
      open <= ((start & grant) | (more & !too_long & !no_cell)) & !word_eop;
      discard <= discard_next;
      quiet <= discard_next & ((stray & fresh) | (skip & quiet));
      fresh <= 1'b0;
    end
  end

  assign discard_next = !word_eop & ((start & (bad_container | no_cell)) | (more & (too_long | no_cell)) | stray | skip);
  assign resync_request = word_eop & ((stray & fresh) | (skip & quiet)) | (start & discard & quiet);

  always_ff @(posedge clk) begin
    if (start) begin
      queue <= word_queue;
      first_cell <= new_cell;
    end
    if (live) begin
      length <= length_next;
      cells <= cells_next;
      current_cell <= current_next;
      previous_cell <= previous_next;
      second_cell <= second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_word <= 1'b0;
    end else if (grant) begin
      second_word <= 1'b1;
    end else if (more) begin
      second_word <= 1'b0;
    end
  end

  // the free maps' copy of the ingress reset, named so that a testbench timing model can delay it
  logic map_reset;
  assign map_reset = ingress_reset;

  // cells of the open packet, returned at once when the packet is dropped
  assign release_valid = open & (start | too_long | no_cell | map_reset);
  assign release_map = open_map;
  assign release_count = open_pair_cells;

  always_comb begin
    open_map_next = (finish | release_valid) ? '0 : open_map;
    open_pair_next = (finish | release_valid) ? '0 : open_pair_cells;
    if (grant & !finish) begin
      open_map_next = open_map_next | (512'd1 << new_cell);
      if (new_cell[8]) begin
        open_pair_next[17:9] = open_pair_next[17:9] + 9'd1;
      end else begin
        open_pair_next[8:0] = open_pair_next[8:0] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_map <= '0;
      open_pair_cells <= '0;
    end else begin
      open_map <= open_map_next;
      open_pair_cells <= open_pair_next;
    end
  end

  // commit queue keeps link writes and appends in order
  assign commit_pop = (commit_count != 3'd0) & link_ready & (!commit_append[0] | append_ready);
  assign commit_slot = commit_count - {2'd0, commit_pop};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COMMIT_DEPTH; index++) begin
      if (pushes != 2'd0 && commit_slot == index[2:0]) begin
        commit_cell[index] <= push_cell[0];
        commit_word[index] <= push_word[0];
        commit_append[index] <= push_append[0];
        commit_queue[index] <= start ? word_queue : queue;
        commit_cells[index] <= cells_next;
      end else if (pushes == 2'd2 && commit_slot + 3'd1 == index[2:0]) begin
        commit_cell[index] <= push_cell[1];
        commit_word[index] <= push_word[1];
        commit_append[index] <= push_append[1];
        commit_queue[index] <= start ? word_queue : queue;
        commit_cells[index] <= cells_next;
      end else if (commit_pop && index < COMMIT_DEPTH - 1) begin
        commit_cell[index] <= commit_cell[index + 1];
        commit_word[index] <= commit_word[index + 1];
        commit_append[index] <= commit_append[index + 1];
        commit_queue[index] <= commit_queue[index + 1];
        commit_cells[index] <= commit_cells[index + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_count <= '0;
    end else begin
      commit_count <= commit_slot + {1'b0, pushes};
    end
  end

  assign link_write = (commit_count != 3'd0) & (!commit_append[0] | append_ready);
  assign link_cell = commit_cell[0];
  assign link_word = commit_word[0];
  assign append_valid = (commit_count != 3'd0) & commit_append[0] & link_ready;
  assign append_queue = commit_queue[0];
  assign append_cell = commit_cell[0];
  assign append_link = commit_word[0];
  assign append_cells = commit_cells[0];

  // status
  assign open_valid = open;
  assign open_queue = queue;
  assign open_cells = cells;
  assign idle = fifo_empty & !word_valid & (commit_count == 3'd0);
  assign protocol_errors = {1'b0, start & open} + {1'b0, start & bad_container} + {1'b0, too_long | (stray & !fresh)};
  assign dropped_packet = no_cell;

  // store checks
  property no_ingress_underflow;
    @(posedge clk) disable iff (ingress_reset !== 1'b0) fifo_read |-> !fifo_empty;
  endproperty

  ingress_underflow : assert property (no_ingress_underflow)
    else $error("store underflow: ingress FIFO");

  property no_read_gray_jump;
    @(posedge clk) disable iff (ingress_reset !== 1'b0) $countones(read_gray ^ $past(read_gray)) <= 1;
  endproperty

  read_gray_step : assert property (no_read_gray_jump)
    else $error("gray step: ingress FIFO read pointer");

  property no_commit_overflow;
    @(posedge clk) disable iff (reset !== 1'b0) ({1'b0, commit_count} + {2'b00, pushes}) <= 4'(COMMIT_DEPTH) + {3'b000, commit_pop};
  endproperty

  commit_overflow : assert property (no_commit_overflow)
    else $error("store overflow: commit queue");

  property no_commit_underflow;
    @(posedge clk) disable iff (reset !== 1'b0) commit_pop |-> commit_count != 3'd0;
  endproperty

  commit_underflow : assert property (no_commit_underflow)
    else $error("store underflow: commit queue");

  function automatic logic [31:0] link_pack(input logic [8:0] next, input logic [8:0] after, input logic [12:0] bytes);
    logic [30:0] body;
    body = {bytes, after, next};
    return {^body, body};
  endfunction

endmodule
