module shp_link_store #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        lookahead_read,
  input  logic [8:0]  lookahead_cell,
  output logic [31:0] lookahead_word,
  input  logic        take_read,
  input  logic [8:0]  take_cell,
  output logic [31:0] take_word,

  input  logic        writer_write,
  input  logic [8:0]  writer_cell,
  input  logic [31:0] writer_word,
  output logic        writer_ready,
  input  logic        manager_write,
  input  logic [8:0]  manager_cell,
  input  logic [31:0] manager_word,
  output logic        link_room,
  output logic [1:0]  macro_room,

  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_write,
  output logic [15:0] ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data,

  output logic [1:0]  parity_errors
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [1:0]  read_here;
  logic [1:0]  lookahead_tag;
  logic [1:0]  take_tag;
  logic [8:0]  lookahead_tag_cell;
  logic [8:0]  take_tag_cell;
  logic [31:0] newest [2];
  logic [1:0]  room;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic [8:0]            entry_cell [DEPTH];
    logic [31:0]           entry_word [DEPTH];
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] slot;
    logic                  lookahead_here;
    logic                  take_here;
    logic                  manager_here;
    logic                  writer_here;
    logic                  drain;
    logic                  hit;
    logic [31:0]           hit_word;
    logic [8:0]            tag_cell;
    logic [COUNT_BITS-1:0] tag_count;

    assign lookahead_here = lookahead_read & (lookahead_cell[8] == macro[0]);
    assign take_here = take_read & (take_cell[8] == macro[0]);
    assign manager_here = manager_write & (manager_cell[8] == macro[0]);
    assign writer_here = writer_write & writer_ready & (writer_cell[8] == macro[0]);
    assign read_here[macro] = lookahead_here | take_here;
    assign drain = !read_here[macro] & (count != '0);
    assign slot = count - {{(COUNT_BITS - 1){1'b0}}, drain};
    assign room[macro] = ({1'b0, count} + (COUNT_BITS + 1)'(2)) <= (COUNT_BITS + 1)'(DEPTH);

    // macro pins, a read before the oldest buffered write
    assign ram_enable[macro] = read_here[macro] | drain;
    assign ram_write[macro] = drain;
    assign ram_address[8 * macro +: 8] = lookahead_here ? lookahead_cell[7:0] : take_here ? take_cell[7:0] : entry_cell[0][7:0];
    assign ram_write_data[32 * macro +: 32] = entry_word[0];

    // write buffer, the manager's word goes in ahead of the writer's
    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (manager_here && slot == index[COUNT_BITS-1:0]) begin
          entry_cell[index] <= manager_cell;
          entry_word[index] <= manager_word;
        end else if (writer_here && slot + COUNT_BITS'(manager_here) == index[COUNT_BITS-1:0]) begin
          entry_cell[index] <= writer_cell;
          entry_word[index] <= writer_word;
        end else if (drain && index < DEPTH - 1) begin
          entry_cell[index] <= entry_cell[index + 1];
          entry_word[index] <= entry_word[index + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= slot + COUNT_BITS'(manager_here) + COUNT_BITS'(writer_here);
      end
    end

    // the newest word buffered ahead of the read of the cycle before
    assign tag_cell = lookahead_tag[macro] ? lookahead_tag_cell : take_tag_cell;

    always_ff @(posedge clk) begin
      tag_count <= count;
    end

    always_comb begin
      hit = 1'b0;
      hit_word = entry_word[0];
      for (int index = 0; index < DEPTH; index++) begin
        if (index < tag_count && entry_cell[index] == tag_cell) begin
          hit = 1'b1;
          hit_word = entry_word[index];
        end
      end
    end

    assign newest[macro] = hit ? hit_word : ram_read_data[32 * macro +: 32];

    property no_link_overflow;
      @(posedge clk) disable iff (reset !== 1'b0) ({1'b0, count} + (COUNT_BITS + 1)'(manager_here) + (COUNT_BITS + 1)'(writer_here)) <= (COUNT_BITS + 1)'(DEPTH) + (COUNT_BITS + 1)'(drain);
    endproperty

    link_overflow : assert property (no_link_overflow)
      else $error("store overflow: link buffer %0d", macro);

    property no_link_underflow;
      @(posedge clk) disable iff (reset !== 1'b0) drain |-> count != '0;
    endproperty

    link_underflow : assert property (no_link_underflow)
      else $error("store underflow: link buffer %0d", macro);
  end

  assign writer_ready = room[writer_cell[8]];

  // the manager's write comes a cycle after the append is issued, to a macro not yet known, so the append waits
  // for room in both buffers
  assign link_room = room[0] & room[1];
  assign macro_room = room;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_tag <= '0;
      take_tag <= '0;
    end else begin
      lookahead_tag <= {lookahead_read & lookahead_cell[8], lookahead_read & !lookahead_cell[8]};
      take_tag <= {take_read & take_cell[8], take_read & !take_cell[8]};
    end
    lookahead_tag_cell <= lookahead_cell;
    take_tag_cell <= take_cell;
  end

  assign lookahead_word = lookahead_tag[1] ? newest[1] : newest[0];
  assign take_word = take_tag[1] ? newest[1] : newest[0];
  assign parity_errors = {1'b0, (|lookahead_tag) & (^lookahead_word)} + {1'b0, (|take_tag) & (^take_word)};

  property no_read_conflict;
    @(posedge clk) disable iff (reset) !(lookahead_read & take_read & (lookahead_cell[8] == take_cell[8]));
  endproperty

  read_conflict : assert property (no_read_conflict);

endmodule
