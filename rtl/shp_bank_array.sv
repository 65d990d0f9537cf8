module shp_bank_array #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         read_valid,
  input  logic [8:0]   read_cell,
  input  logic         read_word,

  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_space,
  output logic [3:0]   write_busy,

  output logic [3:0]   ram_enable,
  output logic [3:0]   ram_write,
  output logic [31:0]  ram_address,
  output logic [511:0] ram_write_data,
  input  logic [511:0] ram_read_data,

  output logic [255:0] pair_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [3:0]   space;
  logic [3:0]   tag_valid;
  logic [31:0]  tag_address;
  logic [511:0] merged;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0]            entry_address [DEPTH];
    logic [127:0]          entry_data [DEPTH];
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] slot;
    logic                  read_here;
    logic                  push;
    logic                  pop;
    logic                  hit;
    logic [127:0]          hit_data;

    assign read_here = read_valid & (read_cell[8] == bank[1]) & (read_word == bank[0]);
    assign push = write_valid & (write_bank == bank[1:0]);
    assign pop = !read_here & (count != '0);
    assign slot = count - {{(COUNT_BITS - 1){1'b0}}, pop};
    assign write_busy[bank] = count >= COUNT_BITS'(2);
    assign space[bank] = ({1'b0, count} + {{COUNT_BITS{1'b0}}, push}) < (COUNT_BITS + 1)'(DEPTH);

    // write queue, oldest entry at the bottom
    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && slot == index[COUNT_BITS-1:0]) begin
          entry_address[index] <= write_address;
          entry_data[index] <= write_data;
        end else if (pop && index < DEPTH - 1) begin
          entry_address[index] <= entry_address[index + 1];
          entry_data[index] <= entry_data[index + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= slot + {{(COUNT_BITS - 1){1'b0}}, push};
      end
    end

    // a read takes the bank, otherwise the oldest queued word is written
    always_ff @(posedge clk) begin
      if (reset) begin
        ram_enable[bank] <= 1'b0;
        ram_write[bank] <= 1'b0;
      end else begin
        ram_enable[bank] <= read_here | pop;
        ram_write[bank] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        ram_address[8 * bank +: 8] <= read_cell[7:0];
      end else if (pop) begin
        ram_address[8 * bank +: 8] <= entry_address[0];
        ram_write_data[128 * bank +: 128] <= entry_data[0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        tag_valid[bank] <= 1'b0;
      end else begin
        tag_valid[bank] <= ram_enable[bank] & !ram_write[bank];
      end
      tag_address[8 * bank +: 8] <= ram_address[8 * bank +: 8];
    end

    // a word still queued, or in the bank register, is newer than the array
    always_comb begin
      hit = ram_enable[bank] & ram_write[bank] & (ram_address[8 * bank +: 8] == tag_address[8 * bank +: 8]);
      hit_data = ram_write_data[128 * bank +: 128];
      for (int index = 0; index < DEPTH; index++) begin
        if (index < count && entry_address[index] == tag_address[8 * bank +: 8]) begin
          hit = 1'b1;
          hit_data = entry_data[index];
        end
      end
    end

    assign merged[128 * bank +: 128] = hit ? hit_data : ram_read_data[128 * bank +: 128];

    property no_queue_overflow;
      @(posedge clk) disable iff (reset !== 1'b0) ({1'b0, count} + (COUNT_BITS + 1)'(push)) <= (COUNT_BITS + 1)'(DEPTH) + (COUNT_BITS + 1)'(pop);
    endproperty

    queue_overflow : assert property (no_queue_overflow)
      else $error("store overflow: bank write queue %0d", bank);

    property no_queue_underflow;
      @(posedge clk) disable iff (reset !== 1'b0) pop |-> count != '0;
    endproperty

    queue_underflow : assert property (no_queue_underflow)
      else $error("store underflow: bank write queue %0d", bank);
  end

  assign write_space = &space;

  // output register of each pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (tag_valid[2 * pair]) begin
        pair_data[128 * pair +: 128] <= merged[256 * pair +: 128];
      end else if (tag_valid[2 * pair + 1]) begin
        pair_data[128 * pair +: 128] <= merged[256 * pair + 128 +: 128];
      end
    end
  end

endmodule
