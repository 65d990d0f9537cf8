module shp_refill (
  input  logic         clk,
  input  logic         reset,

  input  logic         look_valid,
  input  logic [5:0]   look_container,
  input  logic [8:0]   look_cell,
  output logic         lookahead_read,
  output logic [8:0]   lookahead_cell,
  output logic         merge_valid,
  output logic [5:0]   merge_container,

  input  logic         promote,
  input  logic [7:0]   promote_queue,
  input  logic [8:0]   promote_cell,
  input  logic         promote_round,
  input  logic         promote_double,
  output logic         promote_free,

  input  logic [63:0]  slot_request,
  input  logic [63:0]  rotation_request,
  input  logic [575:0] slot_cell,
  input  logic [575:0] rotation_cell,
  input  logic [127:0] rotation_class,
  input  logic [63:0]  rotation_round,
  input  logic [63:0]  rotation_double,
  input  logic [191:0] rotation_skip,
  output logic         choose_valid,
  output logic [5:0]   choose_container,
  output logic         choose_rotation,
  output logic [1:0]   choose_class,
  output logic [2:0]   choose_skip,

  input  logic         take_ready,
  output logic         take_valid,
  output logic [7:0]   take_queue,
  output logic [8:0]   take_cell,
  output logic         take_round,
  output logic         take_double
);

  logic [5:0]  read_container;

  logic        promote_held;
  logic [7:0]  promote_queue_q;
  logic [8:0]  promote_cell_q;
  logic        promote_round_q;
  logic        promote_double_q;
  logic        promote_conflict;
  logic        promote_go;

  logic        chosen_held;
  logic [7:0]  chosen_queue;
  logic [8:0]  chosen_cell;
  logic        chosen_round;
  logic        chosen_double;
  logic        chosen_conflict;
  logic        chosen_go;

  logic [5:0]  last;
  logic        rotation;
  logic [63:0] requests;
  logic [63:0] above;
  logic        found_above;
  logic [5:0]  index_above;
  logic        found_any;
  logic [5:0]  index_any;
  logic [5:0]  winner;
  logic        pick;

  // look-ahead: the read in the cycle after the request, the merge in the cycle after that
  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_read <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      lookahead_read <= look_valid;
      merge_valid <= lookahead_read;
    end
    lookahead_cell <= look_cell;
    read_container <= look_container;
    merge_container <= read_container;
  end

  // the take of a slot promoted by the request loop goes first
  assign promote_conflict = look_valid & (look_cell[8] == promote_cell_q[8]);
  assign promote_go = promote_held & !promote_conflict & take_ready;
  assign promote_free = !promote_held | promote_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      promote_held <= 1'b0;
    end else begin
      promote_held <= promote | (promote_held & !promote_go);
    end
    if (promote) begin
      promote_queue_q <= promote_queue;
      promote_cell_q <= promote_cell;
      promote_round_q <= promote_round;
      promote_double_q <= promote_double;
    end
  end

  // other takes: class 0 slots first, round robin over the containers, one cycle ahead of admission
  assign rotation = !(|slot_request);
  assign requests = (rotation ? rotation_request : slot_request) & ~(choose_valid ? (64'd1 << choose_container) : 64'd0);
  assign above = requests & ~((64'd2 << last) - 64'd1);

  always_comb begin
    found_above = 1'b0;
    index_above = '0;
    found_any = 1'b0;
    index_any = '0;
    for (int index = 63; index >= 0; index--) begin
      if (above[index]) begin
        found_above = 1'b1;
        index_above = 6'(index);
      end
      if (requests[index]) begin
        found_any = 1'b1;
        index_any = 6'(index);
      end
    end
  end

  assign winner = found_above ? index_above : index_any;
  assign chosen_conflict = look_valid & (look_cell[8] == chosen_cell[8]);
  assign chosen_go = chosen_held & !chosen_conflict & take_ready & !(promote_held & !promote_conflict);
  assign pick = found_any & (!chosen_held | chosen_go);

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_held <= 1'b0;
      choose_valid <= 1'b0;
      last <= '0;
    end else begin
      chosen_held <= pick | (chosen_held & !chosen_go);
      choose_valid <= pick;
      if (pick) begin
        last <= winner;
      end
    end
    if (pick) begin
      chosen_queue <= {winner, rotation ? rotation_class[2 * winner +: 2] : 2'd0};
      chosen_cell <= rotation ? rotation_cell[9 * winner +: 9] : slot_cell[9 * winner +: 9];
      chosen_round <= rotation & rotation_round[winner];
      chosen_double <= rotation & rotation_double[winner];
      choose_container <= winner;
      choose_rotation <= rotation;
      choose_class <= rotation ? rotation_class[2 * winner +: 2] : 2'd0;
      choose_skip <= rotation ? rotation_skip[3 * winner +: 3] : 3'd0;
    end
  end

  // the queue manager admits the take that is not blocked by a look-ahead of its macro
  assign take_valid = (promote_held & !promote_conflict) | (chosen_held & !chosen_conflict);
  assign take_queue = (promote_held & !promote_conflict) ? promote_queue_q : chosen_queue;
  assign take_cell = (promote_held & !promote_conflict) ? promote_cell_q : chosen_cell;
  assign take_round = (promote_held & !promote_conflict) ? promote_round_q : chosen_round;
  assign take_double = (promote_held & !promote_conflict) ? promote_double_q : chosen_double;

endmodule
