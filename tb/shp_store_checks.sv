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

  function automatic void check(string name, int depth, int level, int writes, int reads);
    if (level + writes - reads > depth)
      store_fail($sformatf("store overflow: %s", name));
    if (reads > level)
      store_fail($sformatf("store underflow: %s", name));
  endfunction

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
  int ingress_level;

  always @(posedge pkt_clk)
    if (!crossing_off) begin
      ingress_level = int'(7'(u_ingress.write_pointer - u_cell_writer.read_pointer));
      check("ingress FIFO", INGRESS_DEPTH, ingress_level, int'(u_ingress.fifo_write), 0);
      if (u_ingress.valid_q === 1'b1 && u_ingress.room !== 1'b1)
        store_fail("store overflow: ingress FIFO, word lost");
    end

  always @(posedge core_clk)
    if (!crossing_off) begin
      ingress_level = int'(7'(u_ingress.write_pointer - u_cell_writer.read_pointer));
      check("ingress FIFO", INGRESS_DEPTH, ingress_level, 0, int'(u_cell_writer.fifo_read));
    end

  // credit fifo, written on core_clk and read on pkt_clk
  int credit_level;

  always @(posedge core_clk)
    if (!crossing_off) begin
      credit_level = int'(5'(u_credit.write_pointer - u_credit.read_pointer));
      check("credit FIFO", CREDIT_DEPTH, credit_level, int'(u_credit.pushes), 0);
    end

  always @(posedge pkt_clk)
    if (!crossing_off) begin
      credit_level = int'(5'(u_credit.write_pointer - u_credit.read_pointer));
      check("credit FIFO", CREDIT_DEPTH, credit_level, 0, int'(u_credit.pop));
    end

  // core stores
  always @(posedge core_clk)
    if (!core_off) begin
      check("bank write queue 0", BANK_DEPTH, int'(u_bank_array.g_bank[0].count), int'(u_bank_array.g_bank[0].push),
            int'(u_bank_array.g_bank[0].pop));
      check("bank write queue 1", BANK_DEPTH, int'(u_bank_array.g_bank[1].count), int'(u_bank_array.g_bank[1].push),
            int'(u_bank_array.g_bank[1].pop));
      check("bank write queue 2", BANK_DEPTH, int'(u_bank_array.g_bank[2].count), int'(u_bank_array.g_bank[2].push),
            int'(u_bank_array.g_bank[2].pop));
      check("bank write queue 3", BANK_DEPTH, int'(u_bank_array.g_bank[3].count), int'(u_bank_array.g_bank[3].push),
            int'(u_bank_array.g_bank[3].pop));

      check("commit queue", COMMIT_DEPTH, int'(u_cell_writer.commit_count), int'(u_cell_writer.pushes),
            int'(u_cell_writer.commit_pop));

      check("link buffer 0", LINK_DEPTH, int'(u_link_store.g_macro[0].count),
            int'(u_link_store.g_macro[0].manager_here) + int'(u_link_store.g_macro[0].writer_here),
            int'(u_link_store.g_macro[0].drain));
      check("link buffer 1", LINK_DEPTH, int'(u_link_store.g_macro[1].count),
            int'(u_link_store.g_macro[1].manager_here) + int'(u_link_store.g_macro[1].writer_here),
            int'(u_link_store.g_macro[1].drain));

      check("append register", 1, int'(u_queue_manager.append_held),
            int'(u_queue_manager.append_valid & u_queue_manager.append_ready), int'(u_queue_manager.append_go));

      check("promotion register", 1, int'(u_refill.promote_held), int'(u_refill.promote_load), int'(u_refill.promote_go));
      check("take arbiter register", 1, int'(u_refill.chosen_held), int'(u_refill.pick) + int'(u_refill.promote_overflow),
            int'(u_refill.chosen_go));

      check("free map 0", PAIR_CELLS, int'(u_free_map.g_pair[0].count), int'(u_free_map.g_pair[0].count_in),
            int'(u_free_map.allocate[0]));
      check("free map 1", PAIR_CELLS, int'(u_free_map.g_pair[1].count), int'(u_free_map.g_pair[1].count_in),
            int'(u_free_map.allocate[1]));
      if (u_free_map.allocate[0] === 1'b1 && u_free_map.ready_valid[0] !== 1'b1)
        store_fail("store underflow: free map 0");
      if (u_free_map.allocate[1] === 1'b1 && u_free_map.ready_valid[1] !== 1'b1)
        store_fail("store underflow: free map 1");
    end

  // the return fifo also empties at a packet reset
  always @(posedge core_clk)
    if (!core_off && ingress_reset === 1'b0)
      check("return FIFO", RETURN_DEPTH, int'(u_queue_manager.owed_count), int'(u_queue_manager.owed_push),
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
          check($sformatf("next head of queue %0d", head_queue[event_index]), 1,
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

  // faults put into the design (+store_fault=NAME) to see each check fail once
  `define STORE_FILL(clk, write, read, cycles) \
    begin \
      force write = 1'b1; \
      force read = 1'b0; \
      repeat (cycles) @(negedge clk); \
      release write; \
      release read; \
    end

  `define STORE_DRAIN(clk, empty, read) \
    begin \
      while (!(empty)) @(negedge clk); \
      force read = 1'b1; \
      @(negedge clk); \
      release read; \
    end

  string fault;
  logic [11:0] held_address;

  task automatic settle();
    wait (u_queue_manager.init_done === 1'b1);
    repeat (20) @(negedge core_clk);
  endtask

  initial begin
    if ($value$plusargs("store_fault=%s", fault)) begin
      case (fault)
        "ingress_over": begin
          settle();
          `STORE_FILL(pkt_clk, u_ingress.fifo_write, u_cell_writer.fifo_read, INGRESS_DEPTH + 4)
        end
        "ingress_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_ingress.write_pointer == u_cell_writer.read_pointer, u_cell_writer.fifo_read)
        end
        "bank0_over": begin
          settle();
          `STORE_FILL(core_clk, u_bank_array.g_bank[0].push, u_bank_array.g_bank[0].pop, BANK_DEPTH + 2)
        end
        "bank0_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_bank_array.g_bank[0].count == 0, u_bank_array.g_bank[0].pop)
        end
        "bank1_over": begin
          settle();
          `STORE_FILL(core_clk, u_bank_array.g_bank[1].push, u_bank_array.g_bank[1].pop, BANK_DEPTH + 2)
        end
        "bank1_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_bank_array.g_bank[1].count == 0, u_bank_array.g_bank[1].pop)
        end
        "bank2_over": begin
          settle();
          `STORE_FILL(core_clk, u_bank_array.g_bank[2].push, u_bank_array.g_bank[2].pop, BANK_DEPTH + 2)
        end
        "bank2_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_bank_array.g_bank[2].count == 0, u_bank_array.g_bank[2].pop)
        end
        "bank3_over": begin
          settle();
          `STORE_FILL(core_clk, u_bank_array.g_bank[3].push, u_bank_array.g_bank[3].pop, BANK_DEPTH + 2)
        end
        "bank3_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_bank_array.g_bank[3].count == 0, u_bank_array.g_bank[3].pop)
        end
        "commit_over": begin
          settle();
          `STORE_FILL(core_clk, u_cell_writer.pushes, u_cell_writer.commit_pop, COMMIT_DEPTH + 2)
        end
        "commit_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_cell_writer.commit_count == 0, u_cell_writer.commit_pop)
        end
        "link0_over": begin
          settle();
          `STORE_FILL(core_clk, u_link_store.g_macro[0].manager_here, u_link_store.g_macro[0].drain, LINK_DEPTH + 2)
        end
        "link0_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_link_store.g_macro[0].count == 0, u_link_store.g_macro[0].drain)
        end
        "link1_over": begin
          settle();
          `STORE_FILL(core_clk, u_link_store.g_macro[1].manager_here, u_link_store.g_macro[1].drain, LINK_DEPTH + 2)
        end
        "link1_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_link_store.g_macro[1].count == 0, u_link_store.g_macro[1].drain)
        end
        "append_over": begin
          settle();
          force u_queue_manager.append_valid = 1'b1;
          `STORE_FILL(core_clk, u_queue_manager.append_ready, u_queue_manager.append_go, 2)
          release u_queue_manager.append_valid;
        end
        "append_under": begin
          settle();
          `STORE_DRAIN(core_clk, !u_queue_manager.append_held, u_queue_manager.append_go)
        end
        "promotion_over": begin
          settle();
          `STORE_FILL(core_clk, u_refill.promote_load, u_refill.promote_go, 2)
        end
        "promotion_under": begin
          settle();
          `STORE_DRAIN(core_clk, !u_refill.promote_held, u_refill.promote_go)
        end
        "arbiter_over": begin
          settle();
          `STORE_FILL(core_clk, u_refill.pick, u_refill.chosen_go, 2)
        end
        "arbiter_under": begin
          settle();
          `STORE_DRAIN(core_clk, !u_refill.chosen_held, u_refill.chosen_go)
        end
        "slot0_over": begin
          settle();
          force u_prefetch.result_queue = 8'd0;
          `STORE_DRAIN(core_clk, u_prefetch.slot0[0].state != PENDING, u_prefetch.result_valid)
          release u_prefetch.result_queue;
        end
        "slot0_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_prefetch.sel_slot0.state != READY, u_prefetch.start0)
        end
        "slotr_over": begin
          settle();
          force u_prefetch.result_queue = 8'd1;
          `STORE_DRAIN(core_clk, u_prefetch.slotr[0].state != PENDING, u_prefetch.result_valid)
          release u_prefetch.result_queue;
        end
        "slotr_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_prefetch.sel_slotr.state != READY, u_prefetch.startr)
        end
        "window_over": begin
          settle();
          `STORE_DRAIN(core_clk, u_prefetch.word_out && u_prefetch.loop_packet.look_busy, u_prefetch.issue)
        end
        "window_under": begin
          settle();
          `STORE_DRAIN(core_clk, !u_prefetch.now.known[0] && !u_prefetch.same_merge, u_prefetch.shift)
        end
        "return_over": begin
          settle();
          `STORE_FILL(core_clk, u_queue_manager.owed_push, u_queue_manager.owed_pop, RETURN_DEPTH + 2)
        end
        "return_under": begin
          settle();
          `STORE_DRAIN(core_clk, u_queue_manager.owed_count == 0, u_queue_manager.owed_pop)
        end
        "credit_over": begin
          settle();
          `STORE_FILL(core_clk, u_credit.message_push, u_credit.pop, CREDIT_DEPTH + 2)
        end
        "credit_under": begin
          settle();
          `STORE_DRAIN(pkt_clk, u_credit.write_pointer == u_credit.read_pointer, u_credit.pop)
        end
        "free0_over": begin
          settle();
          force u_free_map.free_cell = 9'd5;
          `STORE_DRAIN(core_clk, u_free_map.g_pair[0].count == PAIR_CELLS, u_free_map.free_valid)
          release u_free_map.free_cell;
        end
        "free1_over": begin
          settle();
          force u_free_map.free_cell = 9'd261;
          `STORE_DRAIN(core_clk, u_free_map.g_pair[1].count == PAIR_CELLS, u_free_map.free_valid)
          release u_free_map.free_cell;
        end
        "free0_under": begin
          wait (core_reset === 1'b1);
          wait (core_reset === 1'b0);
          @(negedge core_clk);
          while (u_free_map.ready_valid[0] !== 1'b0)
            @(negedge core_clk);
          force u_free_map.allocate = 2'b01;
          @(negedge core_clk);
          release u_free_map.allocate;
        end
        "free1_under": begin
          wait (core_reset === 1'b1);
          wait (core_reset === 1'b0);
          @(negedge core_clk);
          while (u_free_map.ready_valid[1] !== 1'b0)
            @(negedge core_clk);
          force u_free_map.allocate = 2'b10;
          @(negedge core_clk);
          release u_free_map.allocate;
        end
        "head_over": begin
          settle();
          force u_prefetch.hint_queue = 8'd0;
          `STORE_FILL(core_clk, u_prefetch.hint_valid, u_prefetch.choose_valid, 2)
          release u_prefetch.hint_queue;
        end
        "head_under": begin
          settle();
          force u_prefetch.choose_container = 6'd0;
          force u_prefetch.choose_class = 2'd0;
          `STORE_DRAIN(core_clk, !u_prefetch.hints[0].valid[0], u_prefetch.choose_valid)
          release u_prefetch.choose_container;
          release u_prefetch.choose_class;
        end
        "request_over": begin
          settle();
          while (!(request_held && u_csr_port.request === 1'b1))
            @(negedge reg_clk);
          held_address = u_csr_port.request_address;
          force u_csr_port.request_address = ~held_address;
          @(negedge reg_clk);
          release u_csr_port.request_address;
        end
        "request_under": begin
          settle();
          while (u_csr_port.request === 1'b1 || u_csr.acknowledge === 1'b1)
            @(negedge core_clk);
          force u_csr.request_sync = 1'b1;
          repeat (4) @(negedge core_clk);
          release u_csr.request_sync;
        end
        default:
          store_fail($sformatf("unknown store fault %s", fault));
      endcase
      repeat (200) @(posedge core_clk);
      store_stop = 1'b1;
    end
  end

  `undef STORE_FILL
  `undef STORE_DRAIN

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
