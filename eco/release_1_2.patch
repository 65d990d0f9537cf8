diff --git a/rtl/jurmala_shp.sv b/rtl/jurmala_shp.sv
index 81f1452..76e0ebc 100644
--- a/rtl/jurmala_shp.sv
+++ b/rtl/jurmala_shp.sv
@@ -297,6 +297,7 @@ module jurmala_shp #(
   logic         manager_write;
   logic [8:0]   manager_cell;
   logic [31:0]  manager_word;
+  logic         manager_room;
   logic [1:0]   link_enable;
   logic [1:0]   link_write_enable;
   logic [15:0]  link_address;
@@ -320,6 +321,7 @@ module jurmala_shp #(
     .manager_write  (manager_write),
     .manager_cell   (manager_cell),
     .manager_word   (manager_word),
+    .manager_room   (manager_room),
     .ram_enable     (link_enable),
     .ram_write      (link_write_enable),
     .ram_address    (link_address),
@@ -423,6 +425,7 @@ module jurmala_shp #(
     .manager_write         (manager_write),
     .manager_cell          (manager_cell),
     .manager_word          (manager_word),
+    .manager_room          (manager_room),
     .result_valid          (result_valid),
     .result_queue          (result_queue),
     .result_cell           (result_cell),
diff --git a/rtl/shp_link_store.sv b/rtl/shp_link_store.sv
index 85bfaca..55300ee 100644
--- a/rtl/shp_link_store.sv
+++ b/rtl/shp_link_store.sv
@@ -18,6 +18,7 @@ module shp_link_store #(
   input  logic        manager_write,
   input  logic [8:0]  manager_cell,
   input  logic [31:0] manager_word,
+  output logic        manager_room,
 
   output logic [1:0]  ram_enable,
   output logic [1:0]  ram_write,
@@ -117,6 +118,10 @@ module shp_link_store #(
 
   assign writer_ready = room[writer_cell[8]];
 
+  // the manager's write comes a cycle after the append is issued, to a macro not yet known, so the append waits
+  // for room in both buffers
+  assign manager_room = room[0] & room[1];
+
   always_ff @(posedge clk) begin
     if (reset) begin
       lookahead_tag <= '0;
diff --git a/rtl/shp_queue_manager.sv b/rtl/shp_queue_manager.sv
index e2125a7..41da4fe 100644
--- a/rtl/shp_queue_manager.sv
+++ b/rtl/shp_queue_manager.sv
@@ -27,6 +27,7 @@ module shp_queue_manager #(
   output logic        manager_write,
   output logic [8:0]  manager_cell,
   output logic [31:0] manager_word,
+  input  logic        manager_room,
 
   output logic        result_valid,
   output logic [7:0]  result_queue,
@@ -224,7 +225,7 @@ module shp_queue_manager #(
   // from five queued returns on, return commands go ahead of takes and appends, so they take one entry in two cycles
   assign take_ready = init_done & !head_written & (owed_count < OWED_HOLD) & !indirect_first;
   assign return_ready = (owed_count != 6'd0) & !return_pass & (credit_free > 5'd5) & !head_written;
-  assign append_go = append_held & !(take_valid & take_ready) & !tail_written & !indirect_ok & !((owed_count >= OWED_HOLD) & return_ready);
+  assign append_go = append_held & manager_room & !(take_valid & take_ready) & !tail_written & !indirect_ok & !((owed_count >= OWED_HOLD) & return_ready);
   assign return_issue = return_ready & !(take_valid & take_ready) & !append_go;
 
   // a queued return of a queue that owes nothing leaves at once through the direct port, which is idle while returns
