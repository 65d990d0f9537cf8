`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 40.0;
  localparam int QUEUES = 16;

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pkt_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         ing_valid = 1'b0;
  logic         ing_sop = 1'b0;
  logic         ing_eop = 1'b0;
  logic [3:0]   ing_bytes = '0;
  logic [7:0]   ing_queue = '0;
  logic [127:0] ing_data = '0;
  wire          ing_ready;
  wire          cred_valid;
  wire          cred_init;
  wire  [7:0]   cred_queue;
  wire  [9:0]   cred_cells;

  logic         map_req_valid = 1'b0;
  logic [5:0]   map_req_container = '0;
  logic         map_cnt_valid = 1'b0;
  logic [5:0]   map_cnt_container = '0;
  logic [9:0]   map_cnt_words = '0;
  logic         map_frame = 1'b0;
  wire          egr_valid;
  wire          egr_idle;
  wire          egr_sop;
  wire          egr_eop;
  wire  [3:0]   egr_bytes;
  wire  [5:0]   egr_container;
  wire  [127:0] egr_data;

  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  wire  [15:0]  scan_out;

  jurmala_shp dut (
    .core_clk          (core_clk),
    .pkt_clk           (pkt_clk),
    .reg_clk           (reg_clk),
    .core_rst_n        (core_rst_n),
    .pkt_rst_n         (pkt_rst_n),
    .reg_rst_n         (reg_rst_n),
    .ing_valid         (ing_valid),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_bytes         (ing_bytes),
    .ing_queue         (ing_queue),
    .ing_data          (ing_data),
    .ing_ready         (ing_ready),
    .cred_valid        (cred_valid),
    .cred_init         (cred_init),
    .cred_queue        (cred_queue),
    .cred_cells        (cred_cells),
    .map_req_valid     (map_req_valid),
    .map_req_container (map_req_container),
    .map_cnt_valid     (map_cnt_valid),
    .map_cnt_container (map_cnt_container),
    .map_cnt_words     (map_cnt_words),
    .map_frame         (map_frame),
    .egr_valid         (egr_valid),
    .egr_idle          (egr_idle),
    .egr_sop           (egr_sop),
    .egr_eop           (egr_eop),
    .egr_bytes         (egr_bytes),
    .egr_container     (egr_container),
    .egr_data          (egr_data),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  always #0.6107 core_clk = ~core_clk;
  always #0.55555 pkt_clk = ~pkt_clk;
  always #2.5 reg_clk = ~reg_clk;

  // unknown control outputs, sampled between the edges of their own clock
  bit checking = 1'b0;
  int unknown = 0;
  string first_unknown = "";
  int samples = 0;

  task automatic note_unknown(input string name);
    if (unknown == 0) begin
      first_unknown = $sformatf("%s at %0.3f ns", name, $realtime);
    end
    unknown++;
  endtask

  int egress_words = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      egress_words += (egr_valid === 1'b1 && egr_idle === 1'b0);
      if ($isunknown(egr_valid)) note_unknown("egr_valid");
      if ($isunknown(egr_idle)) note_unknown("egr_idle");
      if ($isunknown(egr_sop)) note_unknown("egr_sop");
      if ($isunknown(egr_eop)) note_unknown("egr_eop");
    end
  end

  always @(negedge pkt_clk) begin
    if (checking) begin
      if ($isunknown(ing_ready)) note_unknown("ing_ready");
      if ($isunknown(cred_valid)) note_unknown("cred_valid");
      if ($isunknown(cred_init)) note_unknown("cred_init");
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(csr_ack)) note_unknown("csr_ack");
  end

  // engine credit per queue, as the credit port reports it
  int credit [QUEUES];

  always @(posedge pkt_clk) begin
    if (!core_rst_n || !pkt_rst_n) begin
      foreach (credit[queue]) credit[queue] = 0;
    end else if (cred_valid === 1'b1 && cred_queue < QUEUES) begin
      if (cred_init) credit[cred_queue] = cred_cells;
      else credit[cred_queue] += cred_cells;
    end
  end

  // packet engine, short packets to the first queues while ready and credit allow
  bit ingress_on = 1'b0;
  int words_left = 0;
  int words_sent = 0;

  always @(negedge pkt_clk) begin
    ing_valid <= 1'b0;
    ing_sop <= 1'b0;
    ing_eop <= 1'b0;
    if (!pkt_rst_n || !core_rst_n) begin
      words_left = 0;
    end else if (ingress_on && ing_ready === 1'b1) begin
      if (words_left == 0) begin
        int queue;
        int words;
        queue = $urandom_range(QUEUES - 1);
        words = $urandom_range(1, 6);
        if (credit[queue] >= (words + 1) / 2) begin
          credit[queue] -= (words + 1) / 2;
          words_left = words;
          ing_queue <= 8'(queue);
          ing_sop <= 1'b1;
        end
      end
      if (words_left != 0) begin
        ing_valid <= 1'b1;
        ing_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
        ing_bytes <= 4'($urandom());
        ing_eop <= (words_left == 1);
        words_left--;
        words_sent++;
      end
    end
  end

  // mapper with a frame of 128 cycles, a count for every container and a request every cycle
  bit mapper_on = 1'b0;
  int frame_cycle = 0;

  always @(negedge core_clk) begin
    map_frame <= mapper_on && frame_cycle == 0;
    map_cnt_valid <= mapper_on && frame_cycle >= 1 && frame_cycle <= 64;
    map_cnt_container <= 6'(frame_cycle - 1);
    map_cnt_words <= 10'd6;
    map_req_valid <= mapper_on;
    map_req_container <= 6'($urandom_range(QUEUES / 4 - 1));
    frame_cycle = (frame_cycle + 1) % 128;
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 2000);
    read_data = csr_rdata;
    @(negedge reg_clk);
    csr_req <= 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic open_ingress();
    logic [31:0] status;
    for (int allowance = 4; allowance <= 7; allowance++) begin
      register_access(1'b1, 12'(allowance), 32'd24, status);
    end
    register_access(1'b1, 12'h000, 32'd1, status);
    for (int poll = 0; poll < 200; poll++) begin
      register_access(1'b0, 12'h001, 32'd0, status);
      if (status[2] === 1'b1) break;
    end
  endtask

  task automatic pulse_reset(ref logic reset_n);
    #0.37;
    reset_n = 1'b0;
    #(RESET_NS);
    reset_n = 1'b1;
  endtask

  initial begin
    logic [31:0] status;

    // every reset at its minimum length from an unknown start
    #(RESET_NS);
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    open_ingress();
    ingress_on = 1'b1;
    mapper_on = 1'b1;
    #2000;

    // core reset in mid-traffic, no descriptor write for a while so that every gate is closed
    mapper_on = 1'b0;
    #40;
    pulse_reset(core_rst_n);
    #400;
    mapper_on = 1'b1;
    open_ingress();
    #1500;

    pulse_reset(pkt_rst_n);
    #1500;

    // register reset with the request withdrawn, as the port requires
    fork
      register_access(1'b0, 12'h002, 32'd0, status);
    join_none
    #12;
    disable fork;
    csr_req = 1'b0;
    pulse_reset(reg_rst_n);
    register_access(1'b0, 12'h001, 32'd0, status);
    #500;

    if (unknown != 0 || samples == 0) begin
      $error("reset_x: FAIL, %0d unknown control samples, first %s", unknown, first_unknown);
    end else begin
      $display("reset_x: PASS, 8 control outputs known from %0.0f ns to %0.0f ns, %0d ingress and %0d egress words, 4 resets of %0.0f ns",
               RESET_NS, $realtime, words_sent, egress_words, RESET_NS);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("reset_x: FAIL, watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
