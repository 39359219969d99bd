diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -75,7 +75,10 @@
       "+test=core_reset",
       "+test=every_node",
       "+test=malformed",
-      "+test=stalls"
+      "+test=stalls",
+      "+test=no_update_frame,no_update_alternate",
+      "+test=no_update_bad_count,no_update_core_reset",
+      "+test=no_update_random"
     ],
     "seconds": 40
   },
diff --git a/tb/tenc_model_pkg.sv b/tb/tenc_model_pkg.sv
--- a/tb/tenc_model_pkg.sv
+++ b/tb/tenc_model_pkg.sv
@@ -42,6 +42,7 @@ package tenc_model_pkg;
   // 5.046 loses push_back calls on elements of arrays of queues in loops.
   int mode_count;
   bit mode_resilient;
+  bit mode_no_update;
   bit frame_open;
   int frame_id;
   int next_frame;
@@ -54,6 +55,7 @@ package tenc_model_pkg;
 
   // PER-FRAME RESULTS
   int frame_parts [MAX_FRAMES];
+  bit frame_no_update [MAX_FRAMES];
   bit frame_aborted [MAX_FRAMES];
   int frame_bools [MAX_FRAMES];
   int frame_tokens_total [MAX_FRAMES];
@@ -61,6 +63,12 @@ package tenc_model_pkg;
   logic [7:0] expected_bytes [MAX_FRAMES][4][MAX_BYTES];
   int expected_length [MAX_FRAMES][4];
 
+  // DECISIONS OF EACH FRAME
+  // A frame with the no-update bit counts the entries that would have been
+  // updated without it, so that a run can show that the bit held them back.
+  int updated_entries [MAX_FRAMES];
+  int withheld_entries [MAX_FRAMES];
+
   // QUEUES READ BY THE TESTBENCH
   int opened_frames [$];
   int closed_frames [$];
@@ -311,6 +319,7 @@ package tenc_model_pkg;
     longint c1;
     int old;
     int fresh;
+    bit update;
     logic [10:0] flags;
     logic [15:0] value_words [6];
     int value_count;
@@ -335,7 +344,13 @@ package tenc_model_pkg;
         branch_counts(block_type, band, ctx, node, c0, c1);
         old = coef_prob[e];
         fresh = new_probability(c0, c1, old);
-        if (decide(c0, c1, old, fresh, update_prob[e])) begin
+        update = decide(c0, c1, old, fresh, update_prob[e]);
+        if (update && frame_no_update[slot]) begin
+          withheld_entries[slot]++;
+          update = 1'b0;
+        end
+        if (update) begin
+          updated_entries[slot]++;
           flags[node] = 1'b1;
           value_words[value_count / 2][8 * (value_count % 2) +: 8] = fresh[7:0];
           value_count++;
@@ -445,6 +460,9 @@ package tenc_model_pkg;
       $fatal(1, "MODEL more than %0d frames in one run", MAX_FRAMES);
     slot = frame_id;
     frame_parts[slot] = mode_count;
+    frame_no_update[slot] = mode_no_update;
+    updated_entries[slot] = 0;
+    withheld_entries[slot] = 0;
     frame_aborted[slot] = 1'b0;
     frame_bools[slot] = 0;
     frame_tokens_total[slot] = 0;
@@ -526,6 +544,7 @@ package tenc_model_pkg;
       3'd0: begin
         mode_count = record[2:0];
         mode_resilient = record[3];
+        mode_no_update = record[4];
       end
       3'd1: begin
         coef_prob[address] = record[7:0];
@@ -558,6 +577,9 @@ package tenc_model_pkg;
   endfunction
 
   function automatic void core_reset();
+    mode_count = 1;
+    mode_resilient = 1'b0;
+    mode_no_update = 1'b0;
     frame_open = 1'b0;
     ingest_aborted = 1'b0;
     clear_counts();
@@ -584,8 +606,6 @@ package tenc_model_pkg;
 
   function automatic void start();
     build_cost_table();
-    mode_count = 4;
-    mode_resilient = 1'b0;
     next_frame = 0;
     dropped_records = 0;
     for (int p = 0; p < 4; p++) begin
diff --git a/tb/tenc_stim_pkg.sv b/tb/tenc_stim_pkg.sv
--- a/tb/tenc_stim_pkg.sv
+++ b/tb/tenc_stim_pkg.sv
@@ -16,8 +16,8 @@ package tenc_stim_pkg;
     return record;
   endfunction
 
