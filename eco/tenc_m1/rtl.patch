diff --git a/rtl/tenc.sv b/rtl/tenc.sv
index 5680f13..dffcd65 100644
--- a/rtl/tenc.sv
+++ b/rtl/tenc.sv
@@ -72,6 +72,7 @@ module tenc
   logic             frame_end;
   logic [2:0]       frame_count;
   logic             frame_resilient;
+  logic             frame_no_update;
   logic             frame_aborted;
   logic             hold_tokens;
   logic             frames_in_flight_zero;
@@ -79,6 +80,7 @@ module tenc
   logic             search_abort;
   logic [2:0]       search_count;
   logic             search_resilient;
+  logic             search_no_update;
   logic             counts_done;
   logic             report_done;
   logic             code_start;
@@ -192,6 +194,7 @@ module tenc
     .frame_end             (frame_end),
     .frame_count           (frame_count),
     .frame_resilient       (frame_resilient),
+    .frame_no_update       (frame_no_update),
     .frame_aborted         (frame_aborted),
     .ingest_busy           (ingest_busy),
     .hold_tokens           (hold_tokens),
@@ -206,6 +209,7 @@ module tenc
     .frame_end             (frame_end),
     .frame_count           (frame_count),
     .frame_resilient       (frame_resilient),
+    .frame_no_update       (frame_no_update),
     .frame_aborted         (frame_aborted),
     .ingest_busy           (ingest_busy),
     .count_busy            (count_busy),
@@ -215,6 +219,7 @@ module tenc
     .search_abort          (search_abort),
     .search_count          (search_count),
     .search_resilient      (search_resilient),
+    .search_no_update      (search_no_update),
     .counts_done           (counts_done),
     .report_done           (report_done),
     .code_start            (code_start),
@@ -252,6 +257,7 @@ module tenc
     .search_abort       (search_abort),
     .search_count       (search_count),
     .search_resilient   (search_resilient),
+    .search_no_update   (search_no_update),
     .counts_done        (counts_done),
     .report_done        (report_done),
     .search_owns_tables (search_owns_tables),
