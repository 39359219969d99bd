// Unit testbench of the four boolean encoders and the partition port.
module tenc_coder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.3475 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ENCODER PORTS
  logic             code_start = 1'b0;
  logic             code_abort = 1'b0;
  logic [2:0]       code_count = 3'd4;
  logic             fabric_abort = 1'b0;
  logic [3:0]       partition_done;
  logic [3:0]       fill_valid;
  logic [3:0][31:0] fill_word;
  logic [3:0]       fill_pop;
  logic [3:0]       prob_request;
  logic [3:0][7:0]  prob_addr;
  logic [3:0]       prob_grant;
  logic [3:0][47:0] prob_data;
  logic [3:0]       prob_data_valid;
  logic [3:0]       word_valid;
  logic [3:0]       word_ready;
  logic [3:0][31:0] word_data;
  logic [3:0]       word_last;
  logic [3:0][1:0]  word_bytes;
  logic [3:0]       word_abort;

  // PARTITION PORT
  logic        part_valid;
  logic        part_ready = 1'b1;
  logic [31:0] part_data;
  logic [1:0]  part_id;
  logic        part_last;
  logic [1:0]  part_bytes;
  logic        part_abort;

  for (genvar k = 0; k < 4; k++) begin : g_encoder
    tenc_bool_encoder #(.INDEX(k)) u_encoder (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (1'b0),
      .code_start      (code_start),
      .code_abort      (code_abort),
      .code_count      (code_count),
      .fabric_abort    (fabric_abort),
      .partition_done  (partition_done[k]),
      .fill_valid      (fill_valid[k]),
      .fill_word       (fill_word[k]),
      .fill_pop        (fill_pop[k]),
      .prob_request    (prob_request[k]),
      .prob_addr       (prob_addr[k]),
      .prob_grant      (prob_grant[k]),
      .prob_data       (prob_data[k]),
      .prob_data_valid (prob_data_valid[k]),
      .word_valid      (word_valid[k]),
      .word_ready      (word_ready[k]),
      .word_data       (word_data[k]),
      .word_last       (word_last[k]),
      .word_bytes      (word_bytes[k]),
      .word_abort      (word_abort[k])
    );
  end

  tenc_output_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_bytes (word_bytes),
    .word_abort (word_abort),
    .part_valid (part_valid),
    .part_ready (part_ready),
    .part_data  (part_data),
    .part_id    (part_id),
    .part_last  (part_last),
    .part_bytes (part_bytes),
    .part_abort (part_abort)
  );

  // TEST SETTINGS
  int unsigned seed = 1;
  string       test_name = "random";
  int          fill_gap_percent = 20;
  int          grant_gap_percent = 20;
  int          ready_gap_percent = 20;
  int          busy_burst_permille = 0;   // long store stalls, as while the search owns the tables
  int          errors = 0;
  int          longest_run = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // PROBABILITY COPIES
  logic [47:0] copy_word [2][256];

  // REFERENCE BOOLEAN ENCODER
  // Transcribed from RFC 6386, section 7.3.
  bit [31:0] ref_range;
  bit [31:0] ref_bottom;
  int        ref_bit_count;
  byte unsigned ref_output [$];
  longint    ref_shifts;
  longint    ref_bools;
  int        byte_carries;               // carries into a byte already complete
  int        run_carries;                // the same, through a 0xff byte

  function automatic void ref_init();
    ref_range = 255;
    ref_bottom = 0;
    ref_bit_count = 24;
    ref_shifts = 0;
    ref_output.delete();
  endfunction

  function automatic void ref_add_one();
    int q = ref_output.size();
    q--;
    while (q >= 0 && ref_output[q] == 8'hff) begin
      ref_output[q] = 0;
      q--;
    end
    if (q < 0)
      $display("BENCH FAIL carry out of the first byte");
    else
      ref_output[q] = ref_output[q] + 1;
  endfunction

  function automatic void ref_write_bool(input int prob, input bit value);
    bit [31:0] split;
    split = 1 + (((ref_range - 1) * prob) >> 8);
    count_carry(split, value);
    if (value) begin
      ref_bottom += split;
      ref_range -= split;
    end else
      ref_range = split;
    while (ref_range < 128) begin
      ref_range <<= 1;
      if (ref_bottom & (32'd1 << 31))
        ref_add_one();
      ref_bottom <<= 1;
      ref_shifts++;
      ref_bit_count--;
      if (ref_bit_count == 0) begin
        ref_output.push_back(ref_bottom >> 24);
        ref_bottom &= (32'd1 << 24) - 1;
        ref_bit_count = 8;
      end
    end
    ref_bools++;
  endfunction

  // A byte is complete once the range has moved 8 bits below it.
  function automatic longint byte_boundary();
    int k = 8 + int'(ref_shifts % 8);
    return ((longint'(ref_bottom) >> k) + 1) << k;
  endfunction

  function automatic void count_carry(input bit [31:0] split, input bit value);
    int k = 8 + int'(ref_shifts % 8);
    longint boundary = byte_boundary();
    if (value && longint'(ref_bottom) + split >= boundary) begin
      byte_carries++;
      if (((ref_bottom >> k) & 32'hff) == 32'hff)
        run_carries++;
    end
  endfunction

  // Picks a free bit that keeps the interval across a byte boundary, which
  // builds 0xff bytes, and now and then crosses it to carry through them.
  function automatic bit steer_bit(input int prob);
    bit [31:0] split = 1 + (((ref_range - 1) * prob) >> 8);
    longint low = ref_bottom;
    longint boundary = byte_boundary();
    if (low + ref_range <= boundary)
      return 1'($urandom_range(1));
    if ($urandom_range(99) < 8)
      return low + split >= boundary;
    return low + split < boundary;
  endfunction

  function automatic void ref_flush();
    int c = ref_bit_count;
    bit [31:0] v = ref_bottom;
    if (v & (32'd1 << (32 - c)))
      ref_add_one();
    v <<= c & 7;
    c >>= 3;
    for (int i = 0; i < c; i++)
      v <<= 8;
    for (int i = 0; i < 4; i++) begin
      ref_output.push_back(v >> 24);
      v <<= 8;
    end
  endfunction

  // COEFFICIENT TOKEN TREE
  // Leaves are the negated token numbers of RFC 6386, section 13.2, where
  // dct_eob is 11 and DCT_0 is 0.
  int coeff_tree [22] = '{-11, 2, 0, 4, -1, 6, 8, 12, -2, 10, -3, -4, 14, 16, -5, -6, 18, 20, -7, -8, -9, -10};
  int cat_probs [6][11] = '{
    '{159, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{165, 145, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{173, 148, 140, 0, 0, 0, 0, 0, 0, 0, 0},
    '{176, 155, 140, 135, 0, 0, 0, 0, 0, 0, 0},
    '{180, 157, 141, 134, 130, 0, 0, 0, 0, 0, 0},
    '{254, 254, 243, 230, 196, 177, 153, 140, 133, 130, 129}};
  int cat_lengths [6] = '{1, 2, 3, 4, 5, 11};

  function automatic int rfc_token(input int token);
    return (token == 0) ? 11 : token - 1;
  endfunction

  // Walks up from the leaf to the first node, then reverses the path.
  function automatic void tree_path(input int first, input int leaf, output int nodes [$], output bit bits [$]);
    int entry = -1;
    nodes.delete();
    bits.delete();
    for (int i = 0; i < 22; i++)
      if (coeff_tree[i] <= 0 && -coeff_tree[i] == leaf)
        entry = i;
    while (entry >= 0) begin
      int pair = entry & ~1;
      nodes.push_front(entry >> 1);
      bits.push_front(entry & 1);
      entry = -1;
      if (pair != first)
        for (int i = 0; i < 22; i++)
          if (coeff_tree[i] == pair)
            entry = i;
    end
  endfunction

  function automatic bit skip_context(input int block_type, input int band, input int ctx);
    if (ctx != 0)
      return 0;
    return (block_type == 0) ? band > 1 : band > 0;
  endfunction

  function automatic int node_prob(input int copy, input int context_address, input int node);
    logic [47:0] word;
    word = copy_word[copy][{context_address[6:0], node >= 6}];
    return word[8 * (node >= 6 ? node - 6 : node) +: 8];
  endfunction

  // TOKEN {type, band, ctx, token, extra, sign}
  typedef struct {
    int block_type;
    int band;
    int ctx;
    int token;
    bit [10:0] extra;
    bit sign;
  } token_t;

  function automatic void ref_token(input int copy, inout token_t t, input bit steer);
    int nodes [$];
    bit bits [$];
    int context_address = t.block_type * 32 + t.band * 4 + t.ctx;
    tree_path(skip_context(t.block_type, t.band, t.ctx) ? 2 : 0, rfc_token(t.token), nodes, bits);
    foreach (nodes[i])
      ref_write_bool(node_prob(copy, context_address, nodes[i]), bits[i]);
    if (t.token >= 6) begin
      int cat = t.token - 6;
      for (int i = 0; i < cat_lengths[cat]; i++) begin
        int position = cat_lengths[cat] - 1 - i;
        if (steer)
          t.extra[position] = steer_bit(cat_probs[cat][i]);
        ref_write_bool(cat_probs[cat][i], t.extra[position]);
      end
    end
    if (t.token >= 2) begin
      if (steer)
        t.sign = steer_bit(128);
      ref_write_bool(128, t.sign);
    end
  endfunction

  // TOKEN MIXES
  typedef enum {MIX_ALL, MIX_INTER, MIX_LARGE, MIX_SHORT, MIX_ZERO_RUN} mix_t;

  function automatic token_t random_token(input mix_t mix);
    token_t t;
    int draw;
    t.block_type = $urandom_range(3);
    t.band = (t.block_type == 0) ? $urandom_range(7, 1) : $urandom_range(7);
    t.ctx = $urandom_range(2);
    draw = $urandom_range(99);
    case (mix)
      MIX_ALL:   t.token = $urandom_range(11);
      MIX_LARGE: t.token = (draw < 60) ? 11 : $urandom_range(11, 2);
      MIX_SHORT: t.token = $urandom_range(1);
      MIX_ZERO_RUN: begin
        t.block_type = 1;
        t.band = 6;
        t.ctx = 0;
        t.token = 1;
      end
      default: begin
        if (draw < 22) t.token = 0;
        else if (draw < 52) t.token = 1;
        else if (draw < 80) t.token = 2;
        else if (draw < 88) t.token = 3;
        else if (draw < 94) t.token = $urandom_range(5, 4);
        else t.token = $urandom_range(11, 6);
      end
    endcase
    if (t.token == 0 && skip_context(t.block_type, t.band, t.ctx))
      t.ctx = 1;
    t.extra = (t.token >= 6) ? $urandom_range((1 << cat_lengths[t.token - 6]) - 1) : 0;
    t.sign = $urandom_range(1);
    return t;
  endfunction

  // REGIONS
  logic [31:0] region [4][$];
  int          region_popped [4];
  int          region_end_word [4];       // word of the last end unit queued
  logic [15:0] unit_buffer [4][$];

  function automatic void put_unit(input int k, input logic [15:0] unit_value);
    unit_buffer[k].push_back(unit_value);
    if (unit_buffer[k].size() == 4) begin
      region[k].push_back({unit_buffer[k][1], unit_buffer[k][0]});
      region[k].push_back({unit_buffer[k][3], unit_buffer[k][2]});
      unit_buffer[k].delete();
    end
  endfunction

  function automatic void put_token(input int k, input token_t t, input bit with_pad);
    logic [15:0] unit_value;
    if (with_pad)
      put_unit(k, {3'b110, 11'd0, 2'(k)});
    unit_value = {1'b0, t.token >= 6, 2'(t.block_type), 3'(t.band), 2'(t.ctx), 4'(t.token), t.sign, 2'(k)};
    put_unit(k, unit_value);
    if (t.token >= 6)
      put_unit(k, {2'b10, 1'b0, 11'(t.extra), 2'(k)});
  endfunction

  function automatic void put_end(input int k, input bit abort_flag);
    int end_position = region[k].size() + unit_buffer[k].size() / 2;
    put_unit(k, {3'b111, 10'd0, abort_flag, 2'(k)});
    while (unit_buffer[k].size() != 0)
      put_unit(k, {3'b110, 11'd0, 2'(k)});
    region_end_word[k] = end_position;
  endfunction

  // Head word shown from a register, as at the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        fill_valid[k]    <= 1'b0;
        fill_word[k]     <= 32'd0;
        region_popped[k] <= 0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        int next_index;
        next_index = region_popped[k] + (fill_pop[k] ? 1 : 0);
        if (fill_pop[k] && !fill_valid[k])
          fail($sformatf("encoder %0d popped an empty region", k));
        region_popped[k] <= next_index;
        if (next_index < region[k].size() && $urandom_range(99) >= fill_gap_percent) begin
          fill_valid[k] <= 1'b1;
          fill_word[k]  <= region[k][next_index];
        end else begin
          fill_valid[k] <= 1'b0;
          fill_word[k]  <= $urandom();
        end
      end
    end
  end

  // PROBABILITY STORE
  // Copy c serves encoders c and c + 2, one grant a cycle, round robin.
  logic [1:0] store_turn;
  logic [1:0] store_busy;
  int         busy_left [2];
  logic [3:0] read_valid1;
  logic [3:0][7:0] read_addr1;

  always_comb begin
    prob_grant = 4'd0;
    for (int c = 0; c < 2; c++) begin
      if (!store_busy[c]) begin
        if (prob_request[c] && (!prob_request[c + 2] || store_turn[c] == 1'b0))
          prob_grant[c] = 1'b1;
        else if (prob_request[c + 2])
          prob_grant[c + 2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_turn <= 2'd0;
      store_busy <= 2'd0;
      busy_left[0] <= 0;
      busy_left[1] <= 0;
      read_valid1 <= 4'd0;
      prob_data_valid <= 4'd0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (busy_left[c] > 0) begin
          busy_left[c] <= busy_left[c] - 1;
          store_busy[c] <= 1'b1;
        end else if ($urandom_range(999) < busy_burst_permille) begin
          busy_left[c] <= $urandom_range(80, 10);
          store_busy[c] <= 1'b1;
        end else begin
          store_busy[c] <= $urandom_range(99) < grant_gap_percent;
        end
        if (prob_grant[c])
          store_turn[c] <= 1'b1;
        else if (prob_grant[c + 2])
          store_turn[c] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        read_valid1[k] <= prob_grant[k];
        read_addr1[k] <= prob_addr[k];
        prob_data_valid[k] <= read_valid1[k];
        prob_data[k] <= read_valid1[k] ? copy_word[k % 2][read_addr1[k]] : {$urandom(), $urandom()};
      end
    end
  end

  // Requests must hold, address and all, until granted.
  logic [3:0] request_held;
  logic [3:0][7:0] request_address_held;
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && request_held[k] && (!prob_request[k] || prob_addr[k] != request_address_held[k]))
        fail($sformatf("encoder %0d dropped or changed a request", k));
      request_held[k] <= rst_n && prob_request[k] && !prob_grant[k];
      request_address_held[k] <= prob_addr[k];
    end
  end

  // ROUND ROBIN
  // An encoder with a word waits for at most three grants to the others.
  int passed_over [4];
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n || !word_valid[k] || word_ready[k])
        passed_over[k] <= 0;
      else if (word_ready != 0)
        passed_over[k] <= passed_over[k] + 1;
      if (passed_over[k] > 3)
        fail($sformatf("encoder %0d passed over %0d times", k, passed_over[k]));
    end
    if (rst_n && ((word_ready & ~word_valid) != 0 || $countones(word_ready) > 1))
      fail("word_ready to an encoder without a word, or to several");
  end

  // OUTPUT CHECK
  byte unsigned expected [4][$];
  bit           expect_abort [4];           // an abort word may end the partition
  bit           must_abort [4];             // only an abort word may end it
  bit           partition_open [4];
  int           received_bytes [4];
  int           finished [4];
  int           abort_words = 0;
  int           done_pulses [4];
  int           part_words = 0;
  logic [3:0]   last_handed;

  always_ff @(posedge clk) begin
    if (rst_n)
      part_ready <= $urandom_range(99) >= ready_gap_percent;
  end

  always_ff @(posedge clk) begin
    if (rst_n && part_valid && part_ready) begin
      int k;
      k = part_id;
      part_words++;
      if (!partition_open[k])
        fail($sformatf("word on partition %0d, which is not coding", k));
      if (part_abort) begin
        if (!expect_abort[k])
          fail($sformatf("unexpected abort word on partition %0d", k));
        if (!part_last || part_bytes != 0 || part_data != 0)
          fail($sformatf("malformed abort word on partition %0d", k));
        abort_words++;
      end else begin
        if (must_abort[k])
          fail($sformatf("data word on partition %0d, which must abort", k));
        if (!part_last && part_bytes != 2'd3)
          fail($sformatf("short word inside partition %0d", k));
        for (int b = 0; b <= part_bytes; b++) begin
          if (received_bytes[k] >= expected[k].size())
            fail($sformatf("partition %0d longer than expected", k));
          else if (part_data[8 * b +: 8] != expected[k][received_bytes[k]])
            fail($sformatf("partition %0d byte %0d is %02x, expected %02x", k, received_bytes[k],
                           part_data[8 * b +: 8], expected[k][received_bytes[k]]));
          received_bytes[k]++;
        end
        if (part_last && received_bytes[k] != expected[k].size())
          fail($sformatf("partition %0d ended after %0d of %0d bytes", k, received_bytes[k], expected[k].size()));
      end
      if (part_last) begin
        partition_open[k] = 1'b0;
        finished[k]++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      last_handed[k] <= rst_n && word_valid[k] && word_ready[k] && word_last[k];
      if (rst_n && partition_done[k]) begin
        done_pulses[k]++;
        if (!last_handed[k])
          fail($sformatf("partition_done of %0d not right after its last word", k));
        if (region_popped[k] != region_end_word[k] + 1 && !expect_abort[k])
          fail($sformatf("encoder %0d took %0d words, the end unit is in word %0d", k, region_popped[k], region_end_word[k]));
      end
    end
  end

  // FRAME
  longint frame_bools;
  int     frame_cycles;
  int     frame_count = 0;

  task automatic run_frame(input int count, input mix_t mix, input int tokens_most, input bit abort_frame,
                           input int fabric_abort_delay, input int end_abort_mask, input int pad_percent,
                           input int start_delay = 3);
    int done_before [4];
    int popped_before [4];
    int start_cycle;
    int timeout;
    token_t t;
    frame_count++;
    frame_bools = 0;
    for (int k = 0; k < 4; k++) begin
      expected[k].delete();
      expect_abort[k] = 1'b0;
      must_abort[k] = 1'b0;
      received_bytes[k] = 0;
      done_before[k] = done_pulses[k];
    end
    for (int k = 0; k < count; k++) begin
      int tokens = (tokens_most < 0) ? -tokens_most : $urandom_range(tokens_most);
      if (abort_frame) begin
        expect_abort[k] = 1'b1;
        must_abort[k] = 1'b1;
        continue;
      end
      ref_init();
      ref_bools = 0;
      for (int i = 0; i < tokens; i++) begin
        t = random_token(mix);
        ref_token(k % 2, t, mix == MIX_LARGE);
        put_token(k, t, $urandom_range(99) < pad_percent);
      end
      ref_flush();
      frame_bools += ref_bools;
      expected[k] = ref_output;
      begin
        int run = 0;
        foreach (ref_output[i]) begin
          run = (ref_output[i] == 8'hff) ? run + 1 : 0;
          if (run > longest_run)
            longest_run = run;
        end
      end
      put_end(k, end_abort_mask[k]);
      if (end_abort_mask[k])
        expect_abort[k] = 1'b1;
      if (fabric_abort_delay >= 0)
        expect_abort[k] = 1'b1;
    end

    // Start with the region already holding the frame, which must not be read before.
    repeat (start_delay) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      partition_open[k] = k < count;
      popped_before[k] = region_popped[k];
    end
    code_start = 1'b1;
    code_abort = abort_frame;
    code_count = 3'(count);
    start_cycle = cycle;
    @(negedge clk);
    code_start = 1'b0;
    code_abort = 1'b0;
    code_count = 3'($urandom_range(7));

    if (fabric_abort_delay >= 0) begin
      repeat (fabric_abort_delay) @(negedge clk);
      fabric_abort = 1'b1;
      @(negedge clk);
      fabric_abort = 1'b0;
      // The queues are emptied by the same reset.
      for (int k = 0; k < 4; k++) begin
        while (region[k].size() > region_popped[k])
          void'(region[k].pop_back());
        region_end_word[k] = region[k].size() - 1;
      end
    end

    timeout = 200000;
    while (timeout > 0) begin
      bit all_done = 1'b1;
      for (int k = 0; k < count; k++)
        if (done_pulses[k] == done_before[k] || partition_open[k])
          all_done = 1'b0;
      if (all_done)
        break;
      @(negedge clk);
      timeout--;
    end
    frame_cycles = cycle - start_cycle;
    if (timeout == 0)
      fail($sformatf("frame %0d did not finish", frame_count));
    repeat (3) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      int pulses = done_pulses[k] - done_before[k];
      if (pulses != (k < count ? 1 : 0))
        fail($sformatf("encoder %0d gave %0d partition_done pulses", k, pulses));
      if (partition_open[k])
        fail($sformatf("partition %0d still open", k));
      if ((k >= count || must_abort[k]) && region_popped[k] != popped_before[k])
        fail($sformatf("encoder %0d read its region without coding it", k));
    end
  endtask

  // RESET IN MID-TRAFFIC
  task automatic reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      region[k].delete();
      unit_buffer[k].delete();
      region_end_word[k] = -1;
      partition_open[k] = 1'b0;
    end
    repeat (3) @(negedge clk);
    if (part_valid || word_valid != 0 || fill_pop != 0 || prob_request != 0)
      fail("port active during reset");
    rst_n = 1'b1;
  endtask

  // CARRY STRESS TABLE
  // Probabilities near 255 on the tree and long cat6 runs keep the bottom
  // close to the top of its interval, which gives long 0xff runs and carries.
  task automatic load_tables(input bit carry_stress);
    for (int c = 0; c < 2; c++) begin
      for (int a = 0; a < 256; a++) begin
        logic [47:0] word;
        for (int b = 0; b < 6; b++) begin
          int p = $urandom_range(255, 1);
          if (carry_stress)
            p = ($urandom_range(3) == 0) ? $urandom_range(255, 1) : $urandom_range(255, 250);
          word[8 * b +: 8] = 8'(p);
        end
        if (a % 2 == 1)
          word[47:40] = 8'd0;
        copy_word[c][a] = word;
      end
    end
    for (int a = 0; a < 256; a++)
      copy_word[1][a] = copy_word[0][a];
  endtask

  // SEQUENCES
  int reset_done = 0;

  initial begin
    int watchdog_cycles;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    for (int k = 0; k < 4; k++) begin
      region_end_word[k] = -1;
      done_pulses[k] = 0;
      finished[k] = 0;
      partition_open[k] = 1'b0;
    end
    byte_carries = 0;
    run_carries = 0;
    load_tables(test_name == "carry");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    case (test_name)
      "random": begin
        for (int f = 0; f < 12; f++) begin
          int count = (f % 3 == 0) ? 4 : (f % 3 == 1) ? 2 : 1;
          run_frame(count, (f % 2) ? MIX_ALL : MIX_INTER, 300, 0, -1, 0, 10);
        end
      end
      "carry": begin
        ready_gap_percent = 60;
        for (int f = 0; f < 6; f++)
          run_frame(4, MIX_LARGE, 600, 0, -1, 0, 0);
        $display("carries %0d, carries through 0xff bytes %0d, longest 0xff run %0d", byte_carries, run_carries, longest_run);
        if (run_carries < 20 || longest_run < 4)
          fail("too few carries through 0xff bytes to test the run counter");
      end
      "empty": begin
        for (int f = 0; f < 4; f++)
          run_frame(4, MIX_ALL, 0, 0, -1, 0, 0);
        run_frame(4, MIX_SHORT, 1, 0, -1, 0, 0);
        run_frame(2, MIX_ALL, 0, 0, -1, 0, 0);
      end
      "abort": begin
        busy_burst_permille = 20;
        run_frame(4, MIX_ALL, 100, 0, -1, 0, 0);
        run_frame(4, MIX_ALL, 100, 1, -1, 0, 0);
        run_frame(2, MIX_ALL, 100, 1, -1, 0, 0);
        run_frame(4, MIX_ALL, 200, 0, -1, 4'b0101, 0);
        run_frame(4, MIX_ALL, 100, 0, -1, 0, 0);
        for (int f = 0; f < 16; f++) begin
          run_frame(4, MIX_ALL, 200, 0, $urandom_range(400, 2), 0, 0, $urandom_range(3));
          run_frame(4, MIX_INTER, 100, 0, -1, 0, 0, 0);
        end
        run_frame(4, MIX_ALL, 200, 0, 0, 0, 0);
        run_frame(1, MIX_ALL, 50, 0, -1, 0, 0);
        if (abort_words < 20)
          fail($sformatf("only %0d abort words seen", abort_words));
      end
      "reset": begin
        busy_burst_permille = 10;
        for (int r = 0; r < 4; r++) begin
          fork
            run_frame(4, MIX_ALL, 300, 0, -1, 0, 0);
            begin
              repeat ($urandom_range(300, 20)) @(negedge clk);
              reset_pulse();
              reset_done++;
            end
          join_any
          disable fork;
          // Start in the first cycle after the reset ends.
          run_frame(4, MIX_INTER, 100, 0, -1, 0, 0, 0);
        end
      end
      "rate": begin
        fill_gap_percent = 0;
        grant_gap_percent = 0;
        ready_gap_percent = 0;
        run_frame(1, MIX_INTER, -4000, 0, -1, 0, 0);
        $display("FIGURE bools_per_cycle_inter %0.3f (%0d bools in %0d cycles)", real'(frame_bools) / frame_cycles, frame_bools, frame_cycles);
        run_frame(1, MIX_LARGE, -1000, 0, -1, 0, 0);
        $display("FIGURE bools_per_cycle_large %0.3f (%0d bools in %0d cycles)", real'(frame_bools) / frame_cycles, frame_bools, frame_cycles);
        run_frame(1, MIX_ZERO_RUN, -2000, 0, -1, 0, 0);
        $display("FIGURE bools_per_cycle_zero_run %0.3f (%0d bools in %0d cycles)", real'(frame_bools) / frame_cycles, frame_bools, frame_cycles);
        run_frame(1, MIX_SHORT, -2000, 0, -1, 0, 0);
        $display("FIGURE bools_per_cycle_short %0.3f (%0d bools in %0d cycles)", real'(frame_bools) / frame_cycles, frame_bools, frame_cycles);
        run_frame(2, MIX_INTER, -2000, 0, -1, 0, 0);
        $display("FIGURE bools_per_cycle_two_encoders %0.3f (%0d bools in %0d cycles)", real'(frame_bools) / frame_cycles, frame_bools, frame_cycles);
        run_frame(4, MIX_INTER, -2000, 0, -1, 0, 0);
        $display("FIGURE bools_per_cycle_four_encoders %0.3f (%0d bools in %0d cycles)", real'(frame_bools) / frame_cycles, frame_bools, frame_cycles);
      end
      default: fail({"unknown test ", test_name});
    endcase

    repeat (10) @(negedge clk);
    if (frame_count == 0)
      fail("no frame was run");
    $display("frames %0d, partition words %0d, abort words %0d", frame_count, part_words, abort_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
