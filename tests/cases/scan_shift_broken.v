// sixteen chains of two scan flops, where chain 9 skips its second flop although the table lists it
module jurmala_shp (core_clk, pkt_clk, reg_clk, core_rst_n, pkt_rst_n, reg_rst_n, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input pkt_clk;
  input reg_clk;
  input core_rst_n;
  input pkt_rst_n;
  input reg_rst_n;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire [15:0] middle;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : chain
      SDFHx1_ASAP7_75t_R first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[index]), .QN(middle[index]));
      if (index == 9) begin : cut
        assign scan_out[index] = middle[index];
      end else begin : whole
        SDFHx1_ASAP7_75t_R second (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(middle[index]), .QN(scan_out[index]));
      end
    end
  endgenerate

endmodule