diff --git a/rtl/tenc_frame_ctrl.sv b/rtl/tenc_frame_ctrl.sv
index 621d4d3..1a6a868 100644
--- a/rtl/tenc_frame_ctrl.sv
+++ b/rtl/tenc_frame_ctrl.sv
@@ -6,6 +6,7 @@ module tenc_frame_ctrl (
   input  logic       frame_end,
   input  logic [2:0] frame_count,
   input  logic       frame_resilient,
+  input  logic       frame_no_update,
   input  logic       frame_aborted,
   input  logic       ingest_busy,
   input  logic [3:0] count_busy,
@@ -16,6 +17,7 @@ module tenc_frame_ctrl (
   output logic       search_abort,
   output logic [2:0] search_count,
   output logic       search_resilient,
+  output logic       search_no_update,
   input  logic       counts_done,
   input  logic       report_done,
 
@@ -39,6 +41,7 @@ module tenc_frame_ctrl (
   logic [1:0] entry_valid;
   logic [2:0] entry_count     [2];
   logic       entry_resilient [2];
+  logic       entry_no_update [2];
   logic       entry_aborted   [2];
   phase_t     head_phase;
   logic [3:0] done_mask;
@@ -74,6 +77,7 @@ module tenc_frame_ctrl (
       for (int i = 0; i < 2; i++) begin
         entry_count[i]     <= 3'd1;
         entry_resilient[i] <= 1'b0;
+        entry_no_update[i] <= 1'b0;
         entry_aborted[i]   <= 1'b0;
       end
     end else begin
@@ -82,15 +86,18 @@ module tenc_frame_ctrl (
         entry_valid[1]     <= entry_valid[1] & frame_end;
         entry_count[0]     <= entry_valid[1] ? entry_count[1] : frame_count;
         entry_resilient[0] <= entry_valid[1] ? entry_resilient[1] : frame_resilient;
+        entry_no_update[0] <= entry_valid[1] ? entry_no_update[1] : frame_no_update;
         entry_aborted[0]   <= (entry_valid[1] ? entry_aborted[1] : frame_aborted) | pack_drop;
         entry_count[1]     <= frame_count;
         entry_resilient[1] <= frame_resilient;
+        entry_no_update[1] <= frame_no_update;
         entry_aborted[1]   <= frame_aborted | pack_drop;
       end else begin
         if (frame_end & ~entry_valid[0]) begin
           entry_valid[0]     <= 1'b1;
           entry_count[0]     <= frame_count;
           entry_resilient[0] <= frame_resilient;
+          entry_no_update[0] <= frame_no_update;
           entry_aborted[0]   <= frame_aborted | pack_drop;
         end else if (pack_drop) begin
           entry_aborted[0]   <= 1'b1;
@@ -99,6 +106,7 @@ module tenc_frame_ctrl (
           entry_valid[1]     <= 1'b1;
           entry_count[1]     <= frame_count;
           entry_resilient[1] <= frame_resilient;
+          entry_no_update[1] <= frame_no_update;
           entry_aborted[1]   <= frame_aborted | pack_drop;
         end else if (pack_drop) begin
           entry_aborted[1]   <= 1'b1;
@@ -133,6 +141,7 @@ module tenc_frame_ctrl (
       search_abort     <= 1'b0;
       search_count     <= 3'd1;
       search_resilient <= 1'b0;
+      search_no_update <= 1'b0;
       code_start       <= 1'b0;
       code_abort       <= 1'b0;
       code_count       <= 3'd1;
@@ -143,6 +152,7 @@ module tenc_frame_ctrl (
       if (start_search) begin
         search_count     <= entry_count[0];
         search_resilient <= entry_resilient[0];
+        search_no_update <= entry_no_update[0];
       end
       if (start_coding) begin
         code_abort <= entry_aborted[0] | pack_drop;
diff --git a/rtl/tenc_ingest.sv b/rtl/tenc_ingest.sv
index b9e688f..ae43756 100644
--- a/rtl/tenc_ingest.sv
+++ b/rtl/tenc_ingest.sv
@@ -29,6 +29,7 @@ module tenc_ingest
   output logic         frame_end,
   output logic [2:0]   frame_count,
   output logic         frame_resilient,
+  output logic         frame_no_update,
   output logic         frame_aborted,
   output logic         ingest_busy,
 
@@ -81,11 +82,14 @@ module tenc_ingest
   // FRAME MODE
   logic [2:0]  pending_count;
   logic        pending_resilient;
+  logic        pending_no_update;
   logic        frame_started;
   logic [2:0]  started_count;
   logic        started_resilient;
+  logic        started_no_update;
   logic [2:0]  current_count;
   logic        current_resilient;
+  logic        current_no_update;
   logic [1:0]  partition_mask;
   logic        frame_dropped;
 
@@ -247,25 +251,30 @@ module tenc_ingest
   // FRAME MODE
   assign current_count     = frame_started ? started_count : pending_count;
   assign current_resilient = frame_started ? started_resilient : pending_resilient;
+  assign current_no_update = frame_started ? started_no_update : pending_no_update;
   assign partition_mask    = {current_count[2], current_count[2] | current_count[1]};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending_count     <= 3'd1;
       pending_resilient <= 1'b0;
+      pending_no_update <= 1'b0;
       frame_started     <= 1'b0;
       started_count     <= 3'd1;
       started_resilient <= 1'b0;
+      started_no_update <= 1'b0;
       frame_dropped     <= 1'b0;
     end else begin
       if (pop & is_mode) begin
         pending_count     <= head_record[2:0];
         pending_resilient <= head_record[3];
+        pending_no_update <= head_record[4];
       end
       if (pop & is_token & ~frame_started) begin
         frame_started     <= 1'b1;
         started_count     <= pending_count;
         started_resilient <= pending_resilient;
+        started_no_update <= pending_no_update;
       end
       if (pop & is_eof)
         frame_started <= 1'b0;
@@ -346,6 +355,7 @@ module tenc_ingest
     if (pop & is_eof) begin
       frame_count     <= current_count;
       frame_resilient <= current_resilient;
+      frame_no_update <= current_no_update;
       frame_aborted   <= frame_dropped | pack_drop;
     end
   end
diff --git a/rtl/tenc_search.sv b/rtl/tenc_search.sv
index 6a79a14..12980e0 100644
--- a/rtl/tenc_search.sv
+++ b/rtl/tenc_search.sv
@@ -11,6 +11,7 @@ module tenc_search
   input  logic             search_abort,
   input  logic [2:0]       search_count,      // carried, no part in the base search
   input  logic             search_resilient,  // carried, no part in the base search
+  input  logic             search_no_update,
   output logic             counts_done,
   output logic             report_done,
   output logic             search_owns_tables,
@@ -135,6 +136,7 @@ module tenc_search
       .rst_n           (rst_n),
       .start           (start_delay[LANE_OFFSET * lane]),
       .evaluate        (!abort_mode),
+      .no_update       (search_no_update),
       .bank_read       (lane_bank_read[lane]),
       .bank_addr       (lane_bank_addr[lane]),
       .bank_data       (lane_bank_data[lane]),
diff --git a/rtl/tenc_search_lane.sv b/rtl/tenc_search_lane.sv
index 6070c5e..5d60af5 100644
--- a/rtl/tenc_search_lane.sv
+++ b/rtl/tenc_search_lane.sv
@@ -11,6 +11,7 @@ module tenc_search_lane
   input  logic                  rst_n,
   input  logic                  start,
   input  logic                  evaluate,
+  input  logic                  no_update,       // every decision of the frame is no update
   output logic [TYPES-1:0]      bank_read,
   output logic [TYPES-1:0][8:0] bank_addr,
   input  logic [TYPES-1:0][31:0] bank_data,
@@ -568,7 +569,7 @@ module tenc_search_lane
   end
 
   always_ff @(posedge clk) begin
-    decide_update <= high_positive || (((high_zero && !low_carry) || (high_ones && low_carry)) && low_above);
+    decide_update <= !no_update && (high_positive || (((high_zero && !low_carry) || (high_ones && low_carry)) && low_above));
     decide_prob <= savings_prob;
   end
 
