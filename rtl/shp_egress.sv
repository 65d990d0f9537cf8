module shp_egress (
  input  logic         clk,
  input  logic         reset,

  input  logic         answer_valid,
  input  logic         answer_idle,
  input  logic         answer_sop,
  input  logic         answer_eop,
  input  logic [3:0]   answer_bytes,
  input  logic [5:0]   answer_container,
  input  logic         answer_pair,
  input  logic [255:0] pair_data,

  output logic         egr_valid,
  output logic         egr_idle,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [3:0]   egr_bytes,
  output logic [5:0]   egr_container,
  output logic [127:0] egr_data
);

  logic [2:0]  valid;
  logic [13:0] side [3];
  logic        word;

  // sideband waits for the bank read
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], answer_valid};
    end
    side[0] <= {answer_idle, answer_sop, answer_eop, answer_bytes, answer_container, answer_pair};
    side[1] <= side[0];
    side[2] <= side[1];
  end

  assign word = valid[2] & !side[2][13];

  // egress registers
  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid <= 1'b0;
      egr_idle <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      egr_bytes <= '0;
      egr_container <= '0;
      egr_data <= '0;
    end else begin
      egr_valid <= valid[2];
      egr_idle <= valid[2] & side[2][13];
      egr_sop <= word & side[2][12];
      egr_eop <= word & side[2][11];
      egr_bytes <= (word & side[2][11]) ? side[2][10:7] : 4'd0;
      egr_container <= valid[2] ? side[2][6:1] : 6'd0;
      egr_data <= word ? (side[2][0] ? pair_data[255:128] : pair_data[127:0]) : '0;
    end
  end

endmodule