-  function automatic logic [31:0] mode_record(int count, bit resilient);
-    return {1'b1, 3'd0, 24'd0, resilient, count[2:0]};
+  function automatic logic [31:0] mode_record(int count, bit resilient, bit no_update = 1'b0);
+    return {1'b1, 3'd0, 23'd0, no_update, resilient, count[2:0]};
   endfunction
 
   function automatic logic [31:0] prob_record(bit update, int address, int value);
@@ -166,6 +166,14 @@ package tenc_stim_pkg;
     end
   endfunction
 
+  // A run of one token in one context, dealt to the partitions in turn.
+  function automatic void context_tokens(ref logic [31:0] records [$], input int block_type, input int band,
+                                         input int ctx, input int token, input int count);
+    /*verilator no_inline_task*/
+    for (int i = 0; i < count; i++)
+      records.push_back(token_record(block_type, band, ctx, token, 0, 1'b0, i % 4));
+  endfunction
+
   // DCT_EOB tokens taken in turn from the 66 contexts that can hold one, so
   // that neighbouring tokens never share a probability word.
   function automatic void eob_tokens(ref logic [31:0] records [$], input int count, input int first,
diff --git a/tb/tenc_tb.sv b/tb/tenc_tb.sv
--- a/tb/tenc_tb.sv
+++ b/tb/tenc_tb.sv
@@ -1200,6 +1200,380 @@ module tenc_tb;
     wait_done();
   endtask
 
+  // NO-UPDATE RUNS
+  // Every frame of these runs with tokens carries 100 tokens in context 1 of
+  // chroma band 7, all ZERO while node 0 of that context is at 128 or above and
+  // all DCT_EOB while it is below. Each moves the node to the other end of its
+  // range and saves more than three update costs, so a frame without the
+  // no-update bit always updates something, with the resilient bit set or not.
+  bit flip_high = 1'b1;
+
+  task automatic flip_tokens(ref logic [31:0] records [$], input bit no_update);
+    context_tokens(records, 2, 7, 1, flip_high ? 1 : 0, 100);
+    if (!no_update)
+      flip_high = !flip_high;
+  endtask
+
+  task automatic flip_frame(int rows, int columns, int end_percent, bit no_update);
+    logic [31:0] records [$];
+    frame_tokens(records, rows, columns, end_percent);
+    flip_tokens(records, no_update);
+    records.push_back(frame_end_record());
+    queue_records(records);
+  endtask
+
+  // The model must have given the frame the mode that the run meant, and the
+  // frame must reach its case: entries held back with the bit, updates without.
+  function automatic void check_frame_mode(int id, bit no_update, int parts);
+    $display("frame %0d: no update %b, %0d partitions, %0d entries updated, %0d held back", id, frame_no_update[id],
+             frame_parts[id], updated_entries[id], withheld_entries[id]);
+    if (frame_no_update[id] != no_update || frame_parts[id] != parts)
+      fail($sformatf("stimulus: frame %0d took no update %b and %0d partitions, meant %b and %0d", id,
+                     frame_no_update[id], frame_parts[id], no_update, parts));
+    else if (no_update ? withheld_entries[id] == 0 : updated_entries[id] == 0)
+      fail($sformatf("stimulus: frame %0d changes nothing that the bit decides", id));
+  endfunction
+
+  // Margin contexts: node n of context k (n = k mod 11) gets 41 tokens on its
+  // 0 branch and 77 on its 1 branch. At a flat table of 128 they save 2,052,
+  // against an update cost of 2,048 at u = 128 and 2,054 at u = 129, so the
+  // node updates for k below 11 and not for the others (u = 129), and the
+  // lowest bit of every update probability decides.
+  function automatic int margin_context(int k);
+    return (1 + k / 16) * 24 + ((k / 2) % 8) * 3 + 1 + k % 2;
+  endfunction
+
+  function automatic void margin_tokens(ref logic [31:0] records [$]);
+    int zero_token [11] = '{0, 1, 2, 3, 3, 4, 6, 6, 8, 8, 10};
+    int one_token [11] = '{1, 2, 3, 6, 4, 5, 8, 7, 10, 9, 11};
+    int index;
+    for (int k = 0; k < 22; k++) begin
+      index = margin_context(k);
+      context_tokens(records, index / 24, (index / 3) % 8, index % 3, zero_token[k % 11], 41);
+      context_tokens(records, index / 24, (index / 3) % 8, index % 3, one_token[k % 11], 77);
+    end
+  endfunction
+
+  // The every-node frame at update probability 1 with the bit set, then the
+  // same tokens without it. The second frame must decide from the tables that
+  // the first left as they were, and the first may not hold the token port
+  // longer than the second. Each end of frame record waits until the frame
+  // before has been coded and the count pipelines have long been empty, so
+  // that both holds are the search alone. The margin contexts follow in the
+  // same pair of frames, with one more context (type 3, band 6, context 2)
+  // that reports node 6 as the second value of a word (q of 85 and 192 at
+  // u = 1 on nodes 0 and 6).
+  task automatic test_no_update_frame();
+    logic [31:0] records [$];
+    int first;
+    int bound;
+    int index;
+    int word;
+    start_block();
+    load_tables(2, 4);
+    first = next_frame;
+    every_node_tokens(records, 2, 3, 1);
+    send_record(mode_record(4, 1'b0, 1'b1));
+    queue_records(records);
+    wait_sent();
+    core_cycles(100);
+    send_record(frame_end_record());
+    send_record(mode_record(4, 1'b0, 1'b0));
+    queue_records(records);
+    wait_sent();
+    wait_coded(first);
+    core_cycles(100);
+    send_record(frame_end_record());
+    wait_done();
+
+    check_frame_mode(first, 1'b1, 4);
+    check_frame_mode(first + 1, 1'b0, 4);
+    if (report_words[first].size() != 96 || withheld_entries[first] < 500)
+      fail($sformatf("stimulus: no-update frame reports %0d words and holds back %0d entries",
+                     report_words[first].size(), withheld_entries[first]));
+    if (updated_entries[first + 1] != withheld_entries[first])
+      fail($sformatf("stimulus: the frame without the bit updates %0d entries, the frame with it held back %0d",
+                     updated_entries[first + 1], withheld_entries[first]));
+    bound = 1056 / SEARCH_LANES + 64;
+    $display("no update: token port held %0d cycles with the bit and %0d without it (bound %0d)", search_hold[first],
+             search_hold[first + 1], bound);
+    if (!predecessor_out[first] || !predecessor_out[first + 1])
+      fail("stimulus: a measured frame's predecessor was still coding at its end of frame");
+    if (search_hold[first] < 0 || search_hold[first] > bound || search_hold[first] > search_hold[first + 1])
+      fail($sformatf("token port held %0d cycles for the no-update frame, %0d for the same frame without the bit",
+                     search_hold[first], search_hold[first + 1]));
+
+    load_tables(2, 2);
+    for (int k = 11; k < 22; k++) begin
+      index = margin_context(k);
+      send_record(prob_record(1'b1, table_address(index / 24, (index / 3) % 8, index % 3, k % 11), 129));
+    end
+    send_record(prob_record(1'b1, table_address(3, 6, 2, 0), 1));
+    send_record(prob_record(1'b1, table_address(3, 6, 2, 6), 1));
+    records.delete();
+    margin_tokens(records);
+    context_tokens(records, 3, 6, 2, 0, 2);
+    context_tokens(records, 3, 6, 2, 6, 3);
+    context_tokens(records, 3, 6, 2, 8, 1);
+    records.push_back(frame_end_record());
+    send_record(mode_record(4, 1'b0, 1'b1));
+    queue_records(records);
+    send_record(mode_record(4, 1'b0, 1'b0));
+    queue_records(records);
+    wait_done();
+
+    check_frame_mode(first + 2, 1'b1, 4);
+    check_frame_mode(first + 3, 1'b0, 4);
+    if (updated_entries[first + 3] != withheld_entries[first + 2])
+      fail($sformatf("stimulus: the margin frame without the bit updates %0d entries, the frame with it held back %0d",
+                     updated_entries[first + 3], withheld_entries[first + 2]));
+    for (int k = 0; k < 22; k++) begin
+      word = report_words[first + 3][flag_word_index(first + 3, margin_context(k))];
+      if (word[k % 11] != (k < 11))
+        fail($sformatf("stimulus: margin context %0d has flags %h", k, word));
+    end
+    word = report_words[first + 3][flag_word_index(first + 3, 3 * 24 + 6 * 3 + 2) + 1];
+    if (word != {8'd192, 8'd85})
+      fail($sformatf("stimulus: node 6 reports %h as the second value", word));
+  endtask
+
+  // Back-to-back frames whose bit and partition count change from frame to
+  // frame. The refill of each frame is held until the next end of frame has
+  // been accepted, so that the next frame waits behind it in the frame queue.
+  task automatic test_no_update_alternate();
+    bit bits [8] = '{1, 0, 1, 1, 0, 0, 1, 0};
+    int parts [8] = '{4, 4, 2, 4, 1, 4, 4, 2};
+    int first;
+    int ends;
+    start_block();
+    flip_high = 1'b1;
+    first = next_frame;
+    ends = accepted_ends;
+    refill_hold = 1'b1;
+    for (int f = 0; f < 8; f++) begin
+      send_record(mode_record(parts[f], 1'b0, bits[f]));
+      flip_frame(2, 6, 70, bits[f]);
+    end
+    for (int f = 1; f < 8; f++) begin
+      while (accepted_ends < ends + f + 1)
+        @(posedge core_clk);
+      refill_hold = 1'b0;
+      wait_coded(first + f - 1);
+      refill_hold = 1'b1;
+    end
+    refill_hold = 1'b0;
+    wait_done();
+    for (int f = 0; f < 8; f++) begin
+      check_frame_mode(first + f, bits[f], parts[f]);
+      if (f > 0 && predecessor_out[first + f])
+        fail($sformatf("stimulus: frame %0d ended after its predecessor was coded", first + f));
+    end
+  endtask
+
+  // Mode records with a bad partition count are dropped with their bit, in
+  // both directions. The bit also follows the rest of the mode rule: unused
+  // payload bits and reserved opcodes change nothing, a malformed first token
+  // takes no mode, a mode record after the first token sets the next frame,
+  // and a frame without tokens leaves the pending mode as it was.
+  task automatic test_no_update_bad_count();
+    logic [31:0] records [$];
+    int bad [5] = '{0, 3, 5, 6, 7};
+    bit bits [8] = '{0, 1, 1, 0, 1, 0, 1, 1};
+    int parts [8] = '{4, 2, 4, 1, 4, 2, 4, 4};
+    int first;
+    start_block();
+    flip_high = 1'b1;
+    first = next_frame;
+
+    send_record(mode_record(4, 1'b0, 1'b0));
+    foreach (bad[i])
+      send_record(mode_record(bad[i], 1'b0, 1'b1));
+    flip_frame(2, 6, 70, 1'b0);
+    send_record(mode_record(2, 1'b0, 1'b1));
+    foreach (bad[i])
+      send_record(mode_record(bad[i], 1'b1, 1'b0));
+    flip_frame(2, 6, 70, 1'b1);
+
+    send_record(mode_record(4, 1'b0, 1'b1) | 32'h0fff_ffe0);
+    for (int opcode = 4; opcode < 8; opcode++)
+      send_record({1'b1, 3'(opcode), 28'h000_0011});
+    flip_frame(2, 6, 70, 1'b1);
+
+    send_record(mode_record(4, 1'b0, 1'b1));
+    send_record(token_record(0, 0, 1, 2, 0, 1'b0, 1));
+    send_record(mode_record(1, 1'b0, 1'b0));
+    flip_frame(2, 6, 70, 1'b0);
+
+    send_record(mode_record(4, 1'b0, 1'b1));
+    frame_tokens(records, 2, 6, 70);
+    flip_tokens(records, 1'b1);
+    for (int i = 0; i < records.size(); i++) begin
+      send_record(records[i]);
+      if (i == 0)
+        send_record(mode_record(2, 1'b0, 1'b0));
+    end
+    send_record(frame_end_record());
+    flip_frame(2, 6, 70, 1'b0);
+
+    send_record(mode_record(4, 1'b0, 1'b1));
+    send_record(frame_end_record());
+    flip_frame(2, 6, 70, 1'b1);
+    wait_done();
+    for (int f = 0; f < 8; f++)
+      if (f == 6) begin
+        if (frame_no_update[first + f] != 1'b1 || frame_tokens_total[first + f] != 0)
+          fail("stimulus: the frame without tokens");
+      end
+      else
+        check_frame_mode(first + f, bits[f], parts[f]);
+  endtask
+
+  // Core resets in mid-frame with the bit set. After the first two the first
+  // record is a mode record, accepted in the first ready cycle, with the bit
+  // set and then clear. After the third the frame gets no mode record, so it
+  // must find the bit clear and one partition. The next reset comes one cycle
+  // after the end of frame of a no-update frame. A fabric reset alone, last,
+  // must leave the bit of the next frame as it was.
+  task automatic test_no_update_core_reset();
+    int ids [$];
+    int ends;
+    start_block();
+    flip_high = 1'b1;
+    send_record(mode_record(4, 1'b0, 1'b1));
+    flip_frame(2, 6, 70, 1'b1);
+    wait_done();
+    ids.push_back(next_frame - 1);
+
+    for (int round = 0; round < 3; round++) begin
+      send_record(mode_record(4, 1'b0, 1'b1));
+      send_frame(4, 6, 70, 1'b0);
+      core_cycles(60);
+      if (!frame_open)
+        fail("stimulus: no frame open at the core reset");
+      core_reset_pulse(12);
+      if (round < 2)
+        send_record(mode_record(round == 0 ? 2 : 4, 1'b0, round == 0));
+      load_tables(0, 3);
+      flip_high = 1'b1;
+      flip_frame(2, 6, 70, round == 0);
+      wait_done();
+      ids.push_back(next_frame - 1);
+    end
+
+    send_record(mode_record(4, 1'b0, 1'b1));
+    ends = accepted_ends;
+    flip_frame(2, 4, 70, 1'b1);
+    while (accepted_ends == ends)
+      @(posedge core_clk);
+    core_cycles(1);
+    core_reset_pulse(8);
+    send_record(mode_record(4, 1'b0, 1'b0));
+    load_tables(0, 3);
+    flip_high = 1'b1;
+    flip_frame(2, 6, 70, 1'b0);
+    wait_done();
+    ids.push_back(next_frame - 1);
+
+    send_record(mode_record(2, 1'b0, 1'b1));
+    wait_sent();
+    fabric_reset_pulse(8);
+    load_tables(0, -1);
+    flip_high = 1'b1;
+    flip_frame(2, 6, 70, 1'b1);
+    wait_done();
+    ids.push_back(next_frame - 1);
+
+    check_frame_mode(ids[0], 1'b1, 4);
+    check_frame_mode(ids[1], 1'b1, 2);
+    check_frame_mode(ids[2], 1'b0, 4);
+    check_frame_mode(ids[3], 1'b0, 1);
+    check_frame_mode(ids[4], 1'b0, 4);
+    check_frame_mode(ids[5], 1'b1, 2);
+  endtask
+
+  // Random frames and mode records: partition count, both bits and the
+  // unused payload bits drawn afresh, dropped mode records, mode records after
+  // a frame's first token, frames without tokens, frames back to back and
+  // frames that start from an idle block, with light stalls on every port.
+  // The first four frames have tokens and the bit set, clear, set and clear.
+  task automatic test_no_update_random();
+    logic [31:0] records [$];
+    logic [31:0] mode;
+    int counts [3] = '{1, 2, 4};
+    int pending_parts;
+    bit pending_bit;
+    bit bits [$];
+    int parts [$];
+    bit empty [$];
+    int first;
+    int set_frames;
+    int clear_frames;
+    part_stall_percent = 10;
+    hdr_stall_percent = 10;
+    spill_stall_percent = 10;
+    refill_order = 2;
+    start_block();
+    flip_high = 1'b1;
+    first = next_frame;
+    pending_parts = 4;
+    pending_bit = 1'b0;
+    for (int f = 0; f < 16; f++) begin
+      if (f < 4 || $urandom_range(0, 99) < 70) begin
+        mode = {1'b1, 3'd0, 23'($urandom), 2'($urandom), 3'(counts[$urandom_range(0, 2)])};
+        if (f < 4)
+          mode[4] = !f[0];
+        send_record(mode);
+        pending_parts = mode[2:0];
+        pending_bit = mode[4];
+      end
+      if ($urandom_range(0, 99) < 20)
+        send_record({1'b1, 3'd0, 23'($urandom), 2'($urandom), 3'(bad_count())});
+      if ($urandom_range(0, 99) < 30)
+        wait_done();
+      bits.push_back(pending_bit);
+      parts.push_back(pending_parts);
+      empty.push_back(f >= 4 && $urandom_range(0, 99) < 10);
+      if (empty[f]) begin
+        send_record(frame_end_record());
+        continue;
+      end
+      records.delete();
+      frame_tokens(records, $urandom_range(1, 4), $urandom_range(2, 6), $urandom_range(60, 80));
+      flip_tokens(records, pending_bit);
+      for (int i = 0; i < records.size(); i++) begin
+        send_record(records[i]);
+        if (i == 0 && $urandom_range(0, 99) < 25) begin
+          mode = {1'b1, 3'd0, 23'($urandom), 2'($urandom), 3'(counts[$urandom_range(0, 2)])};
+          send_record(mode);
+          pending_parts = mode[2:0];
+          pending_bit = mode[4];
+        end
+      end
+      send_record(frame_end_record());
+    end
+    wait_done();
+    set_frames = 0;
+    clear_frames = 0;
+    for (int f = 0; f < 16; f++)
+      if (empty[f]) begin
+        if (frame_no_update[first + f] != bits[f] || frame_tokens_total[first + f] != 0)
+          fail($sformatf("stimulus: frame %0d without tokens", first + f));
+      end
+      else begin
+        check_frame_mode(first + f, bits[f], parts[f]);
+        if (bits[f])
+          set_frames++;
+        else
+          clear_frames++;
+      end
+    $display("no update random: %0d frames with the bit, %0d without", set_frames, clear_frames);
+  endtask
+
+  function automatic int bad_count();
+    int values [5] = '{0, 3, 5, 6, 7};
+    return values[$urandom_range(0, 4)];
+  endfunction
+
   // WATCHDOG
   initial begin
     #4ms;
@@ -1228,15 +1602,40 @@ module tenc_tb;
   endfunction
 
   // MAIN
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if ($value$plusargs("seed=%d", seed))
-      void'($urandom(seed));
-    start();
-    if (self_check() != 0)
-      fail("reference model self-check");
-    case (test_name)
+  // A run may name several tests, separated by commas. Each test after the
+  // first starts from the default traffic knobs and a reset of the whole
+  // block, which its own start_block gives.
+  function automatic void split_tests(string list, ref string names [$]);
+    int head;
+    head = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(head, i - 1));
+        head = i + 1;
+      end
+  endfunction
+
+  task automatic prepare_next_test();
+    token_gap_percent = 5;
+    burst_length = 64;
+    pause_tokens = 1'b0;
+    part_stall_percent = 0;
+    part_block_percent = 0;
+    hdr_stall_percent = 0;
+    spill_stall_percent = 0;
+    spill_hold = 1'b0;
+    hdr_pattern = 0;
+    refill_order = 0;
+    refill_hold = 1'b0;
+    refill_only = -1;
+    refill_budget = -1;
+    paired_frame = -1;
+    core_reset();
+    @(negedge core_clk);
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "key_frame": test_key_frame();
       "refill_serial": test_refill(1);
@@ -1246,7 +1645,12 @@ module tenc_tb;
       "every_node": test_every_node();
       "malformed": test_malformed();
       "stalls": test_stalls();
-      default: fail({"unknown test ", test_name});
+      "no_update_frame": test_no_update_frame();
+      "no_update_alternate": test_no_update_alternate();
+      "no_update_bad_count": test_no_update_bad_count();
+      "no_update_core_reset": test_no_update_core_reset();
+      "no_update_random": test_no_update_random();
+      default: fail({"unknown test ", name});
     endcase
     core_cycles(20);
     if (abort_expected)
@@ -1254,6 +1658,23 @@ module tenc_tb;
     for (int p = 0; p < 4; p++)
       if (spill_pending(p) > 0)
         fail($sformatf("%0d spill beats on TDEST %0d never arrived", spill_pending(p), p));
+  endtask
+
+  initial begin
+    string names [$];
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    if ($value$plusargs("seed=%d", seed))
+      void'($urandom(seed));
+    start();
+    if (self_check() != 0)
+      fail("reference model self-check");
+    split_tests(test_name, names);
+    foreach (names[i]) begin
+      if (i > 0)
+        prepare_next_test();
+      run_test(names[i]);
+    end
     for (int id = 0; id < next_frame; id++)
       $display("frame %0d: %0d partitions, %0d tokens, %0d bools, aborted %b, caught in flight %b, dropped %b, report %0d words",
                id, frame_parts[id], frame_tokens_total[id], frame_bools[id], frame_aborted[id], lenient[id], dropped[id],
