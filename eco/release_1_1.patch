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
diff --git a/tb/lk_tb_pkg.sv b/tb/lk_tb_pkg.sv
index f68f8c2..d13d015 100644
--- a/tb/lk_tb_pkg.sv
+++ b/tb/lk_tb_pkg.sv
@@ -21,7 +21,14 @@ package lk_tb_pkg;
   localparam logic [11:0] REG_ROW_LAT_MAX = 12'h030;
   localparam logic [11:0] REG_CLEAR       = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C4B_5401;
+  // Release 1.1: revision 2 in the low byte
+  localparam logic [31:0] ID_VALUE = 32'h4C4B_5402;
+
+  // STATUS bits
+  localparam int STATUS_BUSY          = 0;
+  localparam int STATUS_BAND_PAIR     = 1;
+  localparam int STATUS_WAITING       = 2;
+  localparam int STATUS_REJECTED_SEEN = 3;
 
   // Setting registers, in address order from ITER_LIMIT
   localparam int SETTINGS = 6;
diff --git a/tb/lk_tracker_tb.sv b/tb/lk_tracker_tb.sv
index 4ae5920..f86b66b 100644
--- a/tb/lk_tracker_tb.sv
+++ b/tb/lk_tracker_tb.sv
@@ -14,7 +14,7 @@ module lk_tracker_tb;
   localparam int    CORE_RESET_MIN = 8;
   localparam int    LITE_RESET_MIN = 4;
 
-  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_PHASE} ready_mode_t;
+  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_PHASE, READY_EDGE} ready_mode_t;
 
   // ---------------------------------------------------------------------------
   // Clocks
@@ -415,6 +415,7 @@ module lk_tracker_tb;
   longint      feature_events   [$];
   longint      result_events    [$];
   longint      lost_events      [$];
+  longint      reject_events    [$];
   longint      clear_low         = 0;
   longint      clear_high        = 0;
   bit          counters_unknown  = 1'b0;
@@ -434,6 +435,7 @@ module lk_tracker_tb;
       feature_events.delete();
       result_events.delete();
       lost_events.delete();
+      reject_events.delete();
       accepted         = 0;
       handed_out       = 0;
       lost_handed_out  = 0;
@@ -471,6 +473,8 @@ module lk_tracker_tb;
           lost_handed_out++;
           lost_events.push_back(cycle);
         end
+        if (m_res_tdata[35:34] == lk_pkg::STATUS_REJECTED)
+          reject_events.push_back(cycle);
         burst++;
         if (burst > longest_burst)
           longest_burst = burst;
