module shp_sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta_stage;

  // no reset: both stages flush while the source domain is held in reset
  always_ff @(posedge clk) begin
    meta_stage <= data_in;
    data_out <= meta_stage;
  end

endmodule
