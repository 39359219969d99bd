diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -76,9 +76,9 @@
       "+test=every_node",
       "+test=malformed",
       "+test=stalls",
-      "+test=no_update_frame,no_update_alternate",
-      "+test=no_update_bad_count,no_update_core_reset",
-      "+test=no_update_random"
+      "+test=resilient_groups,no_update_resilient,no_update_frame",
+      "+test=resilient_modes,no_update_alternate,no_update_bad_count",
+      "+test=resilient_every_node,no_update_core_reset,no_update_random"
     ],
     "seconds": 40
   },
diff --git a/tb/tenc_model_pkg.sv b/tb/tenc_model_pkg.sv
--- a/tb/tenc_model_pkg.sv
+++ b/tb/tenc_model_pkg.sv
@@ -54,6 +54,7 @@ package tenc_model_pkg;
   int unit_count [4];
 
   // PER-FRAME RESULTS
+  bit frame_resilient [MAX_FRAMES];
   int frame_parts [MAX_FRAMES];
   bit frame_no_update [MAX_FRAMES];
   bit frame_aborted [MAX_FRAMES];
@@ -69,6 +70,22 @@ package tenc_model_pkg;
   int updated_entries [MAX_FRAMES];
   int withheld_entries [MAX_FRAMES];
 
+  // PARTITION-RESILIENT CASES OF EACH FRAME
+  // The search works out the decisions of both modes. A frame counts the
+  // entries that the group carried along or held back against their own
+  // decision, and whether its report depends on its mode at all.
+  bit mode_differs [MAX_FRAMES];
+  int carried_entries [MAX_FRAMES];       // group updates, entry alone would not
+  int held_entries [MAX_FRAMES];          // entry alone would update, group does not
+  int empty_carried [MAX_FRAMES];         // context without tokens updated with its group
+  int skip_carried [MAX_FRAMES];          // node 0 of a skipping context updated with its group
+  int tied_groups [MAX_FRAMES];           // savings sum equal to the cost sum, above zero
+  int updated_groups [MAX_FRAMES];
+  int restored_bools [MAX_FRAMES][4];     // coded at an entry whose q was not taken
+  int updated_bools [MAX_FRAMES][4];      // coded at an entry that took a new q
+  bit restore_mark [ENTRIES];
+  bit update_mark [ENTRIES];
+
   // QUEUES READ BY THE TESTBENCH
   int opened_frames [$];
   int closed_frames [$];
@@ -178,6 +195,19 @@ package tenc_model_pkg;
   endfunction
 
   // TOKEN TO BOOLS
+  // Bools are also counted by the kind of entry that coded them, so that a
+  // run can show that both copies were read at entries the search changed.
+  int coding_frame;
+  int coding_part;
+
+  function automatic void node_bool(int e, bit value);
+    write_bool(coef_prob[e], value);
+    if (restore_mark[e])
+      restored_bools[coding_frame][coding_part]++;
+    if (update_mark[e])
+      updated_bools[coding_frame][coding_part]++;
+  endfunction
+
   function automatic void code_token(logic [31:0] record);
     int block_type;
     int band;
@@ -192,30 +222,30 @@ package tenc_model_pkg;
     base = entry(block_type, band, ctx, 0);
 
     if (!skip_context(block_type, band, ctx))
-      write_bool(coef_prob[base], token != 0);
+      node_bool(base, token != 0);
     if (token == 0)
       return;
-    write_bool(coef_prob[base + 1], token != 1);
+    node_bool(base + 1, token != 1);
     if (token == 1)
       return;
-    write_bool(coef_prob[base + 2], token != 2);
+    node_bool(base + 2, token != 2);
     if (token > 2) begin
-      write_bool(coef_prob[base + 3], token >= 6);
+      node_bool(base + 3, token >= 6);
       if (token < 6) begin
-        write_bool(coef_prob[base + 4], token != 3);
+        node_bool(base + 4, token != 3);
         if (token != 3)
-          write_bool(coef_prob[base + 5], token == 5);
+          node_bool(base + 5, token == 5);
       end
       else begin
