// Reference model of the token encoder, taken from the specification alone.
package tenc_model_pkg;

  import tenc_pkg::*;

  // SIZES
  localparam int ENTRIES = 1056;
  localparam int MAX_FRAMES = 48;
  localparam int MAX_TOKENS = 16384;
  localparam int MAX_BYTES = 16384;
  localparam int SPILL_DEPTH = 4096;
  localparam logic [15:0] ABORT_WORD = 16'h8000;

  // COST TABLE
  int cost_table [256];

  function automatic void build_cost_table();
    real bits;
    cost_table[0] = 0;
    for (int p = 1; p < 256; p++) begin
      bits = 256.0 * $ln(256.0 / p) / $ln(2.0);
      cost_table[p] = $rtoi($floor(bits + 0.5));
    end
  endfunction

  // PROBABILITY TABLES
  logic [7:0] coef_prob [ENTRIES];
  logic [7:0] update_prob [ENTRIES];
  bit coef_known [ENTRIES];
  bit update_known [ENTRIES];

  function automatic int entry(int block_type, int band, int ctx, int node);
    return ((block_type * 8 + band) * 3 + ctx) * 11 + node;
  endfunction

  function automatic bit skip_context(int block_type, int band, int ctx);
    return skips_eob(block_type[1:0], band[2:0], ctx[1:0]);
  endfunction

  // MODE AND FRAME STATE
  // Per-partition stores are fixed arrays with counts, because Verilator
  // 5.046 loses push_back calls on elements of arrays of queues in loops.
  int mode_count;
  bit mode_resilient;
  bit frame_open;
  int frame_id;
  int next_frame;
  bit ingest_aborted;
  int unsigned counts [4][8][3][12];
  logic [31:0] partition_tokens [4][MAX_TOKENS];
  int token_count [4];
  logic [15:0] spill_units [4][4];
  int unit_count [4];

  // PER-FRAME RESULTS
  int frame_parts [MAX_FRAMES];
  bit frame_aborted [MAX_FRAMES];
  int frame_bools [MAX_FRAMES];
  int frame_tokens_total [MAX_FRAMES];
  logic [15:0] report_words [MAX_FRAMES][$];
  logic [7:0] expected_bytes [MAX_FRAMES][4][MAX_BYTES];
  int expected_length [MAX_FRAMES][4];

  // QUEUES READ BY THE TESTBENCH
  int opened_frames [$];
  int closed_frames [$];
  logic [63:0] spill_data [4][SPILL_DEPTH];
  bit spill_last [4][SPILL_DEPTH];
  int spill_frame [4][SPILL_DEPTH];
  int spill_head [4];
  int spill_tail [4];
  int dropped_records;

  // EXTRA BIT PROBABILITIES
  function automatic int extra_length(int token);
    case (token)
      6: return 1;
      7: return 2;
      8: return 3;
      9: return 4;
      10: return 5;
      11: return 11;
      default: return 0;
    endcase
  endfunction

  function automatic int extra_prob(int token, int index);
    int cat1 [1] = '{159};
    int cat2 [2] = '{165, 145};
    int cat3 [3] = '{173, 148, 140};
    int cat4 [4] = '{176, 155, 140, 135};
    int cat5 [5] = '{180, 157, 141, 134, 130};
    int cat6 [11] = '{254, 254, 243, 230, 196, 177, 153, 140, 133, 130, 129};
    case (token)
      6: return cat1[index];
      7: return cat2[index];
      8: return cat3[index];
      9: return cat4[index];
      10: return cat5[index];
      default: return cat6[index];
    endcase
  endfunction

  // BOOLEAN ENCODER (RFC 6386 section 7.3)
  logic [31:0] enc_range;
  logic [31:0] enc_bottom;
  int enc_bit_count;
  logic [7:0] enc_out [$];
  int enc_bools;

  function automatic void init_bool_encoder();
    enc_range = 255;
    enc_bottom = 0;
    enc_bit_count = 24;
    enc_out.delete();
    enc_bools = 0;
  endfunction

  function automatic void add_one_to_output();
    int index;
    index = enc_out.size() - 1;
    while (index >= 0 && enc_out[index] == 8'hff) begin
      enc_out[index] = 8'h00;
      index--;
    end
    if (index >= 0)
      enc_out[index] = enc_out[index] + 8'd1;
  endfunction

  function automatic void write_bool(int prob, bit value);
    logic [31:0] split;
    split = 1 + (((enc_range - 1) * prob) >> 8);
    if (value) begin
      enc_bottom = enc_bottom + split;
      enc_range = enc_range - split;
    end
    else
      enc_range = split;
    while (enc_range < 128) begin
      enc_range = enc_range << 1;
      if (enc_bottom[31])
        add_one_to_output();
      enc_bottom = enc_bottom << 1;
      enc_bit_count--;
      if (enc_bit_count == 0) begin
        enc_out.push_back(enc_bottom[31:24]);
        enc_bottom = enc_bottom & 32'h00ff_ffff;
        enc_bit_count = 8;
      end
    end
    enc_bools++;
  endfunction

  function automatic void flush_bool_encoder();
    int c;
    logic [31:0] v;
    c = enc_bit_count;
    v = enc_bottom;
    if ((v & (32'd1 << (32 - c))) != 0)
      add_one_to_output();
    v = v << (c & 7);
    c = c >> 3;
    while (--c >= 0)
      v = v << 8;
    c = 4;
    while (--c >= 0) begin
      enc_out.push_back(v[31:24]);
      v = v << 8;
    end
  endfunction

  // TOKEN TO BOOLS
  function automatic void code_token(logic [31:0] record);
    int block_type;
    int band;
    int ctx;
    int token;
    int base;
    int length;
    block_type = record[30:29];
    band = record[28:26];
    ctx = record[25:24];
    token = record[23:20];
    base = entry(block_type, band, ctx, 0);

    if (!skip_context(block_type, band, ctx))
      write_bool(coef_prob[base], token != 0);
    if (token == 0)
      return;
    write_bool(coef_prob[base + 1], token != 1);
    if (token == 1)
      return;
    write_bool(coef_prob[base + 2], token != 2);
    if (token > 2) begin
      write_bool(coef_prob[base + 3], token >= 6);
      if (token < 6) begin
        write_bool(coef_prob[base + 4], token != 3);
        if (token != 3)
          write_bool(coef_prob[base + 5], token == 5);
      end
      else begin
        write_bool(coef_prob[base + 6], token >= 8);
        if (token < 8)
          write_bool(coef_prob[base + 7], token == 7);
        else begin
          write_bool(coef_prob[base + 8], token >= 10);
          if (token < 10)
            write_bool(coef_prob[base + 9], token == 9);
          else
            write_bool(coef_prob[base + 10], token == 11);
        end
      end
    end

    length = extra_length(token);
    for (int i = 0; i < length; i++)
      write_bool(extra_prob(token, i), record[9 + length - 1 - i]);

    write_bool(128, record[8]);
  endfunction

  // BRANCH COUNTS
  function automatic void branch_counts(int block_type, int band, int ctx, int node,
                                        output longint c0, output longint c1);
    longint n [12];
    for (int t = 0; t < 12; t++)
      n[t] = counts[block_type][band][ctx][t];
    case (node)
      0: begin
        c0 = n[0];
        c1 = n[1] + n[2] + n[3] + n[4] + n[5] + n[6] + n[7] + n[8] + n[9] + n[10] + n[11];
      end
      1: begin
        c0 = n[1];
        c1 = n[2] + n[3] + n[4] + n[5] + n[6] + n[7] + n[8] + n[9] + n[10] + n[11];
      end
      2: begin
        c0 = n[2];
        c1 = n[3] + n[4] + n[5] + n[6] + n[7] + n[8] + n[9] + n[10] + n[11];
      end
      3: begin
        c0 = n[3] + n[4] + n[5];
        c1 = n[6] + n[7] + n[8] + n[9] + n[10] + n[11];
      end
      4: begin
        c0 = n[3];
        c1 = n[4] + n[5];
      end
      5: begin
        c0 = n[4];
        c1 = n[5];
      end
      6: begin
        c0 = n[6] + n[7];
        c1 = n[8] + n[9] + n[10] + n[11];
      end
      7: begin
        c0 = n[6];
        c1 = n[7];
      end
      8: begin
        c0 = n[8] + n[9];
        c1 = n[10] + n[11];
      end
      9: begin
        c0 = n[8];
        c1 = n[9];
      end
      default: begin
        c0 = n[10];
        c1 = n[11];
      end
    endcase
    if (node == 0 && skip_context(block_type, band, ctx)) begin
      c0 = 0;
      c1 = 0;
    end
    if (c0 > 64'hff_ffff)
      c0 = 64'hff_ffff;
    if (c1 > 64'hff_ffff)
      c1 = 64'hff_ffff;
  endfunction

  function automatic int new_probability(longint c0, longint c1, int old);

    /*verilator no_inline_task*/
    longint total;
    longint q;
    total = c0 + c1;
    if (total == 0)
      return old;
    q = (256 * c0 + total / 2) / total;
    if (q < 1)
      q = 1;
    if (q > 255)
      q = 255;
    return int'(q);
  endfunction

  function automatic bit decide(longint c0, longint c1, int old, int fresh, int update);
    longint savings;
    longint update_cost;
    savings = c0 * (cost_table[old] - cost_table[fresh]) + c1 * (cost_table[256 - old] - cost_table[256 - fresh]);
    update_cost = 2048 + cost_table[256 - update] - cost_table[update];
    return savings > update_cost;
  endfunction

  // SEARCH AND REPORT
  function automatic void search_frame(int slot);
    longint c0;
    longint c1;
    int old;
    int fresh;
    logic [10:0] flags;
    logic [15:0] value_words [6];
    int value_count;
    int e;
    int block_type;
    int band;
    int ctx;
    logic [15:0] words [$];

    // contexts in bitstream order
    for (int context_index = 0; context_index < 96; context_index++) begin
      block_type = context_index / 24;
      band = (context_index / 3) % 8;
      ctx = context_index % 3;
      flags = '0;
      value_count = 0;
      value_words = '{default: 16'd0};
      for (int node = 0; node < 11; node++) begin
        e = entry(block_type, band, ctx, node);
        if (!coef_known[e] || !update_known[e])
          $fatal(1, "MODEL table entry %0d searched before it was loaded", e);
        branch_counts(block_type, band, ctx, node, c0, c1);
        old = coef_prob[e];
        fresh = new_probability(c0, c1, old);
        if (decide(c0, c1, old, fresh, update_prob[e])) begin
          flags[node] = 1'b1;
          value_words[value_count / 2][8 * (value_count % 2) +: 8] = fresh[7:0];
          value_count++;
          coef_prob[e] = fresh[7:0];
        end
      end
      words.push_back({5'd0, flags});
      for (int k = 0; k < 6; k++)
        if (2 * k < value_count)
          words.push_back(value_words[k]);
    end
    report_words[slot] = words;
  endfunction

  // Index of the flag word of a context in a report
  function automatic int flag_word_index(int slot, int context_index);
    int index;
    index = 0;
    for (int k = 0; k < context_index; k++)
      index += 1 + ($countones(report_words[slot][index][10:0]) + 1) / 2;
    return index;
  endfunction

  // SPILL UNITS AND BEATS
  function automatic void push_beat(int partition, bit last);
    int slot;
    slot = spill_tail[partition] % SPILL_DEPTH;
    spill_data[partition][slot] = {spill_units[partition][3], spill_units[partition][2],
                                   spill_units[partition][1], spill_units[partition][0]};
    spill_last[partition][slot] = last;
    spill_frame[partition][slot] = frame_id;
    spill_tail[partition] = spill_tail[partition] + 1;
    unit_count[partition] = 0;
  endfunction

  function automatic void push_unit(int partition, logic [15:0] unit);
    spill_units[partition][unit_count[partition]] = unit;
    unit_count[partition] = unit_count[partition] + 1;
    if (unit_count[partition] == 4)
      push_beat(partition, 1'b0);
  endfunction

  function automatic void close_spill(int partition);
    logic [1:0] part_bits;
    part_bits = partition[1:0];
    spill_units[partition][unit_count[partition]] = {3'b111, 11'd0, part_bits};
    for (int k = 1; k < 4; k++)
      if (k > unit_count[partition])
        spill_units[partition][k] = {3'b110, 11'd0, part_bits};
    push_beat(partition, 1'b1);
  endfunction

  function automatic int spill_pending(int partition);
    return spill_tail[partition] - spill_head[partition];
  endfunction

  function automatic void spill_pop(int partition);
    spill_head[partition] = spill_head[partition] + 1;
  endfunction

  function automatic logic [15:0] token_unit(logic [31:0] record, int partition, bit extension);
    return {1'b0, extension, record[30:29], record[28:26], record[25:24], record[23:20], record[8], partition[1:0]};
  endfunction

  function automatic logic [15:0] extension_unit(logic [31:0] record, int partition);
    logic [10:0] extra;
    int length;
    length = extra_length(record[23:20]);
    extra = record[19:9] & ((11'd1 << length) - 11'd1);
    return {3'b100, extra, partition[1:0]};
  endfunction

  // MALFORMED RECORDS
  function automatic bit malformed(logic [31:0] record);
    /*verilator no_inline_task*/
    int block_type;
    int band;
    int ctx;
    int token;
    if (!record[31]) begin
      block_type = record[30:29];
      band = record[28:26];
      ctx = record[25:24];
      token = record[23:20];
      if (ctx == 3 || token > 11)
        return 1'b1;
      if (block_type == 0 && band == 0)
        return 1'b1;
      return token == 0 && skip_context(block_type, band, ctx);
    end
    case (record[30:28])
      3'd0: return !(record[2:0] == 3'd1 || record[2:0] == 3'd2 || record[2:0] == 3'd4);
      3'd1, 3'd2: return record[13:12] == 2'd3 || record[11:8] > 4'd10 || record[7:0] == 8'd0;
      3'd3: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // FRAME BOUNDARIES
  function automatic void open_frame();
    int slot;
    logic [15:0] empty_report [$];
    frame_open = 1'b1;
    frame_id = next_frame;
    next_frame++;
    if (frame_id >= MAX_FRAMES)
      $fatal(1, "MODEL more than %0d frames in one run", MAX_FRAMES);
    slot = frame_id;
    frame_parts[slot] = mode_count;
    frame_aborted[slot] = 1'b0;
    frame_bools[slot] = 0;
    frame_tokens_total[slot] = 0;
    report_words[slot] = empty_report;
    for (int p = 0; p < 4; p++) begin
      expected_length[slot][p] = 0;
      token_count[p] = 0;
      unit_count[p] = 0;
    end
    opened_frames.push_back(frame_id);
  endfunction

  function automatic void clear_counts();
    for (int index = 0; index < 1152; index++)
      counts[index / 288][(index / 36) % 8][(index / 12) % 3][index % 12] = 0;
  endfunction

  function automatic void close_frame();
    int slot;
    logic [15:0] abort_report [$];
    slot = frame_id;
    if (ingest_aborted) begin
      frame_aborted[slot] = 1'b1;
      abort_report.push_back(ABORT_WORD);
      report_words[slot] = abort_report;
    end
    else begin
      for (int p = 0; p < frame_parts[slot]; p++)
        close_spill(p);
      search_frame(slot);
      for (int p = 0; p < frame_parts[slot]; p++) begin
        init_bool_encoder();
        for (int i = 0; i < token_count[p]; i++)
          code_token(partition_tokens[p][i]);
        flush_bool_encoder();
        if (enc_out.size() > MAX_BYTES)
          $fatal(1, "MODEL partition longer than %0d bytes", MAX_BYTES);
        for (int i = 0; i < enc_out.size(); i++)
          expected_bytes[slot][p][i] = enc_out[i];
        expected_length[slot][p] = enc_out.size();
        frame_bools[slot] += enc_bools;
      end
    end
    clear_counts();
    for (int p = 0; p < 4; p++)
      token_count[p] = 0;
    frame_open = 1'b0;
    ingest_aborted = 1'b0;
    closed_frames.push_back(slot);
  endfunction

  // RECORD ACCEPTED AT THE TOKEN PORT
  function automatic void accept(logic [31:0] record);
    int partition;
    int address;
    if (malformed(record)) begin
      dropped_records++;
      return;
    end
    if (!record[31]) begin
      if (!frame_open)
        open_frame();
      counts[record[30:29]][record[28:26]][record[25:24]][record[23:20]]++;
      if (ingest_aborted)
        return;
      partition = record[7:6] & (frame_parts[frame_id] - 1);
      if (token_count[partition] >= MAX_TOKENS)
        $fatal(1, "MODEL more than %0d tokens in a partition", MAX_TOKENS);
      partition_tokens[partition][token_count[partition]] = record;
      token_count[partition] = token_count[partition] + 1;
      frame_tokens_total[frame_id]++;
      push_unit(partition, token_unit(record, partition, has_extra(record[23:20])));
      if (has_extra(record[23:20]))
        push_unit(partition, extension_unit(record, partition));
      return;
    end
    address = entry(record[18:17], record[16:14], record[13:12], record[11:8]);
    case (record[30:28])
      3'd0: begin
        mode_count = record[2:0];
        mode_resilient = record[3];
      end
      3'd1: begin
        coef_prob[address] = record[7:0];
        coef_known[address] = 1'b1;
      end
      3'd2: begin
        update_prob[address] = record[7:0];
        update_known[address] = 1'b1;
      end
      default: begin
        if (!frame_open)
          open_frame();
        close_frame();
      end
    endcase
  endfunction

  // RESETS
  // Beats already expected stay queued, because the spill side can still
  // send some after a core reset; the testbench drops them by frame.
  function automatic void clear_spill();
    for (int p = 0; p < 4; p++)
      unit_count[p] = 0;
  endfunction

  function automatic void drop_spill_before(int first_frame);
    for (int p = 0; p < 4; p++)
      while (spill_head[p] < spill_tail[p] && spill_frame[p][spill_head[p] % SPILL_DEPTH] < first_frame)
        spill_head[p] = spill_head[p] + 1;
  endfunction

  function automatic void core_reset();
    frame_open = 1'b0;
    ingest_aborted = 1'b0;
    clear_counts();
    for (int p = 0; p < 4; p++)
      token_count[p] = 0;
    clear_spill();
    for (int e = 0; e < ENTRIES; e++) begin
      coef_known[e] = 1'b0;
      update_known[e] = 1'b0;
    end
  endfunction

  // The searches of frames caught by a fabric reset may or may not have run,
  // so the coefficient table is marked unknown until it is loaded again.
  function automatic void fabric_reset();
    if (frame_open)
      ingest_aborted = 1'b1;
    for (int p = 0; p < 4; p++)
      token_count[p] = 0;
    clear_spill();
    for (int e = 0; e < ENTRIES; e++)
      coef_known[e] = 1'b0;
  endfunction

  function automatic void start();
    build_cost_table();
    mode_count = 4;
    mode_resilient = 1'b0;
    next_frame = 0;
    dropped_records = 0;
    for (int p = 0; p < 4; p++) begin
      spill_head[p] = 0;
      spill_tail[p] = 0;
    end
    core_reset();
  endfunction

  // MODEL SELF-CHECK
  function automatic int self_check();
    int errors;
    logic [7:0] expected [$];
    errors = 0;
    if (cost_table[1] != 2048 || cost_table[128] != 256 || cost_table[255] != 1 || cost_table[64] != 512) begin
      $display("BENCH FAIL model cost table %0d %0d %0d %0d", cost_table[1], cost_table[128], cost_table[255], cost_table[64]);
      errors++;
    end

    // No bool: the flush writes four zero bytes.
    init_bool_encoder();
    flush_bool_encoder();
    expected = '{8'h00, 8'h00, 8'h00, 8'h00};
    if (enc_out != expected) begin
      $display("BENCH FAIL model empty partition");
      errors++;
    end

    // One 1 at 128: split 128, bottom 128, range 127, one shift gives
    // bottom 256 and 23 shifts to go; the flush shifts by 7 and two bytes,
    // so bottom ends as 0x8000_0000.
    init_bool_encoder();
    write_bool(128, 1'b1);
    flush_bool_encoder();
    expected = '{8'h80, 8'h00, 8'h00, 8'h00};
    if (enc_out != expected) begin
      $display("BENCH FAIL model one bool %p", enc_out);
      errors++;
    end

    // Eight 1 bits at 128: from the second bool on the range is 254 and the
    // split 127, so bottom goes 256, 766, 1786, ... 65026 (0xfe02) with 16
    // shifts to go, and the flush shifts it by two bytes.
    init_bool_encoder();
    for (int i = 0; i < 8; i++)
      write_bool(128, 1'b1);
    flush_bool_encoder();
    expected = '{8'hfe, 8'h02, 8'h00, 8'h00};
    if (enc_out != expected) begin
      $display("BENCH FAIL model eight bools %p", enc_out);
      errors++;
    end

    // A carry into written bytes: 0xff then a bool that crosses 2^32.
    init_bool_encoder();
    enc_out.push_back(8'h12);
    enc_out.push_back(8'hff);
    enc_bottom = 32'h8000_0000;
    enc_range = 128;
    enc_bit_count = 8;
    write_bool(1, 1'b0);
    expected = '{8'h13, 8'h00};
    if (enc_out != expected) begin
      $display("BENCH FAIL model carry %p", enc_out);
      errors++;
    end

    if (new_probability(3, 1, 77) != 192 || new_probability(0, 5, 77) != 1 || new_probability(0, 0, 77) != 77) begin
      $display("BENCH FAIL model new probability");
      errors++;
    end
    if (decide(0, 0, 128, 128, 1) || !decide(10, 0, 128, 255, 1) || decide(10, 0, 128, 255, 255)) begin
      $display("BENCH FAIL model decision");
      errors++;
    end
    return errors;
  endfunction

endpackage
