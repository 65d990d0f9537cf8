module shp_credit (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        return_push,
  input  logic [7:0]  return_queue,
  input  logic [9:0]  return_cells,
  input  logic        message_push,
  input  logic        message_init,
  input  logic [7:0]  message_queue,
  input  logic [9:0]  message_cells,
  output logic [4:0]  free,
  output logic        empty,

  input  logic        pkt_clk,
  input  logic        pkt_reset,
  output logic        cred_valid,
  output logic        cred_init,
  output logic [7:0]  cred_queue,
  output logic [9:0]  cred_cells
);

  logic [18:0] message [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  published;
  logic [4:0]  published_next;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_pointer_seen;
  logic        pop;
  logic [4:0]  pushes;
  logic [3:0]  return_slot;

  // core side, where a message of the queue manager goes in ahead of a direct return of the same cycle
  assign pushes = {4'd0, return_push} + {4'd0, message_push};
  assign write_pointer_next = write_pointer + pushes;
  assign free = 5'd16 - (write_pointer - read_pointer_seen);
  assign empty = write_pointer == read_pointer_seen;
  assign return_slot = write_pointer[3:0] + {3'd0, message_push};

  // two pushes in one cycle would move two bits of the Gray pointer at once, so the pointer that the packet side
  // sees follows the write pointer by one entry a cycle
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      published[index] = ^(write_gray >> index);
    end
  end

  assign published_next = published + 5'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (pushes != 5'd0) begin
        write_pointer <= write_pointer_next;
      end
      if (published != write_pointer_next) begin
        write_gray <= published_next ^ (published_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (message_push) begin
      message[write_pointer[3:0]] <= {message_init, message_queue, message_cells};
    end
    if (return_push) begin
      message[return_slot] <= {1'b0, return_queue, return_cells};
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_sync
    shp_sync_bit u_read_sync (
      .clk      (core_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );

    shp_sync_bit u_write_sync (
      .clk      (pkt_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_sync[bit_index])
    );
  end

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      read_pointer_seen[index] = ^(read_gray_sync >> index);
      write_pointer_seen[index] = ^(write_gray_sync >> index);
    end
  end

  // packet side
  assign pop = write_pointer_seen != read_pointer;
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge pkt_clk) begin
    if (pkt_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      cred_valid <= 1'b0;
      cred_init <= 1'b0;
      cred_queue <= '0;
      cred_cells <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      cred_valid <= pop;
      {cred_init, cred_queue, cred_cells} <= pop ? message[read_pointer[3:0]] : '0;
    end
  end

  // store checks, each against this side's own view of the other pointer
  property no_credit_overflow;
    @(posedge core_clk) disable iff (core_reset !== 1'b0) pushes <= free;
  endproperty

  credit_overflow : assert property (no_credit_overflow)
    else $error("store overflow: credit FIFO");

  property no_credit_underflow;
    @(posedge pkt_clk) disable iff (pkt_reset !== 1'b0) pop |-> write_pointer_seen != read_pointer;
  endproperty

  credit_underflow : assert property (no_credit_underflow)
    else $error("store underflow: credit FIFO");

  property no_write_gray_jump;
    @(posedge core_clk) disable iff (core_reset !== 1'b0) $countones(write_gray ^ $past(write_gray)) <= 1;
  endproperty

  write_gray_step : assert property (no_write_gray_jump)
    else $error("gray step: credit FIFO write pointer");

  property no_read_gray_jump;
    @(posedge pkt_clk) disable iff (pkt_reset !== 1'b0) $countones(read_gray ^ $past(read_gray)) <= 1;
  endproperty

  read_gray_step : assert property (no_read_gray_jump)
    else $error("gray step: credit FIFO read pointer");

endmodule