-        write_bool(coef_prob[base + 6], token >= 8);
+        node_bool(base + 6, token >= 8);
         if (token < 8)
-          write_bool(coef_prob[base + 7], token == 7);
+          node_bool(base + 7, token == 7);
         else begin
-          write_bool(coef_prob[base + 8], token >= 10);
+          node_bool(base + 8, token >= 10);
           if (token < 10)
-            write_bool(coef_prob[base + 9], token == 9);
+            node_bool(base + 9, token == 9);
           else
-            write_bool(coef_prob[base + 10], token == 11);
+            node_bool(base + 10, token == 11);
         end
       end
     end
@@ -305,31 +335,90 @@ package tenc_model_pkg;
     return int'(q);
   endfunction
 
+  function automatic longint savings(longint c0, longint c1, int old, int fresh);
+    return c0 * (cost_table[old] - cost_table[fresh]) + c1 * (cost_table[256 - old] - cost_table[256 - fresh]);
+  endfunction
+
+  function automatic longint update_cost(int update);
+    return 2048 + cost_table[256 - update] - cost_table[update];
+  endfunction
+
   function automatic bit decide(longint c0, longint c1, int old, int fresh, int update);
-    longint savings;
-    longint update_cost;
-    savings = c0 * (cost_table[old] - cost_table[fresh]) + c1 * (cost_table[256 - old] - cost_table[256 - fresh]);
-    update_cost = 2048 + cost_table[256 - update] - cost_table[update];
-    return savings > update_cost;
+    return savings(c0, c1, old, fresh) > update_cost(update);
   endfunction
 
   // SEARCH AND REPORT
+  bit single_update [ENTRIES];
+  bit group_update [ENTRIES];
+  int fresh_value [ENTRIES];
+
+  function automatic bit context_empty(int block_type, int band, int ctx);
+    for (int t = 0; t < 12; t++)
+      if (counts[block_type][band][ctx][t] != 0)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   function automatic void search_frame(int slot);
     longint c0;
     longint c1;
+    longint savings_sum;
+    longint cost_sum;
     int old;
-    int fresh;
-    bit update;
-    logic [10:0] flags;
-    logic [15:0] value_words [6];
-    int value_count;
     int e;
     int block_type;
     int band;
     int ctx;
+    bit update;
+    logic [10:0] flags;
+    logic [15:0] value_words [6];
+    int value_count;
     logic [15:0] words [$];
 
-    // contexts in bitstream order
+    // decisions of both modes
+    mode_differs[slot] = 1'b0;
+    carried_entries[slot] = 0;
+    held_entries[slot] = 0;
+    empty_carried[slot] = 0;
+    skip_carried[slot] = 0;
+    tied_groups[slot] = 0;
+    updated_groups[slot] = 0;
+    for (int group = 0; group < 352; group++) begin
+      block_type = group / 88;
+      band = (group / 11) % 8;
+      savings_sum = 0;
+      cost_sum = 0;
+      for (ctx = 0; ctx < 3; ctx++) begin
+        e = entry(block_type, band, ctx, group % 11);
+        if (!coef_known[e] || !update_known[e])
+          $fatal(1, "MODEL table entry %0d searched before it was loaded", e);
+        branch_counts(block_type, band, ctx, group % 11, c0, c1);
+        old = coef_prob[e];
+        fresh_value[e] = new_probability(c0, c1, old);
+        single_update[e] = decide(c0, c1, old, fresh_value[e], update_prob[e]);
+        savings_sum += savings(c0, c1, old, fresh_value[e]);
+        cost_sum += update_cost(update_prob[e]);
+      end
+      if (savings_sum == cost_sum && savings_sum > 0)
+        tied_groups[slot]++;
+      if (savings_sum > cost_sum)
+        updated_groups[slot]++;
+      for (ctx = 0; ctx < 3; ctx++) begin
+        e = entry(block_type, band, ctx, group % 11);
+        group_update[e] = savings_sum > cost_sum;
+        mode_differs[slot] |= group_update[e] != single_update[e];
+        if (group_update[e] && !single_update[e])
+          carried_entries[slot]++;
+        if (!group_update[e] && single_update[e])
+          held_entries[slot]++;
+        if (group_update[e] && context_empty(block_type, band, ctx))
+          empty_carried[slot]++;
+        if (group_update[e] && group % 11 == 0 && skip_context(block_type, band, ctx))
+          skip_carried[slot]++;
+      end
+    end
+
+    // report in the frame's own mode, contexts in bitstream order
     for (int context_index = 0; context_index < 96; context_index++) begin
       block_type = context_index / 24;
       band = (context_index / 3) % 8;
