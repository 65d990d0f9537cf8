`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 200;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [CHAINS-1:0] applied [$];

  // one scan clock on every clock port, resets released
  jurmala_shp dut (
    .core_clk   (clock),
    .pkt_clk    (clock),
    .reg_clk    (clock),
    .core_rst_n (1'b1),
    .pkt_rst_n  (1'b1),
    .reg_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  initial begin
    string path;
    string header;
    string flop_name;
    string domain;
    int file;
    int chain;
    int position;
    int flag;
    int longest;
    int flops;
    int failed;
    int cycles;

    // chain table
    if (!$value$plusargs("chains=%s", path)) begin
      $error("scan_shift: FAIL, no chain table given (+chains=FILE)");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("scan_shift: FAIL, cannot open %s", path);
      $finish;
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %d %s %s %d", chain, position, flop_name, domain, flag) == 5) begin
      if (chain < 0 || chain >= CHAINS) begin
        $error("scan_shift: FAIL, chain %0d in %s is out of range", chain, path);
        $finish;
      end
      flops++;
      if (position > length[chain]) begin
        length[chain] = position;
        inverted[chain] = flag[0];
      end
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      if (length[index] == 0) begin
        $error("scan_shift: FAIL, chain %0d is empty in %s", index, path);
        $finish;
      end
      longest = (length[index] > longest) ? length[index] : longest;
    end

    // shift random bits, then expect each back after its chain length
    cycles = longest + EXTRA_CYCLES;
    scan_in = CHAINS'($urandom());
    applied.push_back(scan_in);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index]) begin
          logic expected;
          expected = applied[cycle - length[index]][index] ^ inverted[index];
          if (scan_out[index] !== expected) begin
            if (errors[index] == 0) begin
              first_error[index] = cycle;
            end
            errors[index]++;
          end
        end
      end
      scan_in = CHAINS'($urandom());
      applied.push_back(scan_in);
    end

    failed = 0;
    foreach (errors[index]) begin
      if (errors[index] != 0) begin
        $display("scan_shift: chain %0d of %0d flops, %0d of %0d bits wrong, first after %0d cycles",
                 index, length[index], errors[index], cycles - length[index] + 1, first_error[index]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains wrong, %0d flops, longest chain %0d", failed, CHAINS, flops, longest);
    end else begin
      $display("scan_shift: PASS, %0d chains, %0d flops, longest chain %0d, %0d cycles", CHAINS, flops, longest, cycles);
    end
    $finish;
  end

endmodule
