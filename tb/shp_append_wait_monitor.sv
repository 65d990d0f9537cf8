module shp_append_wait_monitor (
  input logic clk,
  input logic reset,
  input logic append_held,
  input logic link_room
);

  int wait_cycles;
  int longest;

  // a held append that finds no room in the link write buffers waits
  always @(posedge clk) begin
    if (reset !== 1'b0 || append_held !== 1'b1 || link_room !== 1'b0)
      wait_cycles = 0;
    else
      wait_cycles++;
    if (wait_cycles > longest)
      longest = wait_cycles;
  end

  final $display("RESULT longest wait of an append for link buffer room %0d cycles", longest);

endmodule

bind shp_queue_manager shp_append_wait_monitor u_append_wait_monitor (
  .clk          (clk),
  .reset        (reset),
  .append_held  (append_held),
  .link_room    (link_room)
);
