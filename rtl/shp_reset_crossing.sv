module shp_reset_crossing (
  input  logic clk,
  input  logic clear_n,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic meta_stage;
  logic release_stage;

  // the other domain's reset is sampled as data, so it asserts on an edge of clk as well as releasing on one;
  // only this domain's own reset clears the stages asynchronously
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      meta_stage <= reset_n;
      release_stage <= meta_stage;
    end
  end

  // test mode hands both pins straight to the flops so that scan controls the reset
  assign reset = test_mode ? !(reset_n & clear_n) : !release_stage;

endmodule
