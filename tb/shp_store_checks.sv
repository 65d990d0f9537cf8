module shp_store_checks (
  input logic core_clk,
  input logic core_reset
);

  import shp_tb_pkg::*;

  // the name of a store is formatted only when its check fails
  function automatic int fault(int depth, int level, int writes, int reads);
    if (level + writes - reads > depth)
      return 1;
    if (reads > level)
      return 2;
    return 0;
  endfunction

  // a store that a write can pass through only while it is empty, so a write finding it full is lost
  function automatic int fault_passing(int depth, int level, int writes, int reads);
    if (level + writes > depth)
      return 1;
    if (reads > level + writes)
      return 2;
    return 0;
  endfunction

  // a choice between the two words inside the format is padded to the longer word in Verilator
  function automatic void report(int code, string name);
    if (code == 1)
      store_fail({"store overflow: ", name});
    else
      store_fail({"store underflow: ", name});
  endfunction

  `define STORE_CHECK(name, depth, level, writes, reads) \
    if (fault(depth, level, writes, reads) != 0) \
      report(fault(depth, level, writes, reads), name)

  `define STORE_CHECK_PASSING(name, depth, level, writes, reads) \
    if (fault_passing(depth, level, writes, reads) != 0) \
      report(fault_passing(depth, level, writes, reads), name)

  // checks start once the reset has been seen, since the state before it is arbitrary
  bit core_started;

  always @(posedge core_clk)
    if (core_reset === 1'b1)
      core_started <= 1'b1;

  // the take registers of the refill unit, the only stores whose checks are not in the RTL
  always @(posedge core_clk)
    if (core_started && core_reset === 1'b0) begin
      `STORE_CHECK("promotion registers", 2, int'(u_refill.promote_held) + int'(u_refill.second_held), int'(u_refill.promote_load),
            int'(u_refill.promote_go) + int'(u_refill.second_go));
      `STORE_CHECK("take arbiter register", 1, int'(u_refill.chosen_held), int'(u_refill.pick) + int'(u_refill.promote_overflow),
            int'(u_refill.chosen_go));
      `STORE_CHECK_PASSING("express register", 1, int'(u_refill.express_held), int'(u_refill.request_take_valid), int'(u_refill.express_go));
    end

  `undef STORE_CHECK
  `undef STORE_CHECK_PASSING

  // the design's assertions print their own message, but the verdict does not count the simulator's errors, so each
  // one is asserted again here and its failures are counted
  // a failed assertion stops a Verilator run at once, which fails it already, and the optimized Verilator build of
  // these references counted failures that did not happen, so they are left out there
`ifndef VERILATOR
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assert property (u_bank_array.g_bank[bank].no_queue_overflow) else store_errors++;
    assert property (u_bank_array.g_bank[bank].no_queue_underflow) else store_errors++;
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    assert property (u_link_store.g_macro[macro].no_link_overflow) else store_errors++;
    assert property (u_link_store.g_macro[macro].no_link_underflow) else store_errors++;
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assert property (u_free_map.g_pair[pair].no_free_overflow) else store_errors++;
    assert property (u_free_map.g_pair[pair].no_free_underflow) else store_errors++;
    assert property (u_free_map.g_pair[pair].no_free_twice) else store_errors++;
  end

  // ingress and credit FIFOs
  assert property (u_ingress.no_ingress_overflow) else store_errors++;
  assert property (u_ingress.no_word_lost) else store_errors++;
  assert property (u_ingress.no_write_gray_jump) else store_errors++;
  assert property (u_cell_writer.no_ingress_underflow) else store_errors++;
  assert property (u_cell_writer.no_read_gray_jump) else store_errors++;
  assert property (u_credit.no_credit_overflow) else store_errors++;
  assert property (u_credit.no_credit_underflow) else store_errors++;
  assert property (u_credit.no_write_gray_jump) else store_errors++;
  assert property (u_credit.no_read_gray_jump) else store_errors++;

  // core stores
  assert property (u_cell_writer.no_commit_overflow) else store_errors++;
  assert property (u_cell_writer.no_commit_underflow) else store_errors++;
  assert property (u_link_store.no_read_conflict) else store_errors++;
  assert property (u_queue_manager.no_append_overflow) else store_errors++;
  assert property (u_queue_manager.no_append_underflow) else store_errors++;
  assert property (u_queue_manager.no_owed_overflow) else store_errors++;
  assert property (u_queue_manager.no_owed_underflow) else store_errors++;

  // descriptors
  assert property (u_prefetch.no_slot0_overflow) else store_errors++;
  assert property (u_prefetch.no_slotr_overflow) else store_errors++;
  assert property (u_prefetch.no_slot0_underflow) else store_errors++;
  assert property (u_prefetch.no_slotr_underflow) else store_errors++;
  assert property (u_prefetch.no_window_overflow) else store_errors++;
  assert property (u_prefetch.no_missing_cell) else store_errors++;
  assert property (u_prefetch.no_promote_head_underflow) else store_errors++;
  assert property (u_prefetch.no_choose_head_underflow) else store_errors++;
  assert property (u_prefetch.no_result_head_overflow) else store_errors++;
  assert property (u_prefetch.no_hint_head_overflow) else store_errors++;

  // register request
  assert property (u_csr_port.no_request_overflow) else store_errors++;
  assert property (u_csr.no_request_underflow) else store_errors++;
`endif

endmodule

// a netlist has none of the signals that the checks read
`ifdef JURMALA_SHP_RTL
bind jurmala_shp shp_store_checks u_store_checks (
  .core_clk   (core_clk),
  .core_reset (core_reset)
);
`endif
