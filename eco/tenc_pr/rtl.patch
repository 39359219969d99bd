diff --git a/rtl/tenc_search.sv b/rtl/tenc_search.sv
index 12980e0..8a407a4 100644
--- a/rtl/tenc_search.sv
+++ b/rtl/tenc_search.sv
@@ -10,7 +10,7 @@ module tenc_search
   input  logic             search_start,
   input  logic             search_abort,
   input  logic [2:0]       search_count,      // carried, no part in the base search
-  input  logic             search_resilient,  // carried, no part in the base search
+  input  logic             search_resilient,
   input  logic             search_no_update,
   output logic             counts_done,
   output logic             report_done,
@@ -48,6 +48,7 @@ module tenc_search
   // FRAME STATE
   logic begin_search;
   logic abort_mode;
+  logic resilient_mode;
   logic report_start;
 
   assign begin_search = search_start || search_abort;
@@ -56,10 +57,12 @@ module tenc_search
     if (!rst_n) begin
       search_owns_tables <= 1'b0;
       abort_mode <= 1'b0;
+      resilient_mode <= 1'b0;
     end else begin
       if (begin_search) begin
         search_owns_tables <= 1'b1;
         abort_mode <= search_abort;
+        resilient_mode <= search_resilient && !search_no_update;  // no update wins
       end else if (report_done) begin
         search_owns_tables <= 1'b0;
       end
@@ -136,6 +139,7 @@ module tenc_search
       .rst_n           (rst_n),
       .start           (start_delay[LANE_OFFSET * lane]),
       .evaluate        (!abort_mode),
+      .resilient       (resilient_mode),
       .no_update       (search_no_update),
       .bank_read       (lane_bank_read[lane]),
       .bank_addr       (lane_bank_addr[lane]),
diff --git a/rtl/tenc_search_lane.sv b/rtl/tenc_search_lane.sv
index 5d60af5..5831c20 100644
--- a/rtl/tenc_search_lane.sv
+++ b/rtl/tenc_search_lane.sv
@@ -11,6 +11,7 @@ module tenc_search_lane
   input  logic                  rst_n,
   input  logic                  start,
   input  logic                  evaluate,
+  input  logic                  resilient,       // decide the three contexts of a band together
   input  logic                  no_update,       // every decision of the frame is no update
   output logic [TYPES-1:0]      bank_read,
   output logic [TYPES-1:0][8:0] bank_addr,
@@ -132,8 +133,9 @@ module tenc_search_lane
   // The current count is taken from the bank of the context that the stream reaches next
   // cycle. The last word of a context (DCT_EOB) arrives together with the first word of
   // the next one, so it is kept apart for node 0.
-  // The bank select is a one-hot register that follows the stream counter one cycle ahead,
-  // so the 32-bit mux does not wait for the counter decode.
+  // The bank select is a one-hot register loaded a cycle ahead from the read counter, which
+  // runs five cycles before the stream and so already points at the next context. The 32-bit
+  // mux then does not wait for the counter decode.
   logic [TYPES-1:0] arriving_select;
   logic [31:0]      arriving;
   logic [23:0]      current;
