// cred_init comes from a flop without reset, which the reset X check must report
module jurmala_shp #(
  parameter int CONTAINERS = 64
) (
  input  logic         core_clk,
  input  logic         pkt_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         pkt_rst_n,
  input  logic         reg_rst_n,
  input  logic         ing_valid,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [3:0]   ing_bytes,
  input  logic [7:0]   ing_queue,
  input  logic [127:0] ing_data,
  output logic         ing_ready,
  output logic         cred_valid,
  output logic         cred_init,
  output logic [7:0]   cred_queue,
  output logic [9:0]   cred_cells,
  input  logic         map_req_valid,
  input  logic [5:0]   map_req_container,
  input  logic         map_cnt_valid,
  input  logic [5:0]   map_cnt_container,
  input  logic [9:0]   map_cnt_words,
  input  logic         map_frame,
  output logic         egr_valid,
  output logic         egr_idle,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [3:0]   egr_bytes,
  output logic [5:0]   egr_container,
  output logic [127:0] egr_data,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  always_ff @(posedge pkt_clk or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      ing_ready <= 1'b0;
      cred_valid <= 1'b0;
    end else begin
      ing_ready <= 1'b1;
      cred_valid <= ing_valid & ing_eop;
    end
  end

  always_ff @(posedge pkt_clk) begin
    cred_init <= !cred_init;
    cred_queue <= ing_queue;
    cred_cells <= 10'(ing_bytes);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egr_valid <= 1'b0;
      egr_idle <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
    end else begin
      egr_valid <= map_req_valid;
      egr_idle <= map_req_valid;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    egr_bytes <= '0;
    egr_container <= map_req_container;
    egr_data <= '0;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= csr_req & !csr_ack;
    end
  end

  assign csr_rdata = '0;
  assign scan_out = '0;

endmodule
