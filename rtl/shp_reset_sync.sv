module shp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic meta_stage;
  logic release_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      meta_stage <= 1'b1;
      release_stage <= meta_stage;
    end
  end

  // test mode hands the pin straight to the flops so that scan controls the reset
  assign reset = test_mode ? !reset_n : !release_stage;

endmodule
