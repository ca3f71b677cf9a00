diff --git a/rtl/lk_regs.sv b/rtl/lk_regs.sv
index 61f378d..455e89c 100644
--- a/rtl/lk_regs.sv
+++ b/rtl/lk_regs.sv
@@ -32,6 +32,7 @@ module lk_regs
   input  logic        feat_event,
   input  logic        result_event,
   input  logic        lost_event,
+  input  logic        reject_event,
   input  logic [7:0]  win_lat_max,
   input  logic [7:0]  row_lat_max,
   output logic        lat_clear,
@@ -50,7 +51,7 @@ module lk_regs
   // ---------------------------------------------------------------------------
   // Register map
   // ---------------------------------------------------------------------------
-  localparam logic [31:0] BLOCK_ID = 32'h4C4B5401;
+  localparam logic [31:0] BLOCK_ID = 32'h4C4B5402;
 
   localparam logic [9:0] INDEX_ID          = 10'h000;
   localparam logic [9:0] INDEX_STATUS      = 10'h001;
@@ -285,15 +286,17 @@ module lk_regs
   logic [31:0] lost_count;
   logic [7:0]  win_lat_reg;
   logic [7:0]  row_lat_reg;
+  logic        rejected_seen;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_reg   <= '0;
-      feat_count   <= '0;
-      result_count <= '0;
-      lost_count   <= '0;
-      win_lat_reg  <= '0;
-      row_lat_reg  <= '0;
+      status_reg    <= '0;
+      feat_count    <= '0;
+      result_count  <= '0;
+      lost_count    <= '0;
+      win_lat_reg   <= '0;
+      row_lat_reg   <= '0;
+      rejected_seen <= 1'b0;
     end else begin
       status_reg  <= {settings_pending, band_pair, busy};
       win_lat_reg <= win_lat_max;
@@ -301,13 +304,15 @@ module lk_regs
 
       // An event in the cycle of a clear is counted after it
       if (clear_event) begin
-        feat_count   <= {31'd0, feat_event};
-        result_count <= {31'd0, result_event};
-        lost_count   <= {31'd0, lost_event};
+        feat_count    <= {31'd0, feat_event};
+        result_count  <= {31'd0, result_event};
+        lost_count    <= {31'd0, lost_event};
+        rejected_seen <= reject_event;
       end else begin
-        feat_count   <= feat_count + {31'd0, feat_event};
-        result_count <= result_count + {31'd0, result_event};
-        lost_count   <= lost_count + {31'd0, lost_event};
+        feat_count    <= feat_count + {31'd0, feat_event};
+        result_count  <= result_count + {31'd0, result_event};
+        lost_count    <= lost_count + {31'd0, lost_event};
+        rejected_seen <= rejected_seen | reject_event;
       end
     end
   end
@@ -329,7 +334,7 @@ module lk_regs
   always_comb begin
     case (read_index)
       INDEX_ID:          read_value = BLOCK_ID;
-      INDEX_STATUS:      read_value = {29'd0, status_reg};
+      INDEX_STATUS:      read_value = {28'd0, rejected_seen, status_reg};
       INDEX_ITER_LIMIT:  read_value = {28'd0, iter_limit_reg};
       INDEX_STOP_THR:    read_value = {24'd0, stop_thr_reg};
       INDEX_MIN_DET:     read_value = min_det_reg;
diff --git a/rtl/lk_reorder.sv b/rtl/lk_reorder.sv
index 6675ae8..0263c24 100644
--- a/rtl/lk_reorder.sv
+++ b/rtl/lk_reorder.sv
@@ -23,7 +23,8 @@ module lk_reorder
   output logic             done_valid,
   output logic [7:0]       done_seq,
   output logic             out_fire,
-  output logic             lost_event
+  output logic             lost_event,
+  output logic             reject_event
 );
 
   localparam int          ENTRIES        = 256;
@@ -260,11 +261,13 @@ module lk_reorder
       done_seq     <= '0;
       out_fire     <= 1'b0;
       lost_event   <= 1'b0;
+      reject_event <= 1'b0;
     end else begin
       done_valid   <= lane_write;
       done_seq     <= result_in_data[47:40];
       out_fire     <= m_res_tvalid & m_res_tready;
       lost_event   <= m_res_tvalid & m_res_tready & (out_data[35:34] != STATUS_TRACKED);
+      reject_event <= m_res_tvalid & m_res_tready & (out_data[35:34] == STATUS_REJECTED);
     end
   end
 
diff --git a/rtl/lk_tracker.sv b/rtl/lk_tracker.sv
index 70131bc..62a362a 100644
--- a/rtl/lk_tracker.sv
+++ b/rtl/lk_tracker.sv
@@ -558,6 +558,7 @@ module lk_tracker
   logic [7:0]  done_seq;
   logic        out_fire;
   logic        lost_event;
+  logic        reject_event;
   logic        feat_event;
   logic        busy;
 
@@ -623,7 +624,8 @@ module lk_tracker
     .done_valid   (done_valid),
     .done_seq     (done_seq),
     .out_fire     (out_fire),
-    .lost_event   (lost_event)
+    .lost_event   (lost_event),
+    .reject_event (reject_event)
   );
 
   // ---------------------------------------------------------------------------
@@ -656,6 +658,7 @@ module lk_tracker
     .feat_event     (feat_event),
     .result_event   (out_fire),
     .lost_event     (lost_event),
+    .reject_event   (reject_event),
     .win_lat_max    (win_lat_max),
     .row_lat_max    (row_lat_max),
     .lat_clear      (lat_clear),
