module shp_store_checks #(
  parameter int CONTAINERS = 48
) (
  input logic core_clk,
  input logic pkt_clk,
  input logic reg_clk,
  input logic core_reset,
  input logic pkt_reset,
  input logic reg_reset,
  input logic ingress_reset
);

  import shp_tb_pkg::*;

  localparam int INGRESS_DEPTH = 64;
  localparam int BANK_DEPTH = 4;
  localparam int COMMIT_DEPTH = 4;
  localparam int LINK_DEPTH = 4;
  localparam int RETURN_DEPTH = 6 + (CONTAINERS + 7) / 2;
  localparam int CREDIT_DEPTH = 16;
  localparam int PAIR_CELLS = 256;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  // the name of a store is formatted only when its check fails
  function automatic int fault(int depth, int level, int writes, int reads);
    if (level + writes - reads > depth)
      return 1;
    if (reads > level)
      return 2;
    return 0;
  endfunction

  function automatic void report(int code, string name);
    store_fail($sformatf("store %s: %s", (code == 1) ? "overflow" : "underflow", name));
  endfunction

  `define STORE_CHECK(name, depth, level, writes, reads) \
    if (fault(depth, level, writes, reads) != 0) \
      report(fault(depth, level, writes, reads), name)

  // checks start once each reset has been seen, since the state before it is arbitrary
  bit core_started;
  bit pkt_started;
  bit reg_started;

  always @(posedge core_clk)
    if (core_reset === 1'b1)
      core_started <= 1'b1;

  always @(posedge pkt_clk)
    if (pkt_reset === 1'b1)
      pkt_started <= 1'b1;

  always @(posedge reg_clk)
    if (reg_reset === 1'b1)
      reg_started <= 1'b1;

  logic core_off;
  logic reg_off;
  logic crossing_off;

  assign core_off = !core_started || (core_reset !== 1'b0);
  assign reg_off = !reg_started || (reg_reset !== 1'b0);
  // either reset clears both sides of a crossing, one side at a time
  assign crossing_off = !core_started || !pkt_started || (pkt_reset !== 1'b0) || (ingress_reset !== 1'b0);

  // ingress fifo, written on pkt_clk
  int ingress_written;
  int ingress_read;

  always @(posedge pkt_clk)
    if (!crossing_off) begin
      ingress_written = int'(7'(u_ingress.write_pointer - u_cell_writer.read_pointer));
      `STORE_CHECK("ingress FIFO", INGRESS_DEPTH, ingress_written, int'(u_ingress.fifo_write), 0);
      if (u_ingress.valid_q === 1'b1 && u_ingress.room !== 1'b1)
        store_fail("store overflow: ingress FIFO, word lost");
    end

  always @(posedge core_clk)
    if (!crossing_off) begin
      ingress_read = int'(7'(u_ingress.write_pointer - u_cell_writer.read_pointer));
      `STORE_CHECK("ingress FIFO", INGRESS_DEPTH, ingress_read, 0, int'(u_cell_writer.fifo_read));
    end

  // credit fifo, written on core_clk and read on pkt_clk
  int credit_written;
  int credit_read;

  always @(posedge core_clk)
    if (!crossing_off) begin
      credit_written = int'(5'(u_credit.write_pointer - u_credit.read_pointer));
      `STORE_CHECK("credit FIFO", CREDIT_DEPTH, credit_written, int'(u_credit.pushes), 0);
    end

  always @(posedge pkt_clk)
    if (!crossing_off) begin
      credit_read = int'(5'(u_credit.write_pointer - u_credit.read_pointer));
      `STORE_CHECK("credit FIFO", CREDIT_DEPTH, credit_read, 0, int'(u_credit.pop));
    end

  // core stores
  always @(posedge core_clk)
    if (!core_off) begin
      `STORE_CHECK("bank write queue 0", BANK_DEPTH, int'(u_bank_array.g_bank[0].count), int'(u_bank_array.g_bank[0].push),
            int'(u_bank_array.g_bank[0].pop));
      `STORE_CHECK("bank write queue 1", BANK_DEPTH, int'(u_bank_array.g_bank[1].count), int'(u_bank_array.g_bank[1].push),
            int'(u_bank_array.g_bank[1].pop));
      `STORE_CHECK("bank write queue 2", BANK_DEPTH, int'(u_bank_array.g_bank[2].count), int'(u_bank_array.g_bank[2].push),
            int'(u_bank_array.g_bank[2].pop));
      `STORE_CHECK("bank write queue 3", BANK_DEPTH, int'(u_bank_array.g_bank[3].count), int'(u_bank_array.g_bank[3].push),
            int'(u_bank_array.g_bank[3].pop));

      `STORE_CHECK("commit queue", COMMIT_DEPTH, int'(u_cell_writer.commit_count), int'(u_cell_writer.pushes),
            int'(u_cell_writer.commit_pop));

      `STORE_CHECK("link buffer 0", LINK_DEPTH, int'(u_link_store.g_macro[0].count),
            int'(u_link_store.g_macro[0].manager_here) + int'(u_link_store.g_macro[0].writer_here),
            int'(u_link_store.g_macro[0].drain));
      `STORE_CHECK("link buffer 1", LINK_DEPTH, int'(u_link_store.g_macro[1].count),
            int'(u_link_store.g_macro[1].manager_here) + int'(u_link_store.g_macro[1].writer_here),
            int'(u_link_store.g_macro[1].drain));

      `STORE_CHECK("append register", 1, int'(u_queue_manager.append_held),
            int'(u_queue_manager.append_valid & u_queue_manager.append_ready), int'(u_queue_manager.append_go));

      `STORE_CHECK("promotion register", 1, int'(u_refill.promote_held), int'(u_refill.promote_load), int'(u_refill.promote_go));
      `STORE_CHECK("take arbiter register", 1, int'(u_refill.chosen_held), int'(u_refill.pick) + int'(u_refill.promote_overflow),
            int'(u_refill.chosen_go));

      `STORE_CHECK("free map 0", PAIR_CELLS, int'(u_free_map.g_pair[0].count), int'(u_free_map.g_pair[0].count_in),
            int'(u_free_map.allocate[0]));
      `STORE_CHECK("free map 1", PAIR_CELLS, int'(u_free_map.g_pair[1].count), int'(u_free_map.g_pair[1].count_in),
            int'(u_free_map.allocate[1]));
      if (u_free_map.allocate[0] === 1'b1 && u_free_map.ready_valid[0] !== 1'b1)
        store_fail("store underflow: free map 0");
      if (u_free_map.allocate[1] === 1'b1 && u_free_map.ready_valid[1] !== 1'b1)
        store_fail("store underflow: free map 1");
    end

  // the return fifo also empties at a packet reset
  always @(posedge core_clk)
    if (!core_off && ingress_reset === 1'b0)
      `STORE_CHECK("return FIFO", RETURN_DEPTH, int'(u_queue_manager.owed_count), int'(u_queue_manager.owed_push),
            int'(u_queue_manager.owed_pop));

  // descriptor slots and cell windows
  int result_container;
  int window_cells;

  always @(posedge core_clk)
    if (!core_off) begin
      if (u_prefetch.result_valid === 1'b1) begin
        result_container = int'(u_prefetch.result_queue[7:2]);
        if (u_prefetch.result_queue[1:0] == 2'd0) begin
          if (u_prefetch.slot0[result_container].state != PENDING)
            store_fail($sformatf("store overflow: class 0 slot of container %0d", result_container));
        end else if (u_prefetch.slotr[result_container].state != PENDING)
          store_fail($sformatf("store overflow: round-robin slot of container %0d", result_container));
      end
      if (u_prefetch.start0 === 1'b1 && u_prefetch.sel_slot0.state != READY)
        store_fail($sformatf("store underflow: class 0 slot of container %0d", u_prefetch.request_container_q));
      if (u_prefetch.startr === 1'b1 && u_prefetch.sel_slotr.state != READY)
        store_fail($sformatf("store underflow: round-robin slot of container %0d", u_prefetch.request_container_q));

      window_cells = int'(u_prefetch.named) + ((u_prefetch.loop_packet.unknown != 8'd1) ? 2 : 1);
      if (u_prefetch.issue === 1'b1 && (u_prefetch.loop_packet.look_busy || window_cells > 3))
        store_fail($sformatf("store overflow: cell window of container %0d", u_prefetch.request_container_q));
      if (u_prefetch.shift === 1'b1 && !u_prefetch.now.known[0] && u_prefetch.same_merge !== 1'b1)
        store_fail($sformatf("store underflow: cell window of container %0d", u_prefetch.request_container_q));
    end

  // next head of each queue, with the takes and deliveries of the cycle
  int head_queue [4];
  int head_writes [4];
  int head_reads [4];

  always @(posedge core_clk)
    if (!core_off) begin
      head_queue[0] = (u_prefetch.promote === 1'b1) ? 4 * int'(u_prefetch.request_container_q)
                      + ((u_prefetch.start0 === 1'b1) ? 0 : int'(u_prefetch.sel_rotation_class)) : -1;
      head_queue[1] = (u_prefetch.choose_valid === 1'b1) ? 4 * int'(u_prefetch.choose_container) + int'(u_prefetch.choose_class) : -1;
      head_queue[2] = (u_prefetch.result_valid === 1'b1 && (!u_prefetch.result_empty || u_prefetch.result_refused))
                      ? int'(u_prefetch.result_queue) : -1;
      head_queue[3] = (u_prefetch.hint_valid === 1'b1) ? int'(u_prefetch.hint_queue) : -1;
      for (int event_index = 0; event_index < 4; event_index++) begin
        head_reads[event_index] = 0;
        head_writes[event_index] = 0;
        for (int other = 0; other < 4; other++)
          if (head_queue[other] == head_queue[event_index]) begin
            if (other < 2)
              head_reads[event_index]++;
            else
              head_writes[event_index]++;
          end
      end
      for (int event_index = 0; event_index < 4; event_index++)
        if (head_queue[event_index] >= 0)
          `STORE_CHECK($sformatf("next head of queue %0d", head_queue[event_index]), 1,
                int'(u_prefetch.hints[head_queue[event_index] / 4].valid[head_queue[event_index] % 4]),
                head_writes[event_index], head_reads[event_index]);
    end

  // register request, held by the port until the core acknowledges it
  logic        request_held;
  logic [26:0] request_fields;

  always @(posedge reg_clk) begin
    if (!reg_off && request_held && u_csr_port.request === 1'b1
        && {u_csr_port.request_write, u_csr_port.request_address, u_csr_port.request_data} !== request_fields)
      store_fail("store overflow: register request");
    request_held <= !reg_off && (u_csr_port.request === 1'b1);
    request_fields <= {u_csr_port.request_write, u_csr_port.request_address, u_csr_port.request_data};
  end

  // an access cut by a register reset may still be acknowledged in the core for a few cycles
  int  register_quiet;
  logic acknowledge_before;

  always @(posedge core_clk) begin
    if (!core_off && register_quiet >= 8 && u_csr.acknowledge === 1'b1 && acknowledge_before !== 1'b1
        && u_csr_port.request !== 1'b1)
      store_fail("store underflow: register request");
    register_quiet <= reg_off ? 0 : (register_quiet < 8) ? register_quiet + 1 : register_quiet;
    acknowledge_before <= u_csr.acknowledge;
  end

  `undef STORE_CHECK

endmodule

bind jurmala_shp shp_store_checks #(
  .CONTAINERS (CONTAINERS)
) u_store_checks (
  .core_clk      (core_clk),
  .pkt_clk       (pkt_clk),
  .reg_clk       (reg_clk),
  .core_reset    (core_reset),
  .pkt_reset     (pkt_reset),
  .reg_reset     (reg_reset),
  .ingress_reset (ingress_reset)
);