@@ -688,7 +692,7 @@ module lk_tracker_tb;
       expect_counter(REG_FEAT_COUNT + 12'(4 * index), $sformatf("counter %03h %s", REG_FEAT_COUNT + 4 * index, when));
   endtask
 
-  // After a CLEAR among events: one clear cycle must explain all three counters at once
+  // After a CLEAR among events: one clear cycle must explain the three counters and STATUS[3] at once
   task automatic expect_counters_joint(string when);
     lite_request(LITE_JOINT, '0, '0, '0, when);
   endtask
@@ -900,17 +904,32 @@ module lk_tracker_tb;
       fail($sformatf("%s reads %0d, expected %0d..%0d events", what, value, least, most));
   endfunction
 
-  function automatic void check_joint(int counts [3], string what);
+  // STATUS[3]: a rejected result after the clear sets it, by the counters' rule
+  function automatic void check_flag(logic [31:0] value, string what);
+    int least;
+    int most;
+    least = events_between(reject_events, clear_high + 1, axil_request_cycle - 4);
+    most  = events_between(reject_events, clear_low - 2, axil_reply_cycle);
+    if (value[STATUS_REJECTED_SEEN] === 1'b1 && most == 0)
+      fail($sformatf("STATUS %h %s: rejected seen with no rejected result since the clear", value, what));
+    if (value[STATUS_REJECTED_SEEN] !== 1'b1 && least > 0)
+      fail($sformatf("STATUS %h %s: rejected seen is 0 after %0d rejected results since the clear", value, what,
+                     least));
+  endfunction
+
+  // The flag must follow the clear cycle that explains the counters
+  function automatic void check_joint(int counts [4], string what);
     bit found;
     found = 1'b0;
     for (longint clear_cycle = clear_low - 2; clear_cycle <= clear_high + 1; clear_cycle++)
       if (events_between(feature_events, clear_cycle, cycle) == counts[0]
           && events_between(result_events, clear_cycle, cycle) == counts[1]
-          && events_between(lost_events, clear_cycle, cycle) == counts[2])
+          && events_between(lost_events, clear_cycle, cycle) == counts[2]
+          && (events_between(reject_events, clear_cycle, cycle) > 0) == (counts[3] != 0))
         found = 1'b1;
     if (!found)
-      fail($sformatf("counters %s read %0d/%0d/%0d: no single clear cycle in %0d..%0d explains them", what,
-                     counts[0], counts[1], counts[2], clear_low, clear_high));
+      fail($sformatf("counters and rejected seen %s read %0d/%0d/%0d/%0d: no single clear cycle in %0d..%0d explains them",
+                     what, counts[0], counts[1], counts[2], counts[3], clear_low, clear_high));
   endfunction
 
   initial begin : register_agent
@@ -920,17 +939,23 @@ module lk_tracker_tb;
         lite_do_write(lite_address, lite_value, lite_strobe);
       end else begin
         int     reads;
-        int     counts [3];
+        int     counts [4];
         longint start;
-        reads = (lite_kind == LITE_JOINT) ? 3 : 1;
+        reads = (lite_kind == LITE_JOINT) ? 4 : 1;
         start = cycle;
         for (int index = 0; index < reads; index++) begin
-          lite_do_read((lite_kind == LITE_JOINT) ? REG_FEAT_COUNT + 12'(4 * index) : lite_address);
-          counts[index] = int'(axil_data);
+          if (lite_kind == LITE_JOINT)
+            lite_do_read((index < 3) ? REG_FEAT_COUNT + 12'(4 * index) : REG_STATUS);
+          else
+            lite_do_read(lite_address);
+          counts[index] = (lite_kind == LITE_JOINT && index == 3) ? int'(axil_data[STATUS_REJECTED_SEEN])
+                                                                  : int'(axil_data);
           if (axil_aborted && lite_kind != LITE_READ) begin
             fail($sformatf("register read for %s aborted", lite_what));
             break;
           end
+          if (!axil_aborted && lite_kind != LITE_JOINT && lite_address == REG_STATUS && !counters_unknown)
+            check_flag(axil_data, (lite_what == "") ? "on a read" : lite_what);
           case (lite_kind)
             LITE_EXPECT:
               if (axil_data !== lite_value)
@@ -963,6 +988,7 @@ module lk_tracker_tb;
   ready_mode_t result_ready_mode    = READY_OFF;
   int          result_ready_percent = 100;
   int          result_ready_phase   = 0;
+  longint      result_ready_edge    = 0;
 
   // Phase p takes results at the edges where cycle mod 2 = p; odd cycles are lite_clk edges
   initial begin
@@ -973,6 +999,7 @@ module lk_tracker_tb;
         READY_ON:     m_res_tready = 1'b1;
         READY_OFF:    m_res_tready = 1'b0;
         READY_RANDOM: m_res_tready = ($urandom_range(99) < result_ready_percent);
+        READY_EDGE:   m_res_tready = (cycle + 1 == result_ready_edge);
         default:      m_res_tready = ((cycle + 1) % 2 == result_ready_phase);
       endcase
     end
@@ -1644,6 +1671,7 @@ module lk_tracker_tb;
   task automatic drain_by_phase(int phase, bit parity, string when);
     int  total;
     int  first_part;
+    int  reject_index;
     bit  aborted;
     wait_idle(400000);
     axil_read(REG_STATUS);
@@ -1659,7 +1687,27 @@ module lk_tracker_tb;
     result_ready_mode = READY_OFF;
     clk_wait(20);
     expect_counters({"after a back-to-back drain, ", when});
+    axil_read(REG_STATUS);
     $display("NOTE longest burst of results %0d", longest_burst);
+
+    // Through the first rejected result and one after it
+    reject_index = -1;
+    foreach (expected_queue[index])
+      if (reject_index < 0 && result_status(expected_queue[index]) == lk_pkg::STATUS_REJECTED)
+        reject_index = index;
+    if (reject_index >= 0 && reject_index + 1 < expected_queue.size()) begin
+      first_part = handed_out + reject_index + 2;
+      result_ready_mode = READY_ON;
+      while (handed_out < first_part)
+        clk_wait(1);
+      result_ready_mode = READY_OFF;
+      clk_wait(20);
+      expect_counter(REG_LOST_COUNT, {"LOST_COUNT after a rejected result, ", when});
+      axil_read(REG_STATUS);
+      if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
+        fail($sformatf("STATUS %h after a rejected result and a later one, expected rejected seen (%s)",
+                       axil_data, when));
+    end
     result_ready_phase = phase;
     result_ready_mode  = READY_PHASE;
     feature_phase      = 1 - phase;
@@ -1677,6 +1725,109 @@ module lk_tracker_tb;
     expect_counters_joint({"after a CLEAR in phase ", $sformatf("%0d, ", phase), when});
   endtask
 
+  // STATUS[3] against LOST_COUNT around a CLEAR. Each step hands out one rejected result at
+  // an edge one clk cycle later than the step before, counted from the start of the CLEAR
+  // write, so that the steps cross the clear's own cycle.
+  task automatic rejected_seen_sweep(bit parity);
+    bit     aborted;
+    int     counts [3];
+    int     lost [$];
+    int     target;
+    int     rise;
+    longint start_edge;
+    longint waited;
+    axil_random_ready = 1'b0;
+    for (int offset = 1; offset <= 24; offset++) begin
+      result_ready_mode = READY_OFF;
+      target            = handed_out + 1;
+      send_rejects(1, parity, aborted);
+      waited = 0;
+      while (m_res_tvalid !== 1'b1 && waited < 400) begin
+        clk_wait(1);
+        waited++;
+      end
+      if (m_res_tvalid !== 1'b1) begin
+        fail("rejected result not offered on m_res");
+        return;
+      end
+      // Set in the edge's own step, ahead of the ready process's step
+      @(posedge lite_clk);
+      start_edge        = cycle;
+      result_ready_edge = start_edge + offset;
+      result_ready_mode = READY_EDGE;
+      #1;
+      axil_at_once      = 1'b1;
+      axil_write(REG_CLEAR, 32'h1);
+      while (cycle <= result_ready_edge)
+        clk_wait(1);
+      result_ready_mode = READY_OFF;
+      clk_wait(8);
+      if (handed_out != target || result_events[result_events.size() - 1] != result_ready_edge) begin
+        fail($sformatf("rejected result not handed out at edge %0d", result_ready_edge));
+        return;
+      end
+      read_counters(counts);
+      axil_read(REG_STATUS);
+      if (counts[0] != 0 || counts[1] != counts[2] || counts[2] > 1)
+        fail($sformatf("counters %0d/%0d/%0d after a CLEAR around one rejected result", counts[0], counts[1],
+                       counts[2]));
+      if (axil_data[STATUS_REJECTED_SEEN] !== 1'(counts[2]))
+        fail($sformatf("STATUS %h with LOST_COUNT %0d, rejected result handed out %0d cycles after the CLEAR started",
+                       axil_data, counts[2], offset));
+      lost.push_back(counts[2]);
+    end
+
+    // Early steps are cleared and late ones counted, with one change between
+    rise = -1;
+    foreach (lost[index])
+      if (rise < 0 && lost[index] == 1)
+        rise = index;
+    if (rise < 1) begin
+      fail("rejected seen sweep: no step handed out its result before the clear");
+      return;
+    end
+    foreach (lost[index])
+      if ((index < rise && lost[index] != 0) || (index >= rise && lost[index] != 1))
+        fail($sformatf("rejected seen sweep: step %0d counted %0d across the clear", index + 1, lost[index]));
+    if (rise + 1 >= lost.size())
+      fail("rejected seen sweep: too few steps after the clear");
+    $display("NOTE rejected seen sweep: the clear's own cycle takes the event of step %0d, one cycle before it step %0d",
+             rise + 1, rise + 2);
+  endtask
+
+  // Held with time and across lite_rst_n alone, cleared by a quiet CLEAR, reset by rst_n
+  task automatic rejected_seen_rules(bit parity);
+    int counts [3];
+    axil_read(REG_STATUS);
+    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
+      fail($sformatf("STATUS %h after a rejected result, expected rejected seen", axil_data));
+    clk_wait(200);
+    axil_read(REG_STATUS);
+    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
+      fail($sformatf("STATUS %h 200 cycles later, expected rejected seen held", axil_data));
+    lite_reset_pulse(LITE_RESET_MIN);
+    axil_read(REG_STATUS);
+    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
+      fail($sformatf("STATUS %h after lite_rst_n alone, expected rejected seen kept", axil_data));
+    expect_counters("after lite_rst_n with rejected seen");
+    clear_counters();
+    read_counters(counts);
+    axil_read(REG_STATUS);
+    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b0 || counts[2] != 0)
+      fail($sformatf("STATUS %h, LOST_COUNT %0d after a CLEAR with no result, expected both 0", axil_data, counts[2]));
+    result_ready_mode = READY_ON;
+    send_rejects_counted(1);
+    axil_read(REG_STATUS);
+    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
+      fail($sformatf("STATUS %h after one rejected result, expected rejected seen", axil_data));
+    core_reset_pulse(CORE_RESET_MIN);
+    clk_wait(8);
+    read_counters(counts);
+    axil_read(REG_STATUS);
+    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b0 || counts[2] != 0)
+      fail($sformatf("STATUS %h, LOST_COUNT %0d after rst_n, expected both 0", axil_data, counts[2]));
+  endtask
+
   task automatic test_lite();
     bit aborted;
     bit feature_aborted;
@@ -1753,6 +1904,10 @@ module lk_tracker_tb;
     axil_read(REG_STATUS);
     if (axil_data[1:0] !== 2'b10)
       fail($sformatf("STATUS %h after the second pair, expected idle in pair 1", axil_data));
+
+    // Rejected seen after the jobs
+    rejected_seen_sweep(1'b1);
+    rejected_seen_rules(1'b1);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1860,11 +2015,18 @@ module lk_tracker_tb;
   task automatic clear_under_reset(int delay, bit core, bit lite);
     int  counts_before [3];
     int  counts_after  [3];
+    bit  flag_after;
     bit  write_aborted;
     bit  kept;
     bit  cleared;
     send_rejects_counted(3);
     read_counters(counts_before);
+    axil_read(REG_STATUS);
+    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
+      fail($sformatf("STATUS %h after three rejected results, expected rejected seen", axil_data));
+
+    // A cut write may clear or not, so only the joint rule below judges the flag
+    counters_unknown = 1'b1;
     fork
       begin
         axil_write(REG_CLEAR, 32'h1);
@@ -1882,21 +2044,24 @@ module lk_tracker_tb;
     join
     clk_wait(4);
     read_counters(counts_after);
-    kept    = 1'b1;
-    cleared = 1'b1;
+    axil_read(REG_STATUS);
+    flag_after = axil_data[STATUS_REJECTED_SEEN];
+    kept    = flag_after === 1'b1;
+    cleared = flag_after === 1'b0;
     for (int index = 0; index < 3; index++) begin
       kept    = kept && counts_after[index] == counts_before[index];
       cleared = cleared && counts_after[index] == 0;
     end
     if (!cleared && (core || !kept || !write_aborted))
-      fail($sformatf("counters %0d/%0d/%0d after a CLEAR with %s %0d cycles into it (before %0d/%0d/%0d, write %s)",
-                     counts_after[0], counts_after[1], counts_after[2],
+      fail($sformatf("counters %0d/%0d/%0d, rejected seen %0d, after a CLEAR with %s %0d cycles into it (before %0d/%0d/%0d, write %s)",
+                     counts_after[0], counts_after[1], counts_after[2], flag_after,
                      core ? (lite ? "both resets" : "rst_n") : "lite_rst_n", delay,
                      counts_before[0], counts_before[1], counts_before[2], write_aborted ? "cut" : "answered"));
     if (cleared) begin
       clear_low  = cycle;
       clear_high = cycle;
     end
+    counters_unknown = 1'b0;
   endtask
 
   task automatic test_reset_min();
