module shp_reset_skew (
  input logic ingress_reset
);

  import shp_tb_pkg::*;

  string test_name;
  realtime period = 1.2214;
  logic delayed;

  // wire and gate delay of the free maps' reset tree, half a core_clk period, for +test=reset_skew alone
  always @(ingress_reset)
    delayed <= #(period / 2) ingress_reset;

  initial begin
    delayed = ingress_reset;
    if ($value$plusargs("period_ns=%f", period))
      ;
    if ($value$plusargs("test=%s", test_name) && test_name == "reset_skew") begin
      reset_skew_on = 1;
      force u_cell_writer.map_reset = delayed;
    end
  end

endmodule

// a netlist has no such net, and the sign-off bench reaches no net inside the block
`ifdef JURMALA_SHP_RTL
bind jurmala_shp shp_reset_skew u_reset_skew (
  .ingress_reset (ingress_reset)
);
`endif