@@ -339,22 +428,19 @@ package tenc_model_pkg;
       value_words = '{default: 16'd0};
       for (int node = 0; node < 11; node++) begin
         e = entry(block_type, band, ctx, node);
-        if (!coef_known[e] || !update_known[e])
-          $fatal(1, "MODEL table entry %0d searched before it was loaded", e);
-        branch_counts(block_type, band, ctx, node, c0, c1);
-        old = coef_prob[e];
-        fresh = new_probability(c0, c1, old);
-        update = decide(c0, c1, old, fresh, update_prob[e]);
+        update = frame_resilient[slot] ? group_update[e] : single_update[e];
         if (update && frame_no_update[slot]) begin
           withheld_entries[slot]++;
           update = 1'b0;
         end
+        restore_mark[e] = !update && fresh_value[e] != coef_prob[e];
+        update_mark[e] = update && fresh_value[e] != coef_prob[e];
         if (update) begin
           updated_entries[slot]++;
           flags[node] = 1'b1;
-          value_words[value_count / 2][8 * (value_count % 2) +: 8] = fresh[7:0];
+          value_words[value_count / 2][8 * (value_count % 2) +: 8] = 8'(fresh_value[e]);
           value_count++;
-          coef_prob[e] = fresh[7:0];
+          coef_prob[e] = 8'(fresh_value[e]);
         end
       end
       words.push_back({5'd0, flags});
@@ -460,6 +546,7 @@ package tenc_model_pkg;
       $fatal(1, "MODEL more than %0d frames in one run", MAX_FRAMES);
     slot = frame_id;
     frame_parts[slot] = mode_count;
+    frame_resilient[slot] = mode_resilient;
     frame_no_update[slot] = mode_no_update;
     updated_entries[slot] = 0;
     withheld_entries[slot] = 0;
@@ -493,7 +580,11 @@ package tenc_model_pkg;
       for (int p = 0; p < frame_parts[slot]; p++)
         close_spill(p);
       search_frame(slot);
+      coding_frame = slot;
       for (int p = 0; p < frame_parts[slot]; p++) begin
+        coding_part = p;
+        restored_bools[slot][p] = 0;
+        updated_bools[slot][p] = 0;
         init_bool_encoder();
         for (int i = 0; i < token_count[p]; i++)
           code_token(partition_tokens[p][i]);
@@ -681,6 +772,14 @@ package tenc_model_pkg;
       $display("BENCH FAIL model decision");
       errors++;
     end
+
+    // At o = 128 a ZERO saves 256 - 1 at node 1 when q is 255, and u = 128
+    // costs exactly the 2048 of the literal.
+    if (savings(20, 0, 128, 255) != 5100 || update_cost(128) != 2048 || update_cost(1) != 1 ||
+        update_cost(255) != 4095) begin
+      $display("BENCH FAIL model savings or update cost");
+      errors++;
+    end
     return errors;
   endfunction
 
diff --git a/tb/tenc_tb.sv b/tb/tenc_tb.sv
--- a/tb/tenc_tb.sv
+++ b/tb/tenc_tb.sv
@@ -1574,6 +1574,307 @@ module tenc_tb;
     return values[$urandom_range(0, 4)];
   endfunction
 
+  // PARTITION-RESILIENT RUNS
+  // At a flat table of 128 a context with n ZERO tokens has q = 1 at node 0
+  // and q = 255 at node 1, and saves 255 n at each (256 down to 1 a bool).
+  // At u = 128 each context costs 2,048, so a group pays from 25 tokens on,
+  // and a context alone from 9.
+  task automatic crafted_groups(ref logic [31:0] records [$], input int tie_tokens);
+    records.delete();
+
+    // band 0: carried, held, empty context carried
+    context_tokens(records, 1, 0, 0, 1, 20);
+    context_tokens(records, 1, 0, 1, 1, 4);
+    context_tokens(records, 1, 0, 2, 1, 4);
+    context_tokens(records, 2, 0, 0, 1, 12);
+    context_tokens(records, 2, 0, 1, 1, 2);
+    context_tokens(records, 2, 0, 2, 1, 2);
+    context_tokens(records, 3, 0, 0, 1, 20);
+    context_tokens(records, 3, 0, 1, 1, 10);
+
+    // band 1: types 0 and 1 of one pair, carried and held
+    context_tokens(records, 0, 1, 0, 1, 3);
+    context_tokens(records, 0, 1, 1, 1, 3);
+    context_tokens(records, 0, 1, 2, 1, 20);
+    context_tokens(records, 1, 1, 0, 1, 12);
+    context_tokens(records, 1, 1, 1, 1, 1);
+    context_tokens(records, 1, 1, 2, 1, 1);
+
+    // bands 2 and 3: skipping node 0 carried, the tie and one token above it
+    context_tokens(records, 2, 2, 1, 1, 30);
+    context_tokens(records, 3, 2, 1, 1, tie_tokens - tie_tokens / 2);
+    context_tokens(records, 3, 2, 2, 1, tie_tokens / 2);
+    context_tokens(records, 0, 3, 0, 1, 12);
+    context_tokens(records, 0, 3, 1, 1, 1);
+    context_tokens(records, 2, 3, 0, 1, 4);
+    context_tokens(records, 2, 3, 1, 1, 20);
+    context_tokens(records, 2, 3, 2, 1, 10);
+    context_tokens(records, 3, 3, 1, 1, tie_tokens + 1 - (tie_tokens + 1) / 2);
+    context_tokens(records, 3, 3, 2, 1, (tie_tokens + 1) / 2);
+
+    // bands 4 to 6: node 0 and one of nodes 6, 8 and 10 update, so that the
+    // second value of a report word comes from half 1 (q of 85 and 192)
+    for (int k = 0; k < 3; k++) begin
+      context_tokens(records, 1, 4 + k, 1, 0, 2);
+      context_tokens(records, 1, 4 + k, 1, 6 + 2 * k, 3);
+      context_tokens(records, 1, 4 + k, 1, (k == 2) ? 11 : 8 + 2 * k, 1);
+    end
+    records.shuffle();
+    records.push_back(frame_end_record());
+  endtask
+
+  task automatic check_copies(int id);
+    for (int p = 0; p < 4; p++)
+      if (restored_bools[id][p] == 0 || updated_bools[id][p] == 0)
+        fail($sformatf("stimulus: frame %0d partition %0d codes %0d bools at restored and %0d at updated entries",
+                       id, p, restored_bools[id][p], updated_bools[id][p]));
+  endtask
+
+  task automatic test_resilient_groups();
+    logic [31:0] records [$];
+    int tie_update [2];
+    int tie_tokens;
+    start_block();
+    load_tables(2, 2);
+
+    // Update probabilities of contexts 1 and 2 at which the three costs of
+    // bands 2 and 3 of type 3 equal the savings of a whole number of tokens.
+    tie_tokens = 0;
+    for (int n = 17; n < 40 && tie_tokens == 0; n++)
+      for (int u1 = 1; u1 < 256 && tie_tokens == 0; u1++)
+        for (int u2 = u1; u2 < 256 && tie_tokens == 0; u2++)
+          if (update_cost(128) + update_cost(u1) + update_cost(u2) == 255 * n) begin
+            tie_tokens = n;
+            tie_update = '{u1, u2};
+          end
+    $display("resilient groups: tie at %0d tokens, update probabilities 128 %0d %0d", tie_tokens, tie_update[0],
+             tie_update[1]);
+    for (int band = 2; band < 4; band++)
+      for (int node = 0; node < 2; node++)
+        for (int ctx = 1; ctx < 3; ctx++)
+          send_record(prob_record(1'b1, table_address(3, band, ctx, node), tie_update[ctx - 1]));
+
+    // Update probability 1 (cost 1) at node 0 and at node 6, 8 or 10 of type 1, bands 4 to 6.
+    for (int k = 0; k < 3; k++)
+      for (int ctx = 0; ctx < 3; ctx++) begin
+        send_record(prob_record(1'b1, table_address(1, 4 + k, ctx, 0), 1));
+        send_record(prob_record(1'b1, table_address(1, 4 + k, ctx, 6 + 2 * k), 1));
+      end
+
+    // Same tokens three times: set, set again on the tables that the first
+    // report pass left, then clear on a fresh flat table.
+    send_record(mode_record(4, 1'b1));
+    crafted_groups(records, tie_tokens);
+    queue_records(records);
+    crafted_groups(records, tie_tokens);
+    queue_records(records);
+    wait_sent();
+    load_tables(2, -1);
+    send_record(mode_record(4, 1'b0));
+    crafted_groups(records, tie_tokens);
+    queue_records(records);
+    wait_done();
+
+    for (int id = 0; id < 3; id++)
+      $display("frame %0d: resilient %b, %0d groups updated, %0d carried, %0d held, %0d empty, %0d skipping, %0d ties",
+               id, frame_resilient[id], updated_groups[id], carried_entries[id], held_entries[id], empty_carried[id],
+               skip_carried[id], tied_groups[id]);
+    if (!frame_resilient[0] || !frame_resilient[1] || frame_resilient[2])
+      fail("stimulus: frame modes");
+    if (carried_entries[0] == 0 || held_entries[0] == 0 || empty_carried[0] == 0 || skip_carried[0] == 0 ||
+        tied_groups[0] != 2 || !mode_differs[0] || !mode_differs[2])
+      fail("stimulus: crafted frame misses a case");
+    if (updated_groups[1] != 0)
+      fail("stimulus: the repeated frame updates again");
+    for (int k = 0; k < 3; k++)
+      if (report_words[0][flag_word_index(0, 24 + 3 * (4 + k) + 1) + 1] != {8'd192, 8'd85})
+        fail($sformatf("stimulus: type 1 band %0d context 1 reports %h", 4 + k,
+                       report_words[0][flag_word_index(0, 24 + 3 * (4 + k) + 1) + 1]));
+    check_copies(0);
+    for (int p = 0; p < 4; p++)
+      if (restored_bools[1][p] == 0)
+        fail($sformatf("stimulus: repeated frame partition %0d codes no bool at a restored entry", p));
+  endtask
+
+  // Frames of random traffic may report the same in both modes. Each one
+  // therefore gets 60 tokens in context 1 of chroma band 7, which the
+  // generator hardly reaches, all DCT_EOB or all ZERO in turn. Node 0 of that
+  // band then updates in every frame, and with the bit set it carries node 0
+  // of context 0 along, which never updates alone.
+  int swing_count = 0;
+
+  task automatic swing_tokens(ref logic [31:0] records [$]);
+    context_tokens(records, 2, 7, 1, swing_count % 2, 60);
+    swing_count++;
+  endtask
+
+  task automatic swing_frame(int rows, int columns, int end_percent, bit with_end);
+    logic [31:0] records [$];
+    frame_tokens(records, rows, columns, end_percent);
+    swing_tokens(records);
+    if (with_end)
+      records.push_back(frame_end_record());
+    queue_records(records);
+  endtask
+
+  // The bit goes set, clear, set, clear over back-to-back frames, with mode
+  // records in the places where the mode is taken or must not be.
+  task automatic test_resilient_modes();
+    logic [31:0] records [$];
+    int measured;
+    int bound;
+    bit expected [8] = '{1, 0, 1, 0, 1, 1, 1, 0};
+    start_block();
+    send_record(mode_record(4, 1'b1));
+    swing_frame(4, 6, 70, 1'b1);
+    send_record(mode_record(4, 1'b0));
+    swing_frame(4, 6, 70, 1'b1);
+
+    // Frame 2 keeps the bit after a dropped mode record and a change after its first token.
+    send_record(mode_record(4, 1'b1));
+    send_record(mode_record(3, 1'b0));
+    frame_tokens(records, 4, 6, 70);
+    swing_tokens(records);
+    for (int i = 0; i < records.size(); i++) begin
+      send_record(records[i]);
+      if (i == 0)
+        send_record(mode_record(4, 1'b0));
+    end
+    send_record(frame_end_record());
+    swing_frame(4, 6, 70, 1'b1);
+
+    // A malformed first token takes no mode, and a frame without token takes it at its end.
+    send_record(mode_record(2, 1'b0));
+    send_record(token_record(0, 0, 1, 2, 0, 1'b0, 1));
+    send_record(mode_record(4, 1'b1));
+    swing_frame(4, 6, 70, 1'b1);
+    send_record(frame_end_record());
+
+    // Measured frame: its end of frame waits until frame 5 is coded.
+    swing_frame(8, 8, 76, 1'b0);
+    wait_sent();
+    wait_coded(5);
+    send_record(frame_end_record());
+    send_record(mode_record(4, 1'b0));
+    swing_frame(4, 6, 70, 1'b1);
+    wait_done();
+
+    measured = 6;
+    for (int id = 0; id < 8; id++) begin
+      $display("frame %0d: resilient %b, %0d groups updated, %0d carried, %0d held", id, frame_resilient[id],
+               updated_groups[id], carried_entries[id], held_entries[id]);
+      if (frame_resilient[id] != expected[id] || frame_parts[id] != 4)
+        fail($sformatf("stimulus: frame %0d took resilient %b and %0d partitions", id, frame_resilient[id],
+                       frame_parts[id]));
+      if (id != 5 && !mode_differs[id])
+        fail($sformatf("stimulus: frame %0d reports the same in both modes", id));
+    end
+    if (!predecessor_out[measured])
+      fail("measured frame's predecessor was still coding at its end of frame");
+    bound = 1056 / SEARCH_LANES + 64;
+    $display("FIGURE search_cycles %0d", search_hold[measured]);
+    $display("FIGURE search_lanes %0d", SEARCH_LANES);
+    if (search_hold[measured] < 0 || search_hold[measured] > bound)
+      fail($sformatf("token port held %0d cycles for a resilient search, bound %0d", search_hold[measured], bound));
+  endtask
+
+  // Every node at u = 1 with the bit set, which gives the longest legal
+  // report; then a core reset, which must clear the bit.
+  task automatic test_resilient_every_node();
+    logic [31:0] records [$];
+    int last;
+    hdr_pattern = 3;
+    hdr_stall_percent = 30;
+    part_stall_percent = 20;
+    start_block();
+    load_tables(2, 4);
+    send_record(mode_record(4, 1'b1));
+    every_node_tokens(records, 2, 3, 1);
+    records.push_back(frame_end_record());
+    queue_records(records);
+    send_record(frame_end_record());
+    load_tables(-1, 5);
+    send_frame(4, 6, 70, 1'b1);
+    wait_done();
+    $display("resilient every node: %0d report words, %0d expected (bound 654)", report_length[0],
+             report_words[0].size());
+    if (report_length[0] != report_words[0].size() || report_length[0] > 654)
+      fail("report length");
+    if (report_words[0].size() < 640 || empty_carried[0] == 0 || skip_carried[0] == 0)
+      fail($sformatf("stimulus: %0d report words, %0d empty and %0d skipping entries carried", report_words[0].size(),
+                     empty_carried[0], skip_carried[0]));
+    if (report_words[1].size() != 96 || !frame_resilient[1] || !frame_resilient[2])
+      fail("stimulus: empty frame or frame modes");
+
+    // Core reset with the bit set: the next frame has one partition and the bit clear.
+    send_record(mode_record(4, 1'b1));
+    wait_sent();
+    core_cycles(20);
+    core_reset_pulse(8);
+    load_tables(2, 2);
+    crafted_groups(records, 30);
+    queue_records(records);
+    wait_done();
+    last = next_frame - 1;
+    if (frame_resilient[last] || frame_parts[last] != 1 || !mode_differs[last])
+      fail("stimulus: frame after the core reset");
+  endtask
+
+  // BOTH BITS
+  // The hand-built groups with both bits set must update nothing, although
+  // they update in either mode without the no-update bit and report
+  // differently in the two. The same groups with the resilient bit alone then
+  // update from the tables as they were. The two end of frame records wait
+  // for an idle block, so that their token port holds can be compared.
+  // Generated frames with the bits in every combination follow back to back.
+  task automatic test_no_update_resilient();
+    logic [31:0] records [$];
+    bit resilient [6] = '{1, 1, 0, 1, 0, 1};
+    bit no_update [6] = '{1, 0, 1, 1, 0, 1};
+    int first;
+    int bound;
+    start_block();
+    load_tables(2, 2);
+    flip_high = 1'b1;
+    first = next_frame;
+    for (int f = 0; f < 2; f++) begin
+      send_record(mode_record(4, 1'b1, f == 0));
+      crafted_groups(records, 30);
+      void'(records.pop_back());
+      queue_records(records);
+      wait_sent();
+      if (f > 0)
+        wait_coded(first);
+      core_cycles(100);
+      send_record(frame_end_record());
+    end
+    for (int f = 0; f < 6; f++) begin
+      send_record(mode_record(4, resilient[f], no_update[f]));
+      flip_frame(2, 6, 70, no_update[f]);
+    end
+    wait_done();
+
+    check_frame_mode(first, 1'b1, 4);
+    check_frame_mode(first + 1, 1'b0, 4);
+    if (!frame_resilient[first] || !frame_resilient[first + 1] || !mode_differs[first] || carried_entries[first] == 0 ||
+        held_entries[first] == 0 || report_words[first].size() != 96)
+      fail("stimulus: the hand-built frame with both bits misses a case");
+    if (updated_entries[first + 1] != withheld_entries[first])
+      fail($sformatf("stimulus: the frame with the resilient bit alone updates %0d entries, the frame with both held back %0d",
+                     updated_entries[first + 1], withheld_entries[first]));
+    bound = 1056 / SEARCH_LANES + 64;
+    $display("both bits: token port held %0d cycles with both and %0d with the resilient bit alone (bound %0d)",
+             search_hold[first], search_hold[first + 1], bound);
+    if (search_hold[first] < 0 || search_hold[first] > bound || search_hold[first] > search_hold[first + 1])
+      fail($sformatf("token port held %0d cycles for the frame with both bits, %0d with the resilient bit alone",
+                     search_hold[first], search_hold[first + 1]));
+    for (int f = 0; f < 6; f++) begin
+      check_frame_mode(first + 2 + f, no_update[f], 4);
+      if (frame_resilient[first + 2 + f] != resilient[f])
+        fail($sformatf("stimulus: frame %0d took resilient %b", first + 2 + f, frame_resilient[first + 2 + f]));
+    end
+  endtask
+
   // WATCHDOG
   initial begin
     #4ms;
@@ -1650,6 +1951,10 @@ module tenc_tb;
       "no_update_bad_count": test_no_update_bad_count();
       "no_update_core_reset": test_no_update_core_reset();
       "no_update_random": test_no_update_random();
+      "resilient_groups": test_resilient_groups();
+      "resilient_modes": test_resilient_modes();
+      "resilient_every_node": test_resilient_every_node();
+      "no_update_resilient": test_no_update_resilient();
       default: fail({"unknown test ", name});
     endcase
     core_cycles(20);
