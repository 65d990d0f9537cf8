module shp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // reset opens the gate so that a synchronous reset reaches the flops behind it
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
