diff --git a/rtl/jurmala_shp.sv b/rtl/jurmala_shp.sv
index 81f1452..a2e176e 100644
--- a/rtl/jurmala_shp.sv
+++ b/rtl/jurmala_shp.sv
@@ -1,3 +1,6 @@
+// the testbench's store checks bind to this hierarchy, which a netlist of the block does not have
+`define JURMALA_SHP_RTL
+
 module jurmala_shp #(
   parameter int CONTAINERS = 48
 ) (
@@ -297,6 +300,7 @@ module jurmala_shp #(
   logic         manager_write;
   logic [8:0]   manager_cell;
   logic [31:0]  manager_word;
+  logic         link_room;
   logic [1:0]   link_enable;
   logic [1:0]   link_write_enable;
   logic [15:0]  link_address;
@@ -320,6 +324,7 @@ module jurmala_shp #(
     .manager_write  (manager_write),
     .manager_cell   (manager_cell),
     .manager_word   (manager_word),
+    .link_room      (link_room),
     .ram_enable     (link_enable),
     .ram_write      (link_write_enable),
     .ram_address    (link_address),
@@ -423,6 +428,7 @@ module jurmala_shp #(
     .manager_write         (manager_write),
     .manager_cell          (manager_cell),
     .manager_word          (manager_word),
+    .link_room             (link_room),
     .result_valid          (result_valid),
     .result_queue          (result_queue),
     .result_cell           (result_cell),
diff --git a/rtl/shp_link_store.sv b/rtl/shp_link_store.sv
index 85bfaca..37fb1d3 100644
--- a/rtl/shp_link_store.sv
+++ b/rtl/shp_link_store.sv
@@ -18,6 +18,7 @@ module shp_link_store #(
   input  logic        manager_write,
   input  logic [8:0]  manager_cell,
   input  logic [31:0] manager_word,
+  output logic        link_room,
 
   output logic [1:0]  ram_enable,
   output logic [1:0]  ram_write,
@@ -117,6 +118,10 @@ module shp_link_store #(
 
   assign writer_ready = room[writer_cell[8]];
 
+  // the manager's write comes a cycle after the append is issued, to a macro not yet known, so the append waits
+  // for room in both buffers
+  assign link_room = room[0] & room[1];
+
   always_ff @(posedge clk) begin
     if (reset) begin
       lookahead_tag <= '0;
diff --git a/rtl/shp_queue_manager.sv b/rtl/shp_queue_manager.sv
index e2125a7..d357967 100644
--- a/rtl/shp_queue_manager.sv
+++ b/rtl/shp_queue_manager.sv
@@ -27,6 +27,7 @@ module shp_queue_manager #(
   output logic        manager_write,
   output logic [8:0]  manager_cell,
   output logic [31:0] manager_word,
+  input  logic        link_room,
 
   output logic        result_valid,
   output logic [7:0]  result_queue,
@@ -224,7 +225,7 @@ module shp_queue_manager #(
   // from five queued returns on, return commands go ahead of takes and appends, so they take one entry in two cycles
   assign take_ready = init_done & !head_written & (owed_count < OWED_HOLD) & !indirect_first;
   assign return_ready = (owed_count != 6'd0) & !return_pass & (credit_free > 5'd5) & !head_written;
-  assign append_go = append_held & !(take_valid & take_ready) & !tail_written & !indirect_ok & !((owed_count >= OWED_HOLD) & return_ready);
+  assign append_go = append_held & link_room & !(take_valid & take_ready) & !tail_written & !indirect_ok & !((owed_count >= OWED_HOLD) & return_ready);
   assign return_issue = return_ready & !(take_valid & take_ready) & !append_go;
 
   // a queued return of a queue that owes nothing leaves at once through the direct port, which is idle while returns
diff --git a/tb/files.f b/tb/files.f
index ff5ff00..493d93f 100644
--- a/tb/files.f
+++ b/tb/files.f
@@ -1,3 +1,5 @@
 tb/shp_tb_pkg.sv
 tb/shp_ref_model.sv
+tb/shp_store_checks.sv
 tb/jurmala_shp_tb.sv
+tb/shp_append_wait_monitor.sv
diff --git a/tb/jurmala_shp_tb.sv b/tb/jurmala_shp_tb.sv
index ba9c332..013bca0 100644
--- a/tb/jurmala_shp_tb.sv
+++ b/tb/jurmala_shp_tb.sv
@@ -148,11 +148,14 @@ module jurmala_shp_tb;
       $display("ERROR %0t: %s", $realtime, text);
   endfunction
 
-  // stop early once the run has clearly failed
+  // stop early once the run has clearly failed, or once an injected store fault has had its time
   always @(posedge reg_clk)
-    if (tb_errors + m.errors > 200) begin
+    if (tb_errors + m.errors + store_errors > 200) begin
       $display("too many errors, run stopped");
       finish_run();
+    end else if (store_stop) begin
+      $display("store fault injected, run stopped");
+      finish_run();
     end
 
   // clocks
@@ -542,11 +545,49 @@ module jurmala_shp_tb;
     m.loose = 1;
   endfunction
 
+  // bad input: the first return outside a resync window, of a queue that is not withheld, is held back and lost once
+  // it is due. A window that opens before then gets it late, because the resync could replace it, and the next
+  // return is held instead.
+  bit held_return;
+  int held_queue;
+  int held_cells;
+  realtime held_due;
+
+  // bad input: a return that the window owes, its packet having left well after the last absolute value of its queue
+  function automatic bit owed_in_window(int queue, int cells);
+    if (!m.loose || in_resync || resyncs_awaited > 0 || m.excess_allowed[queue])
+      return 0;
+    foreach (m.returns[i])
+      if (m.returns[i].queue == queue && m.returns[i].cells == cells)
+        return m.returns[i].left >= absolute_time[queue] + 100.0;
+    return 0;
+  endfunction
+
   // end of the relaxed window: returns for packets counted in an absolute value are not sent
   function automatic void close_loose_window();
     for (int i = m.returns.size() - 1; i >= 0; i--)
       if (m.returns[i].left < absolute_time[m.returns[i].queue] + 100.0)
         m.returns.delete(i);
+    foreach (m.loose_passed[i])
+      if (m.loose_passed[i].left >= absolute_time[m.loose_passed[i].queue] + 100.0
+          && !m.excess_allowed[m.loose_passed[i].queue])
+        m.fail($sformatf("credit return for packet %0d of queue %0d missing, a packet that left after it was returned first",
+                         m.loose_passed[i].id, m.loose_passed[i].queue));
+    m.loose_passed.delete();
+
+    // a return that the window gave to a packet counted in an absolute value may have been for a later packet of
+    // the same queue and size, which then gets no further return
+    foreach (m.returns[i])
+      for (int j = 0; j < m.loose_matched.size(); j++)
+        if (m.loose_matched[j].queue == m.returns[i].queue && m.loose_matched[j].cells == m.returns[i].cells
+            && m.loose_matched[j].left < absolute_time[m.returns[i].queue] + 100.0
+            && m.loose_matched[j].arrived >= m.returns[i].left) begin
+          m.returns[i].optional = 1;
+          m.loose_twins++;
+          m.loose_matched.delete(j);
+          break;
+        end
+    m.loose_matched.delete();
     m.loose = 0;
   endfunction
 
@@ -571,7 +612,18 @@ module jurmala_shp_tb;
             tb_fail($sformatf("resync message for queue %0d after a reset", cred_queue));
         end else if (core_quiet && $realtime - core_fall_time > 4 * pkt_period)
           tb_fail("credit return after a core reset");
-        if (inject == "lost_return" && !injected && cred_init === 1'b0 && !m.loose)
+        if (inject == "lost_return" && !injected && !held_return && cred_init === 1'b0 && !m.loose
+            && !m.excess_allowed[cred_queue]) begin
+          held_return = 1;
+          held_queue = cred_queue;
+          held_cells = cred_cells;
+          held_due = $realtime;
+          foreach (m.returns[i])
+            if (m.returns[i].queue == cred_queue) begin
+              held_due = m.returns[i].due;
+              break;
+            end
+        end else if (inject == "window_return" && !injected && cred_init === 1'b0 && owed_in_window(cred_queue, cred_cells))
           injected = 1;
         else
           m.credit_message(cred_init, cred_queue, cred_cells, eng_open && !eng_abandoned ? eng_id : -1, $realtime);
@@ -605,6 +657,13 @@ module jurmala_shp_tb;
       end
       if (ing_ready === 1'b0)
         ready_low_cycles++;
+      if (held_return && m.loose) begin
+        held_return = 0;
+        m.credit_message(1'b0, held_queue, held_cells, -1, $realtime);
+      end else if (held_return && $realtime > held_due) begin
+        held_return = 0;
+        injected = 1;
+      end
       if (m.loose && resyncs_awaited == 0 && pkt_rst_n === 1'b1 && core_rst_n === 1'b1 && $realtime > loose_until)
         close_loose_window();
       m.check_return_age($realtime);
@@ -890,7 +949,7 @@ module jurmala_shp_tb;
         tb_fail($sformatf("%s: queue %0d credit %0d, allowance %0d", what, q, m.engine_credit[q], want));
     end
     for (int i = m.returns.size() - 1; i >= 0; i--)
-      if (m.excess_allowed[m.returns[i].queue])
+      if (m.excess_allowed[m.returns[i].queue] || m.returns[i].optional)
         m.returns.delete(i);
     if (m.returns.size() > 0)
       tb_fail($sformatf("%s: %0d credit returns missing", what, m.returns.size()));
@@ -1049,13 +1108,15 @@ module jurmala_shp_tb;
   end
 
   function automatic void finish_run();
-    int errors = tb_errors + m.errors;
+    int errors = tb_errors + m.errors + store_errors;
     $display("RESULT test %s seed %0d cycles %0d boundaries %0d class0 binding %0d drr checks %0d",
              test_name, seed, cyc, m.boundaries, m.class0_binding, m.drr_checks);
     $display("RESULT valid words %0d returns %0d absolutes %0d resyncs %0d ready falls %0d skid words %0d",
              m.valid_words, m.returns_seen, m.absolutes_seen, m.resyncs_seen, ready_falls, skid_words);
     $display("RESULT round-robin orders checked %0d, open %0d, free %0d, credit bound checks %0d, idle words after a reported one %0d",
              m.order_checks, m.order_open, m.order_free, m.bound_checks, m.idle_repeats);
+    $display("RESULT returns in resync windows %0d, packets passed over by a later return %0d, returns left open by one of the same size %0d",
+             m.loose_returns, m.loose_passed_count, m.loose_twins);
     $display("RESULT limits exempted %0d boundaries (short packets %0d, payoff %0d, quanta %0d), %0d idle words with a stored packet, %0d class choices",
              m.exempt_boundaries, m.exempt_short, m.exempt_payoff, m.exempt_quanta, m.exempt_idle, m.exempt_choices);
     if (errors == 0)
diff --git a/tb/jurmala_shp_tb_tests.svh b/tb/jurmala_shp_tb_tests.svh
index e9e3cc4..8a39a60 100644
--- a/tb/jurmala_shp_tb_tests.svh
+++ b/tb/jurmala_shp_tb_tests.svh
@@ -2211,6 +2211,54 @@
     check_quiet("link_overflow");
   endtask
 
+  // pair 0 held full, so forty containers that start 96-byte packets in consecutive cycles all reserve link macro 1
+  // with the look-ahead of their second cell, while the class 0 take of container 45, stored meanwhile, waits behind them
+  task automatic test_lookahead_burst();
+    int fill[$] = '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19};
+    int stalled[$] = '{47};
+    int burst[$];
+    int victim = 45;
+    watchdog_ns = $realtime + 200000.0;
+    bring_up(200, 450, 450, 200);
+    map_mode = MAP_IDLE;
+    gen_mode = GEN_OFF;
+    eng_gap_percent = 0;
+
+    // pair 0 full
+    for (int i = 0; i < 512; i++)
+      add_job(i % 2 == 0 ? stalled[0] * 4 + (i / 2) % 4 : fill[(i / 2) % 10] * 4 + 1, 32);
+    wait_todo(8000);
+    wait_core(200);
+    script_turns(fill, 1000, 2);
+    wait_script();
+    map_mode = MAP_IDLE;
+    wait_core(1100);
+
+    // one stored packet of three cells in every container of the burst
+    for (int c = 0; c < 40; c++) begin
+      burst.push_back(c);
+      add_job(c * 4 + 1, 96);
+    end
+    wait_todo(8000);
+    wait_core(200);
+
+    // the burst, then the class 0 packet, stored about 30 cycles before its container is requested
+    burst.push_back(victim);
+    script_turns(burst, 41 * 6, 1);
+    wait_core(burst.size() + 4);
+    add_job(victim * 4, 96);
+    wait_script();
+    wait_todo(8000);
+    map_mode = MAP_IDLE;
+    drain(20 * frame_length);
+
+    script_turns(stalled, 1124, 2);
+    wait_script();
+    drain(10 * frame_length);
+    check_counters("lookahead_burst");
+    check_quiet("lookahead_burst");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2222,6 +2270,7 @@
       "ingress": begin
         test_ingress();
         test_links();
+        test_link_overflow();
       end
       "resync": test_resync();
       "resets": begin
@@ -2242,6 +2291,7 @@
       "turn_deficit": test_turn_deficit();
       "rr_order": test_rr_order();
       "link_overflow": test_link_overflow();
+      "lookahead_burst": test_lookahead_burst();
       default: tb_fail($sformatf("no run named %s", test_name));
     endcase
   endtask
diff --git a/tb/shp_append_wait_monitor.sv b/tb/shp_append_wait_monitor.sv
new file mode 100644
index 0000000..3f77ab6
--- /dev/null
+++ b/tb/shp_append_wait_monitor.sv
@@ -0,0 +1,30 @@
+module shp_append_wait_monitor (
+  input logic clk,
+  input logic reset,
+  input logic append_held,
+  input logic link_room
+);
+
+  int wait_cycles;
+  int longest;
+
+  // a held append that finds no room in the link write buffers waits
+  always @(posedge clk) begin
+    if (reset !== 1'b0 || append_held !== 1'b1 || link_room !== 1'b0)
+      wait_cycles = 0;
+    else
+      wait_cycles++;
+    if (wait_cycles > longest)
+      longest = wait_cycles;
+  end
+
+  final $display("RESULT longest wait of an append for link buffer room %0d cycles", longest);
+
+endmodule
+
+bind shp_queue_manager shp_append_wait_monitor u_append_wait_monitor (
+  .clk          (clk),
+  .reset        (reset),
+  .append_held  (append_held),
+  .link_room    (link_room)
+);
diff --git a/tb/shp_ref_model.sv b/tb/shp_ref_model.sv
index 9e440db..1a433dc 100644
--- a/tb/shp_ref_model.sv
+++ b/tb/shp_ref_model.sv
@@ -108,6 +108,11 @@ package shp_ref_pkg;
     bit engine_credit_valid[QUEUES];
     bit excess_allowed[QUEUES];
     credit_return_t returns[$];
+    credit_return_t loose_matched[$];
+    credit_return_t loose_passed[$];
+    longint loose_returns;
+    longint loose_passed_count;
+    longint loose_twins;
     int resync_next;
     int resyncs_seen;
     bit loose;
@@ -277,6 +282,8 @@ package shp_ref_pkg;
       protocol_errors = 0;
       dropped_packets = 0;
       returns.delete();
+      loose_matched.delete();
+      loose_passed.delete();
     endfunction
 
     // packet reset: late packets may go, credits are replaced by the resync
@@ -288,6 +295,8 @@ package shp_ref_pkg;
             packets[id].droppable = 1;
         end
       returns.delete();
+      loose_matched.delete();
+      loose_passed.delete();
       for (int q = 0; q < QUEUES; q++)
         engine_credit_valid[q] = 0;
     endfunction
@@ -811,6 +820,7 @@ package shp_ref_pkg;
       r.cells = packet_cells(packets[id].words);
       r.id = id;
       r.left = now;
+      r.optional = 0;
       r.due = now + ((limits_at(now_cycle) & 2) != 0 ? 144 : 80) * pkt_period;
       returns.push_back(r);
       departed.push_back(r);
@@ -993,22 +1003,34 @@ package shp_ref_pkg;
       returns_seen++;
       begin
         int found = -1;
-        bit behind = 0;
+        int behind = -1;
         for (int i = 0; i < returns.size(); i++)
           if (returns[i].queue == queue && (!loose || returns[i].cells == cells || excess_allowed[queue])) begin
             found = i;
             break;
-          end else if (!excess_allowed[returns[i].queue])
-            behind = 1;
+          end else if (behind < 0 && !excess_allowed[returns[i].queue] && !returns[i].optional)
+            behind = i;
         if (found < 0) begin
           if (!loose)
             fail($sformatf("credit return of %0d cells for queue %0d not expected", cells, queue));
         end else begin
-          if (!loose && behind)
-            fail($sformatf("credit return for queue %0d ahead of an older packet of queue %0d", queue, returns[0].queue));
-          if (cells == returns[found].cells || (excess_allowed[queue] && cells < returns[found].cells))
-            returns.delete(found);
-          else
+          if (!loose && behind >= 0)
+            fail($sformatf("credit return for queue %0d ahead of packet %0d of queue %0d, which left before", queue,
+                           returns[behind].id, returns[behind].queue));
+          if (cells == returns[found].cells || (excess_allowed[queue] && cells < returns[found].cells)) begin
+            // returns come in the order the packets left, so the packets ahead of this one will get none
+            if (loose) begin
+              loose_returns++;
+              returns[found].arrived = now;
+              loose_matched.push_back(returns[found]);
+              for (int i = 0; i < found; i++) begin
+                loose_passed.push_back(returns.pop_front());
+                loose_passed_count++;
+              end
+              void'(returns.pop_front());
+            end else
+              returns.delete(found);
+          end else
             fail($sformatf("credit return of %0d cells for queue %0d, expected %0d", cells, queue, returns[found].cells));
         end
       end
@@ -1024,7 +1046,9 @@ package shp_ref_pkg;
       if (loose)
         return;
       for (int i = returns.size() - 1; i >= 0; i--)
-        if (!excess_allowed[returns[i].queue] && now > returns[i].due) begin
+        if (returns[i].optional && now > returns[i].due)
+          returns.delete(i);
+        else if (!excess_allowed[returns[i].queue] && now > returns[i].due) begin
           fail($sformatf("credit return for packet %0d of queue %0d missing", returns[i].id, returns[i].queue));
           returns.delete(i);
         end
diff --git a/tb/shp_store_checks.sv b/tb/shp_store_checks.sv
new file mode 100644
index 0000000..704ed22
--- /dev/null
+++ b/tb/shp_store_checks.sv
@@ -0,0 +1,245 @@
+module shp_store_checks #(
+  parameter int CONTAINERS = 48
+) (
+  input logic core_clk,
+  input logic pkt_clk,
+  input logic reg_clk,
+  input logic core_reset,
+  input logic pkt_reset,
+  input logic reg_reset,
+  input logic ingress_reset
+);
+
+  import shp_tb_pkg::*;
+
+  localparam int INGRESS_DEPTH = 64;
+  localparam int BANK_DEPTH = 4;
+  localparam int COMMIT_DEPTH = 4;
+  localparam int LINK_DEPTH = 4;
+  localparam int RETURN_DEPTH = 6 + (CONTAINERS + 7) / 2;
+  localparam int CREDIT_DEPTH = 16;
+  localparam int PAIR_CELLS = 256;
+  localparam logic [1:0] PENDING = 2'd1;
+  localparam logic [1:0] READY = 2'd2;
+
+  // the name of a store is formatted only when its check fails
+  function automatic int fault(int depth, int level, int writes, int reads);
+    if (level + writes - reads > depth)
+      return 1;
+    if (reads > level)
+      return 2;
+    return 0;
+  endfunction
+
+  function automatic void report(int code, string name);
+    store_fail($sformatf("store %s: %s", (code == 1) ? "overflow" : "underflow", name));
+  endfunction
+
+  `define STORE_CHECK(name, depth, level, writes, reads) \
+    if (fault(depth, level, writes, reads) != 0) \
+      report(fault(depth, level, writes, reads), name)
+
+  // checks start once each reset has been seen, since the state before it is arbitrary
+  bit core_started;
+  bit pkt_started;
+  bit reg_started;
+
+  always @(posedge core_clk)
+    if (core_reset === 1'b1)
+      core_started <= 1'b1;
+
+  always @(posedge pkt_clk)
+    if (pkt_reset === 1'b1)
+      pkt_started <= 1'b1;
+
+  always @(posedge reg_clk)
+    if (reg_reset === 1'b1)
+      reg_started <= 1'b1;
+
+  logic core_off;
+  logic reg_off;
+  logic crossing_off;
+
+  assign core_off = !core_started || (core_reset !== 1'b0);
+  assign reg_off = !reg_started || (reg_reset !== 1'b0);
+  // either reset clears both sides of a crossing, one side at a time
+  assign crossing_off = !core_started || !pkt_started || (pkt_reset !== 1'b0) || (ingress_reset !== 1'b0);
+
+  // ingress fifo, written on pkt_clk
+  int ingress_written;
+  int ingress_read;
+
+  always @(posedge pkt_clk)
+    if (!crossing_off) begin
+      ingress_written = int'(7'(u_ingress.write_pointer - u_cell_writer.read_pointer));
+      `STORE_CHECK("ingress FIFO", INGRESS_DEPTH, ingress_written, int'(u_ingress.fifo_write), 0);
+      if (u_ingress.valid_q === 1'b1 && u_ingress.room !== 1'b1)
+        store_fail("store overflow: ingress FIFO, word lost");
+    end
+
+  always @(posedge core_clk)
+    if (!crossing_off) begin
+      ingress_read = int'(7'(u_ingress.write_pointer - u_cell_writer.read_pointer));
+      `STORE_CHECK("ingress FIFO", INGRESS_DEPTH, ingress_read, 0, int'(u_cell_writer.fifo_read));
+    end
+
+  // credit fifo, written on core_clk and read on pkt_clk
+  int credit_written;
+  int credit_read;
+
+  always @(posedge core_clk)
+    if (!crossing_off) begin
+      credit_written = int'(5'(u_credit.write_pointer - u_credit.read_pointer));
+      `STORE_CHECK("credit FIFO", CREDIT_DEPTH, credit_written, int'(u_credit.pushes), 0);
+    end
+
+  always @(posedge pkt_clk)
+    if (!crossing_off) begin
+      credit_read = int'(5'(u_credit.write_pointer - u_credit.read_pointer));
+      `STORE_CHECK("credit FIFO", CREDIT_DEPTH, credit_read, 0, int'(u_credit.pop));
+    end
+
+  // core stores
+  always @(posedge core_clk)
+    if (!core_off) begin
+      `STORE_CHECK("bank write queue 0", BANK_DEPTH, int'(u_bank_array.g_bank[0].count), int'(u_bank_array.g_bank[0].push),
+            int'(u_bank_array.g_bank[0].pop));
+      `STORE_CHECK("bank write queue 1", BANK_DEPTH, int'(u_bank_array.g_bank[1].count), int'(u_bank_array.g_bank[1].push),
+            int'(u_bank_array.g_bank[1].pop));
+      `STORE_CHECK("bank write queue 2", BANK_DEPTH, int'(u_bank_array.g_bank[2].count), int'(u_bank_array.g_bank[2].push),
+            int'(u_bank_array.g_bank[2].pop));
+      `STORE_CHECK("bank write queue 3", BANK_DEPTH, int'(u_bank_array.g_bank[3].count), int'(u_bank_array.g_bank[3].push),
+            int'(u_bank_array.g_bank[3].pop));
+
+      `STORE_CHECK("commit queue", COMMIT_DEPTH, int'(u_cell_writer.commit_count), int'(u_cell_writer.pushes),
+            int'(u_cell_writer.commit_pop));
+
+      `STORE_CHECK("link buffer 0", LINK_DEPTH, int'(u_link_store.g_macro[0].count),
+            int'(u_link_store.g_macro[0].manager_here) + int'(u_link_store.g_macro[0].writer_here),
+            int'(u_link_store.g_macro[0].drain));
+      `STORE_CHECK("link buffer 1", LINK_DEPTH, int'(u_link_store.g_macro[1].count),
+            int'(u_link_store.g_macro[1].manager_here) + int'(u_link_store.g_macro[1].writer_here),
+            int'(u_link_store.g_macro[1].drain));
+
+      `STORE_CHECK("append register", 1, int'(u_queue_manager.append_held),
+            int'(u_queue_manager.append_valid & u_queue_manager.append_ready), int'(u_queue_manager.append_go));
+
+      `STORE_CHECK("promotion register", 1, int'(u_refill.promote_held), int'(u_refill.promote_load), int'(u_refill.promote_go));
+      `STORE_CHECK("take arbiter register", 1, int'(u_refill.chosen_held), int'(u_refill.pick) + int'(u_refill.promote_overflow),
+            int'(u_refill.chosen_go));
+
+      `STORE_CHECK("free map 0", PAIR_CELLS, int'(u_free_map.g_pair[0].count), int'(u_free_map.g_pair[0].count_in),
+            int'(u_free_map.allocate[0]));
+      `STORE_CHECK("free map 1", PAIR_CELLS, int'(u_free_map.g_pair[1].count), int'(u_free_map.g_pair[1].count_in),
+            int'(u_free_map.allocate[1]));
+      if (u_free_map.allocate[0] === 1'b1 && u_free_map.ready_valid[0] !== 1'b1)
+        store_fail("store underflow: free map 0");
+      if (u_free_map.allocate[1] === 1'b1 && u_free_map.ready_valid[1] !== 1'b1)
+        store_fail("store underflow: free map 1");
+    end
+
+  // the return fifo also empties at a packet reset
+  always @(posedge core_clk)
+    if (!core_off && ingress_reset === 1'b0)
+      `STORE_CHECK("return FIFO", RETURN_DEPTH, int'(u_queue_manager.owed_count), int'(u_queue_manager.owed_push),
+            int'(u_queue_manager.owed_pop));
+
+  // descriptor slots and cell windows
+  int result_container;
+  int window_cells;
+
+  always @(posedge core_clk)
+    if (!core_off) begin
+      if (u_prefetch.result_valid === 1'b1) begin
+        result_container = int'(u_prefetch.result_queue[7:2]);
+        if (u_prefetch.result_queue[1:0] == 2'd0) begin
+          if (u_prefetch.slot0[result_container].state != PENDING)
+            store_fail($sformatf("store overflow: class 0 slot of container %0d", result_container));
+        end else if (u_prefetch.slotr[result_container].state != PENDING)
+          store_fail($sformatf("store overflow: round-robin slot of container %0d", result_container));
+      end
+      if (u_prefetch.start0 === 1'b1 && u_prefetch.sel_slot0.state != READY)
+        store_fail($sformatf("store underflow: class 0 slot of container %0d", u_prefetch.request_container_q));
+      if (u_prefetch.startr === 1'b1 && u_prefetch.sel_slotr.state != READY)
+        store_fail($sformatf("store underflow: round-robin slot of container %0d", u_prefetch.request_container_q));
+
+      window_cells = int'(u_prefetch.named) + ((u_prefetch.loop_packet.unknown != 8'd1) ? 2 : 1);
+      if (u_prefetch.issue === 1'b1 && (u_prefetch.loop_packet.look_busy || window_cells > 3))
+        store_fail($sformatf("store overflow: cell window of container %0d", u_prefetch.request_container_q));
+      if (u_prefetch.shift === 1'b1 && !u_prefetch.now.known[0] && u_prefetch.same_merge !== 1'b1)
+        store_fail($sformatf("store underflow: cell window of container %0d", u_prefetch.request_container_q));
+    end
+
+  // next head of each queue, with the takes and deliveries of the cycle
+  int head_queue [4];
+  int head_writes [4];
+  int head_reads [4];
+
+  always @(posedge core_clk)
+    if (!core_off) begin
+      head_queue[0] = (u_prefetch.promote === 1'b1) ? 4 * int'(u_prefetch.request_container_q)
+                      + ((u_prefetch.start0 === 1'b1) ? 0 : int'(u_prefetch.sel_rotation_class)) : -1;
+      head_queue[1] = (u_prefetch.choose_valid === 1'b1) ? 4 * int'(u_prefetch.choose_container) + int'(u_prefetch.choose_class) : -1;
+      head_queue[2] = (u_prefetch.result_valid === 1'b1 && (!u_prefetch.result_empty || u_prefetch.result_refused))
+                      ? int'(u_prefetch.result_queue) : -1;
+      head_queue[3] = (u_prefetch.hint_valid === 1'b1) ? int'(u_prefetch.hint_queue) : -1;
+      for (int event_index = 0; event_index < 4; event_index++) begin
+        head_reads[event_index] = 0;
+        head_writes[event_index] = 0;
+        for (int other = 0; other < 4; other++)
+          if (head_queue[other] == head_queue[event_index]) begin
+            if (other < 2)
+              head_reads[event_index]++;
+            else
+              head_writes[event_index]++;
+          end
+      end
+      for (int event_index = 0; event_index < 4; event_index++)
+        if (head_queue[event_index] >= 0)
+          `STORE_CHECK($sformatf("next head of queue %0d", head_queue[event_index]), 1,
+                int'(u_prefetch.hints[head_queue[event_index] / 4].valid[head_queue[event_index] % 4]),
+                head_writes[event_index], head_reads[event_index]);
+    end
+
+  // register request, held by the port until the core acknowledges it
+  logic        request_held;
+  logic [26:0] request_fields;
+
+  always @(posedge reg_clk) begin
+    if (!reg_off && request_held && u_csr_port.request === 1'b1
+        && {u_csr_port.request_write, u_csr_port.request_address, u_csr_port.request_data} !== request_fields)
+      store_fail("store overflow: register request");
+    request_held <= !reg_off && (u_csr_port.request === 1'b1);
+    request_fields <= {u_csr_port.request_write, u_csr_port.request_address, u_csr_port.request_data};
+  end
+
+  // an access cut by a register reset may still be acknowledged in the core for a few cycles
+  int  register_quiet;
+  logic acknowledge_before;
+
+  always @(posedge core_clk) begin
+    if (!core_off && register_quiet >= 8 && u_csr.acknowledge === 1'b1 && acknowledge_before !== 1'b1
+        && u_csr_port.request !== 1'b1)
+      store_fail("store underflow: register request");
+    register_quiet <= reg_off ? 0 : (register_quiet < 8) ? register_quiet + 1 : register_quiet;
+    acknowledge_before <= u_csr.acknowledge;
+  end
+
+  `undef STORE_CHECK
+
+endmodule
+
+// a netlist has none of the signals that the checks read
+`ifdef JURMALA_SHP_RTL
+bind jurmala_shp shp_store_checks #(
+  .CONTAINERS (CONTAINERS)
+) u_store_checks (
+  .core_clk      (core_clk),
+  .pkt_clk       (pkt_clk),
+  .reg_clk       (reg_clk),
+  .core_reset    (core_reset),
+  .pkt_reset     (pkt_reset),
+  .reg_reset     (reg_reset),
+  .ingress_reset (ingress_reset)
+);
+`endif
diff --git a/tb/shp_store_faults.sv b/tb/shp_store_faults.sv
new file mode 100644
index 0000000..b3cca4d
--- /dev/null
+++ b/tb/shp_store_faults.sv
@@ -0,0 +1,268 @@
+module shp_store_faults #(
+  parameter int CONTAINERS = 48
+) (
+  input logic core_clk,
+  input logic pkt_clk,
+  input logic reg_clk,
+  input logic core_reset
+);
+
+  import shp_tb_pkg::*;
+
+  localparam int INGRESS_DEPTH = 64;
+  localparam int BANK_DEPTH = 4;
+  localparam int COMMIT_DEPTH = 4;
+  localparam int LINK_DEPTH = 4;
+  localparam int RETURN_DEPTH = 6 + (CONTAINERS + 7) / 2;
+  localparam int CREDIT_DEPTH = 16;
+  localparam int PAIR_CELLS = 256;
+  localparam logic [1:0] PENDING = 2'd1;
+  localparam logic [1:0] READY = 2'd2;
+
+  // each fault forces writes into a full store or reads from an empty one, and the run ends soon after
+  `define STORE_FILL(clk, write, read, cycles) \
+    begin \
+      force write = 1'b1; \
+      force read = 1'b0; \
+      repeat (cycles) @(negedge clk); \
+      release write; \
+      release read; \
+    end
+
+  `define STORE_DRAIN(clk, empty, read) \
+    begin \
+      while (!(empty)) @(negedge clk); \
+      force read = 1'b1; \
+      @(negedge clk); \
+      release read; \
+    end
+
+  string fault;
+  logic [11:0] held_address;
+
+  task automatic settle();
+    wait (u_queue_manager.init_done === 1'b1);
+    repeat (20) @(negedge core_clk);
+  endtask
+
+  initial begin
+    if ($value$plusargs("store_fault=%s", fault)) begin
+      case (fault)
+        "ingress_over": begin
+          settle();
+          `STORE_FILL(pkt_clk, u_ingress.fifo_write, u_cell_writer.fifo_read, INGRESS_DEPTH + 4)
+        end
+        "ingress_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_ingress.write_pointer == u_cell_writer.read_pointer, u_cell_writer.fifo_read)
+        end
+        "bank0_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_bank_array.g_bank[0].push, u_bank_array.g_bank[0].pop, BANK_DEPTH + 2)
+        end
+        "bank0_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_bank_array.g_bank[0].count == 0, u_bank_array.g_bank[0].pop)
+        end
+        "bank1_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_bank_array.g_bank[1].push, u_bank_array.g_bank[1].pop, BANK_DEPTH + 2)
+        end
+        "bank1_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_bank_array.g_bank[1].count == 0, u_bank_array.g_bank[1].pop)
+        end
+        "bank2_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_bank_array.g_bank[2].push, u_bank_array.g_bank[2].pop, BANK_DEPTH + 2)
+        end
+        "bank2_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_bank_array.g_bank[2].count == 0, u_bank_array.g_bank[2].pop)
+        end
+        "bank3_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_bank_array.g_bank[3].push, u_bank_array.g_bank[3].pop, BANK_DEPTH + 2)
+        end
+        "bank3_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_bank_array.g_bank[3].count == 0, u_bank_array.g_bank[3].pop)
+        end
+        "commit_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_cell_writer.pushes, u_cell_writer.commit_pop, COMMIT_DEPTH + 2)
+        end
+        "commit_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_cell_writer.commit_count == 0, u_cell_writer.commit_pop)
+        end
+        "link0_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_link_store.g_macro[0].manager_here, u_link_store.g_macro[0].drain, LINK_DEPTH + 2)
+        end
+        "link0_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_link_store.g_macro[0].count == 0, u_link_store.g_macro[0].drain)
+        end
+        "link1_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_link_store.g_macro[1].manager_here, u_link_store.g_macro[1].drain, LINK_DEPTH + 2)
+        end
+        "link1_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_link_store.g_macro[1].count == 0, u_link_store.g_macro[1].drain)
+        end
+        "append_over": begin
+          settle();
+          force u_queue_manager.append_valid = 1'b1;
+          `STORE_FILL(core_clk, u_queue_manager.append_ready, u_queue_manager.append_go, 2)
+          release u_queue_manager.append_valid;
+        end
+        "append_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, !u_queue_manager.append_held, u_queue_manager.append_go)
+        end
+        "promotion_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_refill.promote_load, u_refill.promote_go, 2)
+        end
+        "promotion_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, !u_refill.promote_held, u_refill.promote_go)
+        end
+        "arbiter_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_refill.pick, u_refill.chosen_go, 2)
+        end
+        "arbiter_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, !u_refill.chosen_held, u_refill.chosen_go)
+        end
+        "slot0_over": begin
+          settle();
+          force u_prefetch.result_queue = 8'd0;
+          `STORE_DRAIN(core_clk, u_prefetch.slot0[0].state != PENDING, u_prefetch.result_valid)
+          release u_prefetch.result_queue;
+        end
+        "slot0_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_prefetch.sel_slot0.state != READY, u_prefetch.start0)
+        end
+        "slotr_over": begin
+          settle();
+          force u_prefetch.result_queue = 8'd1;
+          `STORE_DRAIN(core_clk, u_prefetch.slotr[0].state != PENDING, u_prefetch.result_valid)
+          release u_prefetch.result_queue;
+        end
+        "slotr_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_prefetch.sel_slotr.state != READY, u_prefetch.startr)
+        end
+        "window_over": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_prefetch.word_out && u_prefetch.loop_packet.look_busy, u_prefetch.issue)
+        end
+        "window_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, !u_prefetch.now.known[0] && !u_prefetch.same_merge, u_prefetch.shift)
+        end
+        "return_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_queue_manager.owed_push, u_queue_manager.owed_pop, RETURN_DEPTH + 2)
+        end
+        "return_under": begin
+          settle();
+          `STORE_DRAIN(core_clk, u_queue_manager.owed_count == 0, u_queue_manager.owed_pop)
+        end
+        "credit_over": begin
+          settle();
+          `STORE_FILL(core_clk, u_credit.message_push, u_credit.pop, CREDIT_DEPTH + 2)
+        end
+        "credit_under": begin
+          settle();
+          `STORE_DRAIN(pkt_clk, u_credit.write_pointer == u_credit.read_pointer, u_credit.pop)
+        end
+        "free0_over": begin
+          settle();
+          force u_free_map.free_cell = 9'd5;
+          `STORE_DRAIN(core_clk, u_free_map.g_pair[0].count == PAIR_CELLS, u_free_map.free_valid)
+          release u_free_map.free_cell;
+        end
+        "free1_over": begin
+          settle();
+          force u_free_map.free_cell = 9'd261;
+          `STORE_DRAIN(core_clk, u_free_map.g_pair[1].count == PAIR_CELLS, u_free_map.free_valid)
+          release u_free_map.free_cell;
+        end
+        "free0_under": begin
+          wait (core_reset === 1'b1);
+          wait (core_reset === 1'b0);
+          @(negedge core_clk);
+          while (u_free_map.ready_valid[0] !== 1'b0)
+            @(negedge core_clk);
+          force u_free_map.allocate = 2'b01;
+          @(negedge core_clk);
+          release u_free_map.allocate;
+        end
+        "free1_under": begin
+          wait (core_reset === 1'b1);
+          wait (core_reset === 1'b0);
+          @(negedge core_clk);
+          while (u_free_map.ready_valid[1] !== 1'b0)
+            @(negedge core_clk);
+          force u_free_map.allocate = 2'b10;
+          @(negedge core_clk);
+          release u_free_map.allocate;
+        end
+        "head_over": begin
+          settle();
+          force u_prefetch.hint_queue = 8'd0;
+          `STORE_FILL(core_clk, u_prefetch.hint_valid, u_prefetch.choose_valid, 2)
+          release u_prefetch.hint_queue;
+        end
+        "head_under": begin
+          settle();
+          force u_prefetch.choose_container = 6'd0;
+          force u_prefetch.choose_class = 2'd0;
+          `STORE_DRAIN(core_clk, !u_prefetch.hints[0].valid[0], u_prefetch.choose_valid)
+          release u_prefetch.choose_container;
+          release u_prefetch.choose_class;
+        end
+        "request_over": begin
+          settle();
+          while (!(u_store_checks.request_held && u_csr_port.request === 1'b1))
+            @(negedge reg_clk);
+          held_address = u_csr_port.request_address;
+          force u_csr_port.request_address = ~held_address;
+          @(negedge reg_clk);
+          release u_csr_port.request_address;
+        end
+        "request_under": begin
+          settle();
+          while (u_csr_port.request === 1'b1 || u_csr.acknowledge === 1'b1)
+            @(negedge core_clk);
+          force u_csr.request_sync = 1'b1;
+          repeat (4) @(negedge core_clk);
+          release u_csr.request_sync;
+        end
+        default:
+          store_fail($sformatf("unknown store fault %s", fault));
+      endcase
+      repeat (200) @(posedge core_clk);
+      store_stop = 1'b1;
+    end
+  end
+
+  `undef STORE_FILL
+  `undef STORE_DRAIN
+
+endmodule
+
+bind jurmala_shp shp_store_faults #(
+  .CONTAINERS (CONTAINERS)
+) u_store_faults (
+  .core_clk   (core_clk),
+  .pkt_clk    (pkt_clk),
+  .reg_clk    (reg_clk),
+  .core_reset (core_reset)
+);
diff --git a/tb/shp_tb_pkg.sv b/tb/shp_tb_pkg.sv
index 9f793f5..cc00b80 100644
--- a/tb/shp_tb_pkg.sv
+++ b/tb/shp_tb_pkg.sv
@@ -46,8 +46,20 @@ package shp_tb_pkg;
     int id;
     realtime left;
     realtime due;
+    realtime arrived;
+    bit optional;
   } credit_return_t;
 
+  // failures of the store checks, counted in the verdict, and the end of a run with an injected store fault
+  int store_errors;
+  bit store_stop;
+
+  function automatic void store_fail(string text);
+    store_errors++;
+    if (store_errors <= 30)
+      $display("ERROR %0t: %s", $realtime, text);
+  endfunction
+
   // one generator for every simulator, so a seed repeats exactly
   int unsigned rng_state = 32'h2545_f491;
 
