// promotions that find both promotion registers held, and request takes not admitted in their own update, bound into
// the block by the simulator target bench-promotions alone, because it reads the reference model's limits through
// the testbench's scope
module shp_promotion_monitor (
  input logic core_clk
);

  int wanted;
  int second;
  int arbiter;
  int refused;
  int taken;
  int held;
  int arbiter_bound;
  int refused_bound;
  int held_bound;
  bit bound;

  always @(posedge core_clk)
    if (u_prefetch.reset === 1'b0) begin
      bound = jurmala_shp_tb.m.limits_at(jurmala_shp_tb.cyc) == 0 && !jurmala_shp_tb.m.burst_limit_on;
      if ((u_prefetch.start0 & u_prefetch.sel_hints.valid[0])
          | (((u_prefetch.startr & !u_prefetch.defer) | u_prefetch.late_choice) & (|u_prefetch.sel_hints.valid[3:1]))) begin
        wanted++;
        if (!u_prefetch.promote_free) begin
          refused++;
          if (bound)
            refused_bound++;
        end
      end
      if (u_refill.second_load)
        second++;
      if (u_refill.promote_overflow) begin
        arbiter++;
        if (bound)
          arbiter_bound++;
      end
      if (u_refill.request_take_valid) begin
        taken++;
        if (!u_refill.express_go) begin
          held++;
          if (bound) begin
            held_bound++;
            if (held_bound <= 3)
              $display("RESULT promotion monitor: request take of queue %0d not admitted at %0d", u_refill.request_take_queue,
                       jurmala_shp_tb.cyc);
          end
        end
      end
    end

  final
    $display("RESULT promotions %0d: second register %0d, arbiter's register %0d, refused %0d (outside the limits %0d and %0d); request takes %0d, not admitted in their update %0d (%0d outside the limits)",
             wanted, second, arbiter, refused, arbiter_bound, refused_bound, taken, held, held_bound);

endmodule

bind jurmala_shp shp_promotion_monitor u_promotion_monitor (
  .core_clk (core_clk)
);
