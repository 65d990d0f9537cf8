module shp_free_map (
  input  logic         clk,
  input  logic         reset,

  input  logic [1:0]   allocate,
  output logic [1:0]   ready_valid,
  output logic [15:0]  ready_address,
  output logic [17:0]  pair_count,
  output logic [9:0]   free_cells,

  input  logic         free_valid,
  input  logic [8:0]   free_cell,
  input  logic         release_valid,
  input  logic [511:0] release_map,
  input  logic [17:0]  release_count
);

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [255:0] map;
    logic [255:0] returned;
    logic [255:0] taken;
    logic [255:0] node_any [9];
    logic [7:0]   node_index [9][256];
    logic         reload;
    logic [7:0]   lowest;
    logic [8:0]   count;
    logic [8:0]   count_in;
    logic         free_here;

    // lowest free address, a tree of two-way choices
    always_comb begin
      node_any[0] = map;
      for (int node = 0; node < 256; node++) begin
        node_index[0][node] = '0;
      end
      for (int level = 1; level < 9; level++) begin
        node_any[level] = '0;
        for (int node = 0; node < 256; node++) begin
          node_index[level][node] = '0;
        end
        for (int node = 0; node < (256 >> level); node++) begin
          node_any[level][node] = node_any[level - 1][2 * node] | node_any[level - 1][2 * node + 1];
          node_index[level][node] = node_any[level - 1][2 * node] ? node_index[level - 1][2 * node] : node_index[level - 1][2 * node + 1] | (8'd1 << (level - 1));
        end
      end
    end

    assign lowest = node_index[8][0];
    assign reload = allocate[pair] | !ready_valid[pair];
    assign free_here = free_valid & (free_cell[8] == pair[0]);

    always_comb begin
      returned = (release_valid ? release_map[256 * pair +: 256] : '0) | (free_here ? (256'd1 << free_cell[7:0]) : '0);
      taken = reload ? (256'd1 << lowest) : '0;
    end

    // the ready address is held out of the map until the cell writer takes it
    always_ff @(posedge clk) begin
      if (reset) begin
        map <= '1;
        ready_valid[pair] <= 1'b0;
        ready_address[8 * pair +: 8] <= '0;
      end else begin
        map <= (map & ~taken) | returned;
        if (reload) begin
          ready_valid[pair] <= node_any[8][0];
          ready_address[8 * pair +: 8] <= lowest;
        end
      end
    end

    assign count_in = (release_valid ? release_count[9 * pair +: 9] : 9'd0) + {8'd0, free_here};

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 9'd256;
      end else begin
        count <= count + count_in - {8'd0, allocate[pair]};
      end
    end

    assign pair_count[9 * pair +: 9] = count;

    property no_free_overflow;
      @(posedge clk) disable iff (reset !== 1'b0) ({1'b0, count} + {1'b0, count_in}) <= 10'd256 + {9'd0, allocate[pair]};
    endproperty

    free_overflow : assert property (no_free_overflow)
      else $error("store overflow: free map %0d", pair);

    property no_free_underflow;
      @(posedge clk) disable iff (reset !== 1'b0) allocate[pair] |-> ready_valid[pair] && count != 9'd0;
    endproperty

    free_underflow : assert property (no_free_underflow)
      else $error("store underflow: free map %0d", pair);

    property no_free_twice;
      @(posedge clk) disable iff (reset) ((returned & map) == '0) && !(ready_valid[pair] && returned[ready_address[8 * pair +: 8]]);
    endproperty

    free_twice : assert property (no_free_twice);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_cells <= 10'd512;
    end else begin
      free_cells <= {1'b0, g_pair[0].count} + {1'b0, g_pair[1].count};
    end
  end

endmodule