@@ -145,7 +147,7 @@ module tenc_search_lane
     else if (start_delay[STREAM_DELAY-2])
       arriving_select <= TYPES'(1);
     else if (phase == 4'd9 && !start_delay[STREAM_DELAY-1])
-      arriving_select <= {arriving_select[TYPES-2:0], arriving_select[TYPES-1]};
+      arriving_select <= TYPES'(1) << read_type_index;
   end
 
   always_comb begin
@@ -598,16 +600,18 @@ module tenc_search_lane
         exit_node <= exit_node - 4'd1;
       end else begin
         exit_node <= 4'd10;
-        if (exit_type_index == 2'(TYPES - 1)) begin
-          exit_type_index <= '0;
-          if (exit_ctx == 2'd2) begin
-            exit_ctx <= '0;
-            exit_band <= exit_band + 3'd1;
-          end else begin
-            exit_ctx <= exit_ctx + 2'd1;
-          end
-        end else begin
+        if (!exit_type_index[0]) begin
+          exit_type_index <= exit_type_index + 2'd1;
+        end else if (exit_ctx != 2'd2) begin
+          exit_type_index <= exit_type_index - 2'd1;
+          exit_ctx <= exit_ctx + 2'd1;
+        end else if (exit_type_index != 2'(TYPES - 1)) begin
           exit_type_index <= exit_type_index + 2'd1;
+          exit_ctx <= '0;
+        end else begin
+          exit_type_index <= '0;
+          exit_ctx <= '0;
+          exit_band <= exit_band + 3'd1;
         end
       end
     end
@@ -615,6 +619,8 @@ module tenc_search_lane
 
   // COPY 0 WRITE
   // A half is written in the cycle its last node is decided, with that byte merged in.
+  // A resilient frame writes every byte, because its flags are known only after the third
+  // context, and the report pass takes from copy 0 only the flagged bytes.
   logic [2:0]  exit_byte;
   logic        half_end;
   logic [47:0] half_data;
@@ -639,7 +645,7 @@ module tenc_search_lane
       3'd5: merged_data[47:40] = decide_prob;
       default: ;
     endcase
-    merged_mask[exit_byte] = decide_update;
+    merged_mask[exit_byte] = decide_update || resilient;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -661,6 +667,100 @@ module tenc_search_lane
   assign copy_wdata = merged_data;
   assign copy_byte_mask = merged_mask;
 
+  // GROUP MARGIN
+  // S - U of one context, in the split form of the savings.
+  logic [21:0] margin_low;      // signed, savings_low - U
+  logic [18:0] margin_high;     // signed, bits 38:20
+
+  always_ff @(posedge clk) begin
+    margin_low <= {1'b0, savings_low} - {9'd0, savings_update};
+    margin_high <= savings_high;
+  end
+
+  // GROUP SUMS
+  // One running sum of S - U per type of the pair and node, kept as its low 20 bits, their
+  // carry out (-1 to 2) and the bits from 20 up. The carry is added in on the next context,
+  // so that no adder spans the whole sum.
+  // The ring shifts every cycle, not on decide_valid. Decisions run without a gap, so a sum
+  // returns exactly when its node of the next context is decided. A sum is cleared as it
+  // leaves the first register after the third context or without a decision, so that the
+  // first context adds to zero. The first decision comes 24 cycles after the start, when the
+  // ring is all clear.
+  localparam int GROUP_SUMS = 22;
+
+  logic [GROUP_SUMS-1:0][18:0] sum_high;    // signed
+  logic [GROUP_SUMS-1:0][2:0]  sum_carry;   // signed
+  logic [GROUP_SUMS-1:0][19:0] sum_low;
+  logic [18:0]                 head_high;
+  logic [2:0]                  head_carry;
+  logic [19:0]                 head_low;
+  logic [22:0]                 low_sum;
+  logic                        group_valid;
+  logic                        group_final;
+
+  assign head_high = sum_high[GROUP_SUMS-1];
+  assign head_carry = sum_carry[GROUP_SUMS-1];
+  assign head_low = sum_low[GROUP_SUMS-1];
+  assign low_sum = {3'd0, head_low} + {margin_low[21], margin_low};
+
+  always_ff @(posedge clk) begin
+    sum_high[0] <= head_high + {{16{head_carry[2]}}, head_carry} + margin_high;
+    sum_carry[0] <= low_sum[22:20];
+    sum_low[0] <= low_sum[19:0];
+    sum_high[1] <= group_valid && !group_final ? sum_high[0] : 19'd0;
+    sum_carry[1] <= group_valid && !group_final ? sum_carry[0] : 3'd0;
+    sum_low[1] <= group_valid && !group_final ? sum_low[0] : 20'd0;
+    for (int index = 2; index < GROUP_SUMS; index++) begin
+      sum_high[index] <= sum_high[index-1];
+      sum_carry[index] <= sum_carry[index-1];
+      sum_low[index] <= sum_low[index-1];
+    end
+  end
+
+  // GROUP DECISION
+  // The sum after the third context is positive when its part from bit 20 up is at least 1,
+  // or is 0 with low bits left.
+  logic        group_last;
+  logic [3:0]  group_node;
+  logic [1:0]  group_type_index;
+  logic [2:0]  group_band;
+  logic        joint_valid;
+  logic        joint_final;
+  logic        joint_last;
+  logic [3:0]  joint_node;
+  logic [1:0]  joint_type_index;
+  logic [2:0]  joint_band;
+  logic [18:0] joint_high;      // signed
+  logic        joint_low_nonzero;
+  logic        joint_update;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      group_valid <= 1'b0;
+      joint_valid <= 1'b0;
+    end else begin
+      group_valid <= decide_valid;
+      joint_valid <= group_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    group_final <= exit_ctx == 2'd2;
+    group_last <= exit_last;
+    group_node <= exit_node;
+    group_type_index <= exit_type_index;
+    group_band <= exit_band;
+    joint_final <= group_final;
+    joint_last <= group_last;
+    joint_node <= group_node;
+    joint_type_index <= group_type_index;
+    joint_band <= group_band;
+    joint_high <= sum_high[0] + {{16{sum_carry[0][2]}}, sum_carry[0]};
+    joint_low_nonzero <= sum_low[0] != 20'd0;
+  end
+
+  assign joint_update = !joint_high[18] && (joint_high != 19'd0 || joint_low_nonzero);
+
   // UPDATE FLAGS
   // Every flag of a band is rewritten before the band's word goes out, so the flags need no clear.
   logic [TYPES-1:0][32:0] flags;
@@ -668,12 +768,26 @@ module tenc_search_lane
   logic [TYPES-1:0][2:0]  flags_band;
   logic [1:0]             flags_index;
   logic                   flags_slot;
+  logic                   band_closed;
+  logic [1:0]             closed_type_index;
+  logic [2:0]             closed_band;
+  logic                   lane_closed;
 
   always_ff @(posedge clk) begin
-    if (decide_valid)
+    if (decide_valid && !resilient)
       flags[exit_type_index][11 * exit_ctx + 32'(exit_node)] <= decide_update;
+    if (joint_valid && joint_final && resilient) begin
+      flags[joint_type_index][32'(joint_node)] <= joint_update;
+      flags[joint_type_index][11 + 32'(joint_node)] <= joint_update;
+      flags[joint_type_index][22 + 32'(joint_node)] <= joint_update;
+    end
   end
 
+  assign band_closed = resilient ? joint_valid && joint_final && joint_node == 4'd0 : decide_valid && exit_ctx == 2'd2 && exit_node == 4'd0;
+  assign closed_type_index = resilient ? joint_type_index : exit_type_index;
+  assign closed_band = resilient ? joint_band : exit_band;
+  assign lane_closed = resilient ? joint_valid && joint_last : decide_valid && exit_last;
+
   always_comb begin
     flags_index = '0;
     for (int index = TYPES - 1; index >= 0; index--)
@@ -692,9 +806,9 @@ module tenc_search_lane
     end else begin
       if (flags_slot)
         flags_pending[flags_index] <= 1'b0;
-      if (decide_valid && exit_ctx == 2'd2 && exit_node == 4'd0) begin
-        flags_pending[exit_type_index] <= 1'b1;
-        flags_band[exit_type_index] <= exit_band;
+      if (band_closed) begin
+        flags_pending[closed_type_index] <= 1'b1;
+        flags_band[closed_type_index] <= closed_band;
       end
     end
   end
@@ -714,9 +828,18 @@ module tenc_search_lane
       done <= decided && flags_pending == '0 && !done;
       if (start || done)
         decided <= 1'b0;
-      else if (decide_valid && exit_last)
+      else if (lane_closed)
         decided <= 1'b1;
     end
   end
 
+  // GROUP SUM CHECK
+`ifndef SYNTHESIS
+  always_ff @(posedge clk) begin
+    if (rst_n && decide_valid && exit_ctx == 2'd0)
+      assert (head_high == '0 && head_carry == '0 && head_low == '0)
+        else $error("group sum not clear at the first context of a band");
+  end
+`endif
+
 endmodule
diff --git a/rtl/tenc_search_slot_counter.sv b/rtl/tenc_search_slot_counter.sv
index 868eb2a..72b1245 100644
--- a/rtl/tenc_search_slot_counter.sv
+++ b/rtl/tenc_search_slot_counter.sv
@@ -1,4 +1,4 @@
-// Walks the contexts of one lane, eleven cycles each, in bitstream order.
+// Walks the contexts of one lane, eleven cycles each, two block types at a time.
 module tenc_search_slot_counter #(
   parameter int TYPES = 2
 ) (
@@ -46,16 +46,20 @@ module tenc_search_slot_counter #(
       previous_ctx <= ctx;
       if (last_slot)
         slot_valid <= 1'b0;
-      if (type_index == 2'(TYPES - 1)) begin
-        type_index <= '0;
-        if (ctx == 2'd2) begin
-          ctx <= '0;
-          band <= band + 3'd1;
-        end else begin
-          ctx <= ctx + 2'd1;
-        end
-      end else begin
+      // Types go in pairs through the three contexts of a band. Only two bands are then open
+      // for the summed decision, and consecutive contexts still come from different banks.
+      if (!type_index[0]) begin
+        type_index <= type_index + 2'd1;
+      end else if (ctx != 2'd2) begin
+        type_index <= type_index - 2'd1;
+        ctx <= ctx + 2'd1;
+      end else if (type_index != 2'(TYPES - 1)) begin
         type_index <= type_index + 2'd1;
+        ctx <= '0;
+      end else begin
+        type_index <= '0;
+        ctx <= '0;
+        band <= band + 3'd1;
       end
     end else begin
       phase <= phase + 4'd1;
