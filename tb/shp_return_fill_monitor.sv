// internal monitor of the return FIFO fill, bound into the queue manager by the simulator target
// bench-return-fill alone, because the sign-off bench sees nothing but the ports
module shp_return_fill_monitor (
  input logic       clk,
  input logic       reset,
  input logic [5:0] fill
);

  int highest;

  always @(posedge clk)
    if (!reset && int'(fill) > highest) begin
      highest = int'(fill);
      $display("RESULT return FIFO fill %0d at %0t", highest, $realtime);
    end

endmodule

bind shp_queue_manager shp_return_fill_monitor u_return_fill_monitor (
  .clk   (clk),
  .reset (reset),
  .fill  (owed_count)
);
