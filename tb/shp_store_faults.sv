module shp_store_faults #(
  parameter int CONTAINERS = 48
) (
  input logic core_clk,
  input logic pkt_clk,
  input logic reg_clk,
  input logic core_reset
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

  // each fault forces writes into a full store or reads from an empty one, and the run ends soon after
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

  // a Gray pointer that moves two bits in one cycle of its clock
  `define GRAY_JUMP(clk, pointer, held) \
    begin \
      held = pointer; \
      force pointer = held ^ 2'b11; \
      @(negedge clk); \
      release pointer; \
    end

  string fault;
  logic [11:0] held_address;
  logic        request_before;
  logic [6:0]  ingress_gray;
  logic [4:0]  credit_gray;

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
          force u_refill.second_go = 1'b0;
          `STORE_FILL(core_clk, u_refill.promote_load, u_refill.promote_go, 3)
          release u_refill.second_go;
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
        "express_over": begin
          settle();
          `STORE_FILL(core_clk, u_refill.request_take_valid, u_refill.express_go, 2)
        end
        "express_under": begin
          settle();
          `STORE_DRAIN(core_clk, !u_refill.express_held && !u_refill.request_take_valid, u_refill.express_go)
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
          request_before = 1'b0;
          while (!(request_before && u_csr_port.request === 1'b1)) begin
            request_before = u_csr_port.request === 1'b1;
            @(negedge reg_clk);
          end
          held_address = u_csr_port.request_address;
          force u_csr_port.request_address = ~held_address;
          @(negedge reg_clk);
          release u_csr_port.request_address;
        end
        "request_under": begin
          settle();
          while (u_csr_port.request === 1'b1 || u_csr.request_sync === 1'b1 || u_csr.acknowledge === 1'b1)
            @(negedge core_clk);
          force u_csr.acknowledge = 1'b1;
          @(negedge core_clk);
          release u_csr.acknowledge;
        end
        "ingress_write_gray": begin
          settle();
          `GRAY_JUMP(pkt_clk, u_ingress.write_gray, ingress_gray)
        end
        "ingress_read_gray": begin
          settle();
          `GRAY_JUMP(core_clk, u_cell_writer.read_gray, ingress_gray)
        end
        "credit_write_gray": begin
          settle();
          `GRAY_JUMP(core_clk, u_credit.write_gray, credit_gray)
        end
        "credit_read_gray": begin
          settle();
          `GRAY_JUMP(pkt_clk, u_credit.read_gray, credit_gray)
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
  `undef GRAY_JUMP

endmodule

bind jurmala_shp shp_store_faults #(
  .CONTAINERS (CONTAINERS)
) u_store_faults (
  .core_clk   (core_clk),
  .pkt_clk    (pkt_clk),
  .reg_clk    (reg_clk),
  .core_reset (core_reset)
);
