module shp_ingress (
  input  logic         pkt_clk,
  input  logic         pkt_reset,

  input  logic         ing_valid,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [3:0]   ing_bytes,
  input  logic [7:0]   ing_queue,
  input  logic [127:0] ing_data,
  output logic         ing_ready,

  input  logic         ingress_enable,
  input  logic [6:0]   read_gray,
  output logic [6:0]   write_gray,

  output logic         fifo_write,
  output logic [5:0]   fifo_address,
  output logic [127:0] fifo_data,

  input  logic [5:0]   side_address,
  output logic [13:0]  side_data
);

  logic         valid_q;
  logic         sop_q;
  logic         eop_q;
  logic [3:0]   bytes_q;
  logic [7:0]   queue_q;
  logic [127:0] data_q;
  logic [6:0]   write_pointer;
  logic [6:0]   write_pointer_next;
  logic [6:0]   read_gray_sync;
  logic [6:0]   read_pointer;
  logic [6:0]   used;
  logic         room;
  logic         enable_sync;
  logic [13:0]  side_array [64];

  // port registers
  always_ff @(posedge pkt_clk) begin
    valid_q <= ing_valid & !pkt_reset;
    sop_q <= ing_sop;
    eop_q <= ing_eop;
    bytes_q <= ing_bytes;
    queue_q <= ing_queue;
    data_q <= ing_data;
  end

  // write side, a word sent against the skid rule into a full fifo is lost
  assign room = (write_pointer - read_pointer) != 7'd64;
  assign fifo_write = valid_q & room;
  assign fifo_address = write_pointer[5:0];
  assign fifo_data = data_q;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge pkt_clk) begin
    if (pkt_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge pkt_clk) begin
    if (fifo_write) begin
      side_array[write_pointer[5:0]] <= {sop_q, eop_q, bytes_q, queue_q};
    end
  end

  // read by the core domain once the Gray pointer shows the entry
  assign side_data = side_array[side_address];

  // read pointer from the core
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_sync
    shp_sync_bit u_sync (
      .clk      (pkt_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );
  end

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      read_pointer[index] = ^(read_gray_sync >> index);
    end
  end

  shp_sync_bit u_enable_sync (
    .clk      (pkt_clk),
    .data_in  (ingress_enable),
    .data_out (enable_sync)
  );

  // ready while more than eight entries are free, counting the word in the port register
  assign used = write_pointer - read_pointer + {6'd0, valid_q};

  always_ff @(posedge pkt_clk) begin
    if (pkt_reset) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= enable_sync & (used < 7'd56);
    end
  end

  // store checks, each against this side's own view of the other pointer
  property no_ingress_overflow;
    @(posedge pkt_clk) disable iff (pkt_reset !== 1'b0) fifo_write |-> room;
  endproperty

  ingress_overflow : assert property (no_ingress_overflow)
    else $error("store overflow: ingress FIFO");

  property no_word_lost;
    @(posedge pkt_clk) disable iff (pkt_reset !== 1'b0) valid_q |-> room;
  endproperty

  ingress_word_lost : assert property (no_word_lost)
    else $error("store overflow: ingress FIFO, word lost");

  property no_write_gray_jump;
    @(posedge pkt_clk) disable iff (pkt_reset !== 1'b0) $countones(write_gray ^ $past(write_gray)) <= 1;
  endproperty

  write_gray_step : assert property (no_write_gray_jump)
    else $error("gray step: ingress FIFO write pointer");

endmodule
