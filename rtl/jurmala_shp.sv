// the testbench's store checks bind to this hierarchy, which a netlist of the block does not have
`define JURMALA_SHP_RTL

module jurmala_shp #(
  parameter int CONTAINERS = 48
) (
  input  logic         core_clk,
  input  logic         pkt_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         pkt_rst_n,
  input  logic         reg_rst_n,

  input  logic         ing_valid,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [3:0]   ing_bytes,
  input  logic [7:0]   ing_queue,
  input  logic [127:0] ing_data,
  output logic         ing_ready,
  output logic         cred_valid,
  output logic         cred_init,
  output logic [7:0]   cred_queue,
  output logic [9:0]   cred_cells,

  input  logic         map_req_valid,
  input  logic [5:0]   map_req_container,
  input  logic         map_cnt_valid,
  input  logic [5:0]   map_cnt_container,
  input  logic [9:0]   map_cnt_words,
  input  logic         map_frame,
  output logic         egr_valid,
  output logic         egr_idle,
  output logic         egr_sop,
  output logic         egr_eop,
  output logic [3:0]   egr_bytes,
  output logic [5:0]   egr_container,
  output logic [127:0] egr_data,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset;
  logic         pkt_reset;
  logic         reg_reset;
  logic         ingress_reset;

  // resets, where the packet side of both fifos also clears on a core reset
  shp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  shp_reset_sync u_pkt_reset_sync (
    .clk       (pkt_clk),
    .reset_n   (pkt_rst_n & core_rst_n),
    .test_mode (test_mode),
    .reset     (pkt_reset)
  );

  shp_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .reset_n   (reg_rst_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // the core runs on through a packet reset, so its copy is sampled on core_clk and every core register takes it
  // on the same edge
  shp_reset_crossing u_ingress_reset_sync (
    .clk       (core_clk),
    .clear_n   (core_rst_n),
    .reset_n   (pkt_rst_n),
    .test_mode (test_mode),
    .reset     (ingress_reset)
  );

  // ingress fifo
  logic         ingress_enable;
  logic [6:0]   write_gray;
  logic [6:0]   read_gray;
  logic         fifo_write;
  logic [5:0]   fifo_write_address;
  logic [127:0] fifo_write_data;
  logic         fifo_read;
  logic [5:0]   fifo_read_address;
  logic [127:0] fifo_read_data;
  logic [13:0]  side_data;

  shp_ingress u_ingress (
    .pkt_clk        (pkt_clk),
    .pkt_reset      (pkt_reset),
    .ing_valid      (ing_valid),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_bytes      (ing_bytes),
    .ing_queue      (ing_queue),
    .ing_data       (ing_data),
    .ing_ready      (ing_ready),
    .ingress_enable (ingress_enable),
    .read_gray      (read_gray),
    .write_gray     (write_gray),
    .fifo_write     (fifo_write),
    .fifo_address   (fifo_write_address),
    .fifo_data      (fifo_write_data),
    .side_address   (fifo_read_address),
    .side_data      (side_data)
  );

  shp_ingress_ram u_ingress_ram (
    .write_clk     (pkt_clk),
    .write_enable  (fifo_write),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (core_clk),
    .read_enable   (fifo_read),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  // cell writer and free maps
  logic [1:0]   ready_valid;
  logic [15:0]  ready_address;
  logic [17:0]  pair_count;
  logic [9:0]   free_cells;
  logic [1:0]   allocate;
  logic         release_valid;
  logic [511:0] release_map;
  logic [17:0]  release_count;
  logic         bank_write;
  logic [1:0]   bank_select;
  logic [7:0]   bank_address;
  logic [127:0] bank_data;
  logic         bank_space;
  logic [3:0]   bank_busy;
  logic         writer_link_write;
  logic [8:0]   writer_link_cell;
  logic [31:0]  writer_link_word;
  logic         writer_link_ready;
  logic         append_valid;
  logic [7:0]   append_queue;
  logic [8:0]   append_cell;
  logic [31:0]  append_link;
  logic [8:0]   append_cells;
  logic         append_ready;
  logic         open_valid;
  logic [7:0]   open_queue;
  logic [8:0]   open_cells;
  logic         writer_idle;
  logic [1:0]   writer_errors;
  logic         dropped_packet;
  logic         resync_request;

  shp_cell_writer #(
    .CONTAINERS (CONTAINERS)
  ) u_cell_writer (
    .clk             (core_clk),
    .reset           (core_reset),
    .ingress_reset   (ingress_reset),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .fifo_read       (fifo_read),
    .fifo_address    (fifo_read_address),
    .fifo_data       (fifo_read_data),
    .side_data       (side_data),
    .ready_valid     (ready_valid),
    .ready_address   (ready_address),
    .pair_count      (pair_count),
    .allocate        (allocate),
    .release_valid   (release_valid),
    .release_map     (release_map),
    .release_count   (release_count),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .bank_space      (bank_space),
    .bank_busy       (bank_busy),
    .link_write      (writer_link_write),
    .link_cell       (writer_link_cell),
    .link_word       (writer_link_word),
    .link_ready      (writer_link_ready),
    .append_valid    (append_valid),
    .append_queue    (append_queue),
    .append_cell     (append_cell),
    .append_link     (append_link),
    .append_cells    (append_cells),
    .append_ready    (append_ready),
    .open_valid      (open_valid),
    .open_queue      (open_queue),
    .open_cells      (open_cells),
    .idle            (writer_idle),
    .protocol_errors (writer_errors),
    .dropped_packet  (dropped_packet),
    .resync_request  (resync_request)
  );

  logic         cell_free;
  logic [8:0]   cell_free_number;

  shp_free_map u_free_map (
    .clk           (core_clk),
    .reset         (core_reset),
    .allocate      (allocate),
    .ready_valid   (ready_valid),
    .ready_address (ready_address),
    .pair_count    (pair_count),
    .free_cells    (free_cells),
    .free_valid    (cell_free),
    .free_cell     (cell_free_number),
    .release_valid (release_valid),
    .release_map   (release_map),
    .release_count (release_count)
  );

  // cell buffer and egress
  logic         read_valid;
  logic [8:0]   read_cell;
  logic         read_word;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write_enable;
  logic [31:0]  bank_ram_address;
  logic [511:0] bank_write_data;
  logic [511:0] bank_read_data;
  logic [255:0] pair_data;

  shp_bank_array u_bank_array (
    .clk            (core_clk),
    .reset          (core_reset),
    .read_valid     (read_valid),
    .read_cell      (read_cell),
    .read_word      (read_word),
    .write_valid    (bank_write),
    .write_bank     (bank_select),
    .write_address  (bank_address),
    .write_data     (bank_data),
    .write_space    (bank_space),
    .write_busy     (bank_busy),
    .ram_enable     (bank_enable),
    .ram_write      (bank_write_enable),
    .ram_address    (bank_ram_address),
    .ram_write_data (bank_write_data),
    .ram_read_data  (bank_read_data),
    .pair_data      (pair_data)
  );

  shp_bank_ram u_bank_ram (
    .clk          (core_clk),
    .chip_enable  (bank_enable),
    .write_enable (bank_write_enable),
    .address      (bank_ram_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  logic         answer_valid;
  logic         answer_idle;
  logic         answer_sop;
  logic         answer_eop;
  logic [3:0]   answer_bytes;
  logic [5:0]   answer_container;
  logic         answer_pair;

  shp_egress u_egress (
    .clk              (core_clk),
    .reset            (core_reset),
    .answer_valid     (answer_valid),
    .answer_idle      (answer_idle),
    .answer_sop       (answer_sop),
    .answer_eop       (answer_eop),
    .answer_bytes     (answer_bytes),
    .answer_container (answer_container),
    .answer_pair      (answer_pair),
    .pair_data        (pair_data),
    .egr_valid        (egr_valid),
    .egr_idle         (egr_idle),
    .egr_sop          (egr_sop),
    .egr_eop          (egr_eop),
    .egr_bytes        (egr_bytes),
    .egr_container    (egr_container),
    .egr_data         (egr_data)
  );

  // links
  logic         lookahead_read;
  logic [8:0]   lookahead_cell;
  logic [31:0]  lookahead_word;
  logic         take_read;
  logic [8:0]   take_read_cell;
  logic [31:0]  take_word;
  logic         manager_write;
  logic [8:0]   manager_cell;
  logic [31:0]  manager_word;
  logic         link_room;
  logic [1:0]   macro_room;
  logic [1:0]   link_enable;
  logic [1:0]   link_write_enable;
  logic [15:0]  link_address;
  logic [63:0]  link_write_data;
  logic [63:0]  link_read_data;
  logic [1:0]   parity_errors;

  shp_link_store u_link_store (
    .clk            (core_clk),
    .reset          (core_reset),
    .lookahead_read (lookahead_read),
    .lookahead_cell (lookahead_cell),
    .lookahead_word (lookahead_word),
    .take_read      (take_read),
    .take_cell      (take_read_cell),
    .take_word      (take_word),
    .writer_write   (writer_link_write),
    .writer_cell    (writer_link_cell),
    .writer_word    (writer_link_word),
    .writer_ready   (writer_link_ready),
    .manager_write  (manager_write),
    .manager_cell   (manager_cell),
    .manager_word   (manager_word),
    .link_room      (link_room),
    .macro_room     (macro_room),
    .ram_enable     (link_enable),
    .ram_write      (link_write_enable),
    .ram_address    (link_address),
    .ram_write_data (link_write_data),
    .ram_read_data  (link_read_data),
    .parity_errors  (parity_errors)
  );

  shp_link_ram u_link_ram (
    .clk          (core_clk),
    .chip_enable  (link_enable),
    .write_enable (link_write_enable),
    .address      (link_address),
    .write_data   (link_write_data),
    .read_data    (link_read_data)
  );

  // queue manager
  logic         init_done;
  logic         take_valid;
  logic [7:0]   take_queue;
  logic [8:0]   take_cell;
  logic         take_round;
  logic         take_double;
  logic         take_clear;
  logic         take_ready;
  logic         take_refill;
  logic [7:0]   refill_queue;
  logic         refill_ready;
  logic         result_valid;
  logic [7:0]   result_queue;
  logic [8:0]   result_cell;
  logic [31:0]  result_word;
  logic         result_empty;
  logic         result_refused;
  logic         positive_valid;
  logic [7:0]   positive_queue;
  logic         positive_value;
  logic         turn_value;
  logic         forgiven_valid;
  logic         hint_valid;
  logic [7:0]   hint_queue;
  logic [8:0]   hint_cell;
  logic         head_enable;
  logic         head_write;
  logic [7:0]   head_address;
  logic [63:0]  head_write_data;
  logic [63:0]  head_read_data;
  logic         tail_enable;
  logic         tail_write;
  logic [7:0]   tail_address;
  logic [63:0]  tail_write_data;
  logic [63:0]  tail_read_data;
  logic [7:0]   held_queue;
  logic [9:0]   held_cells;
  logic [39:0]  allowance;
  logic         resync_command;
  logic         resync_running;
  logic         resync_busy;
  logic         ingress_open;
  logic [4:0]   credit_free;
  logic         credit_empty;
  logic         return_valid;
  logic [7:0]   return_queue;
  logic [9:0]   return_cells;
  logic         direct_push;
  logic [7:0]   direct_queue;
  logic [9:0]   direct_cells;
  logic         message_push;
  logic         message_init;
  logic [7:0]   message_queue;
  logic [9:0]   message_cells;
  logic         indirect_valid;
  logic         indirect_write;
  logic [7:0]   indirect_queue;
  logic [13:0]  indirect_quantum;
  logic         indirect_done;
  logic [13:0]  indirect_quantum_read;
  logic [9:0]   indirect_occupancy;
  logic         return_hold;

  shp_queue_manager #(
    .CONTAINERS (CONTAINERS)
  ) u_queue_manager (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .ingress_reset         (ingress_reset),
    .init_done             (init_done),
    .append_valid          (append_valid),
    .append_queue          (append_queue),
    .append_cell           (append_cell),
    .append_link           (append_link),
    .append_cells          (append_cells),
    .append_ready          (append_ready),
    .take_valid            (take_valid),
    .take_queue            (take_queue),
    .take_cell             (take_cell),
    .take_round            (take_round),
    .take_double           (take_double),
    .take_clear            (take_clear),
    .take_refill           (take_refill),
    .refill_queue          (refill_queue),
    .take_ready            (take_ready),
    .refill_ready          (refill_ready),
    .take_read             (take_read),
    .take_read_cell        (take_read_cell),
    .take_word             (take_word),
    .manager_write         (manager_write),
    .manager_cell          (manager_cell),
    .manager_word          (manager_word),
    .link_room             (link_room),
    .result_valid          (result_valid),
    .result_queue          (result_queue),
    .result_cell           (result_cell),
    .result_word           (result_word),
    .result_empty          (result_empty),
    .result_refused        (result_refused),
    .positive_valid        (positive_valid),
    .positive_queue        (positive_queue),
    .positive_value        (positive_value),
    .turn_value            (turn_value),
    .forgiven_valid        (forgiven_valid),
    .hint_valid            (hint_valid),
    .hint_queue            (hint_queue),
    .hint_cell             (hint_cell),
    .head_enable           (head_enable),
    .head_write            (head_write),
    .head_address          (head_address),
    .head_write_data       (head_write_data),
    .head_read_data        (head_read_data),
    .tail_enable           (tail_enable),
    .tail_write            (tail_write),
    .tail_address          (tail_address),
    .tail_write_data       (tail_write_data),
    .tail_read_data        (tail_read_data),
    .held_queue            (held_queue),
    .held_cells            (held_cells),
    .open_valid            (open_valid),
    .open_queue            (open_queue),
    .open_cells            (open_cells),
    .writer_idle           (writer_idle),
    .allowance             (allowance),
    .resync_command        (resync_command),
    .resync_request        (resync_request),
    .resync_running        (resync_running),
    .resync_busy           (resync_busy),
    .ingress_enable        (ingress_enable),
    .ingress_open          (ingress_open),
    .return_valid          (return_valid),
    .return_queue          (return_queue),
    .return_cells          (return_cells),
    .direct_push           (direct_push),
    .direct_queue          (direct_queue),
    .direct_cells          (direct_cells),
    .credit_free           (credit_free),
    .credit_empty          (credit_empty),
    .credit_push           (message_push),
    .credit_init           (message_init),
    .credit_queue          (message_queue),
    .credit_cells          (message_cells),
    .indirect_valid        (indirect_valid),
    .indirect_write        (indirect_write),
    .indirect_queue        (indirect_queue),
    .indirect_quantum      (indirect_quantum),
    .indirect_done         (indirect_done),
    .indirect_quantum_read (indirect_quantum_read),
    .indirect_occupancy    (indirect_occupancy),
    .return_hold           (return_hold)
  );

  shp_queue_ram u_queue_ram (
    .clk             (core_clk),
    .head_enable     (head_enable),
    .head_write      (head_write),
    .head_address    (head_address),
    .head_write_data (head_write_data),
    .head_read_data  (head_read_data),
    .tail_enable     (tail_enable),
    .tail_write      (tail_write),
    .tail_address    (tail_address),
    .tail_write_data (tail_write_data),
    .tail_read_data  (tail_read_data)
  );

  // candidates, look-ahead and descriptors
  logic         look_valid;
  logic [5:0]   look_container;
  logic [8:0]   look_cell;
  logic         look_next_busy;
  logic [8:0]   look_now_cell;
  logic         look_next_read;
  logic [5:0]   look_next_container;
  logic         request_repeat;
  logic [1:0]   look_block;
  logic [5:0]   lookahead_read_container;
  logic         merge_valid;
  logic [5:0]   merge_container;
  logic         request_now;
  logic [5:0]   request_now_container;
  logic         promote;
  logic [7:0]   promote_queue;
  logic [8:0]   promote_cell;
  logic         promote_round;
  logic         promote_double;
  logic         promote_clear;
  logic         promote_free;
  logic         request_take_valid;
  logic [7:0]   request_take_queue;
  logic [8:0]   request_take_cell;
  logic         request_take_round;
  logic         request_take_double;
  logic         request_take_clear;
  logic [2:0]   request_take_skip;
  logic         express_held;
  logic [63:0]  slot_request;
  logic [63:0]  rotation_request;
  logic [575:0] slot_cell;
  logic [575:0] rotation_cell;
  logic [127:0] rotation_class;
  logic [63:0]  rotation_round;
  logic [63:0]  rotation_double;
  logic [63:0]  rotation_keep;
  logic [191:0] rotation_skip;
  logic         choose_valid;
  logic [5:0]   choose_container;
  logic         choose_rotation;
  logic [1:0]   choose_class;
  logic [2:0]   choose_skip;

  shp_refill u_refill (
    .clk              (core_clk),
    .reset            (core_reset),
    .look_valid       (look_valid),
    .look_container   (look_container),
    .look_cell        (look_cell),
    .look_next_busy   (look_next_busy),
    .look_now_cell    (look_now_cell),
    .request_repeat   (request_repeat),
    .look_block       (look_block),
    .lookahead_reserve (look_next_read),
    .lookahead_container (look_next_container),
    .lookahead_read_container (lookahead_read_container),
    .link_room        (macro_room),
    .lookahead_read   (lookahead_read),
    .lookahead_cell   (lookahead_cell),
    .merge_valid      (merge_valid),
    .merge_container  (merge_container),
    .promote          (promote),
    .promote_queue    (promote_queue),
    .promote_cell     (promote_cell),
    .promote_round    (promote_round),
    .promote_double   (promote_double),
    .promote_clear    (promote_clear),
    .promote_free     (promote_free),
    .request_take_valid (request_take_valid),
    .request_take_queue (request_take_queue),
    .request_take_cell (request_take_cell),
    .request_take_round (request_take_round),
    .request_take_double (request_take_double),
    .request_take_clear (request_take_clear),
    .request_take_skip (request_take_skip),
    .express_held     (express_held),
    .slot_request     (slot_request),
    .rotation_request (rotation_request),
    .slot_cell        (slot_cell),
    .rotation_cell    (rotation_cell),
    .rotation_class   (rotation_class),
    .rotation_round   (rotation_round),
    .rotation_double  (rotation_double),
    .rotation_keep    (rotation_keep),
    .rotation_skip    (rotation_skip),
    .choose_valid     (choose_valid),
    .choose_container (choose_container),
    .choose_rotation  (choose_rotation),
    .choose_class     (choose_class),
    .choose_skip      (choose_skip),
    .request_valid    (request_now),
    .request_container(request_now_container),
    .take_ready       (take_ready),
    .refill_ready     (refill_ready),
    .take_valid       (take_valid),
    .take_refill      (take_refill),
    .refill_queue     (refill_queue),
    .take_queue       (take_queue),
    .take_cell        (take_cell),
    .take_round       (take_round),
    .take_double      (take_double),
    .take_clear       (take_clear)
  );

  logic [1:0]   request_errors;
  logic         count_overrun;
  logic         dropped_credit;
  logic [15:0]  dropped_credit_words;

  shp_prefetch #(
    .CONTAINERS (CONTAINERS)
  ) u_prefetch (
    .clk                  (core_clk),
    .reset                (core_reset),
    .init_done            (init_done),
    .scan_en              (scan_en),
    .map_req_valid        (map_req_valid),
    .map_req_container    (map_req_container),
    .map_cnt_valid        (map_cnt_valid),
    .map_cnt_container    (map_cnt_container),
    .map_cnt_words        (map_cnt_words),
    .map_frame            (map_frame),
    .answer_valid         (answer_valid),
    .answer_idle          (answer_idle),
    .answer_sop           (answer_sop),
    .answer_eop           (answer_eop),
    .answer_bytes         (answer_bytes),
    .answer_container     (answer_container),
    .answer_pair          (answer_pair),
    .read_valid           (read_valid),
    .read_cell            (read_cell),
    .read_word            (read_word),
    .release_valid        (cell_free),
    .release_cell         (cell_free_number),
    .return_valid         (return_valid),
    .return_queue         (return_queue),
    .return_cells         (return_cells),
    .look_valid           (look_valid),
    .look_container       (look_container),
    .look_cell            (look_cell),
    .look_next_busy       (look_next_busy),
    .look_now_cell        (look_now_cell),
    .look_next_read       (look_next_read),
    .look_next_container  (look_next_container),
    .lookahead_read       (lookahead_read),
    .read_container       (lookahead_read_container),
    .request_repeat       (request_repeat),
    .look_block           (look_block),
    .merge_valid          (merge_valid),
    .merge_container      (merge_container),
    .merge_word           (lookahead_word),
    .request_now          (request_now),
    .request_now_container (request_now_container),
    .promote              (promote),
    .promote_queue        (promote_queue),
    .promote_cell         (promote_cell),
    .promote_round        (promote_round),
    .promote_double       (promote_double),
    .promote_clear        (promote_clear),
    .promote_free         (promote_free),
    .request_take_valid   (request_take_valid),
    .request_take_queue   (request_take_queue),
    .request_take_cell    (request_take_cell),
    .request_take_round   (request_take_round),
    .request_take_double  (request_take_double),
    .request_take_clear   (request_take_clear),
    .request_take_skip    (request_take_skip),
    .express_held         (express_held),
    .slot_request         (slot_request),
    .rotation_request     (rotation_request),
    .slot_cell            (slot_cell),
    .rotation_cell        (rotation_cell),
    .rotation_class       (rotation_class),
    .rotation_round       (rotation_round),
    .rotation_double      (rotation_double),
    .rotation_keep        (rotation_keep),
    .rotation_skip        (rotation_skip),
    .choose_valid         (choose_valid),
    .choose_container     (choose_container),
    .choose_rotation      (choose_rotation),
    .choose_class         (choose_class),
    .choose_skip          (choose_skip),
    .result_valid         (result_valid),
    .result_queue         (result_queue),
    .result_cell          (result_cell),
    .result_word          (result_word),
    .result_empty         (result_empty),
    .result_refused       (result_refused),
    .positive_valid       (positive_valid),
    .positive_queue       (positive_queue),
    .positive_value       (positive_value),
    .turn_value           (turn_value),
    .forgiven_valid       (forgiven_valid),
    .hint_valid           (hint_valid),
    .hint_queue           (hint_queue),
    .hint_cell            (hint_cell),
    .held_queue           (held_queue),
    .held_cells           (held_cells),
    .return_hold          (return_hold),
    .protocol_errors      (request_errors),
    .count_overrun        (count_overrun),
    .dropped_credit       (dropped_credit),
    .dropped_credit_words (dropped_credit_words)
  );

  // credit return
  shp_credit u_credit (
    .core_clk     (core_clk),
    .core_reset    (ingress_reset),
    .return_push   (direct_push),
    .return_queue  (direct_queue),
    .return_cells  (direct_cells),
    .message_push  (message_push),
    .message_init  (message_init),
    .message_queue (message_queue),
    .message_cells (message_cells),
    .free          (credit_free),
    .empty         (credit_empty),
    .pkt_clk       (pkt_clk),
    .pkt_reset     (pkt_reset),
    .cred_valid    (cred_valid),
    .cred_init     (cred_init),
    .cred_queue    (cred_queue),
    .cred_cells    (cred_cells)
  );

  // registers
  logic         port_request;
  logic         port_write;
  logic [11:0]  port_address;
  logic [13:0]  port_data;
  logic         port_acknowledge;
  logic [31:0]  port_read_data;

  shp_csr_port u_csr_port (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .request          (port_request),
    .request_write    (port_write),
    .request_address  (port_address),
    .request_data     (port_data),
    .acknowledge      (port_acknowledge),
    .acknowledge_data (port_read_data)
  );

  shp_csr #(
    .CONTAINERS (CONTAINERS)
  ) u_csr (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .request               (port_request),
    .request_write         (port_write),
    .request_address       (port_address),
    .request_data          (port_data),
    .acknowledge           (port_acknowledge),
    .acknowledge_data      (port_read_data),
    .init_done             (init_done),
    .resync_running        (resync_running),
    .resync_busy           (resync_busy),
    .ingress_open          (ingress_open),
    .free_cells            (free_cells),
    .resync_command        (resync_command),
    .allowance             (allowance),
    .indirect_valid        (indirect_valid),
    .indirect_write        (indirect_write),
    .indirect_queue        (indirect_queue),
    .indirect_quantum      (indirect_quantum),
    .indirect_done         (indirect_done),
    .indirect_quantum_read (indirect_quantum_read),
    .indirect_occupancy    (indirect_occupancy),
    .parity_errors         (parity_errors),
    .protocol_errors       ({1'b0, writer_errors} + {1'b0, request_errors}),
    .count_overrun         (count_overrun),
    .dropped_credit        (dropped_credit),
    .dropped_credit_words  (dropped_credit_words),
    .dropped_packet        (dropped_packet)
  );

  // the chains are stitched after synthesis
  assign scan_out = '0;

endmodule
