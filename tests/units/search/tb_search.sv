// Unit testbench of the search and report pass against a model of the specification's formulas.
module tb_search;
  import tenc_pkg::*;

  parameter int LANES = SEARCH_LANES;
  parameter int SEED = 1;

  localparam int SEARCH_LIMIT = 1056 / LANES + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DEVICE
  logic             search_start;
  logic             search_abort;
  logic             counts_done;
  logic             report_done;
  logic             search_owns_tables;
  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][31:0] bank_data;
  logic [3:0]       bank_data_valid;
  logic [2:0]       table_enable;
  logic [2:0]       table_write;
  logic [2:0][7:0]  table_addr;
  logic [2:0][47:0] table_wdata;
  logic [2:0][5:0]  table_byte_mask;
  logic [2:0][47:0] table_rdata;
  logic             word_valid;
  logic             word_ready;
  logic [15:0]      word;
  logic             word_last;
  logic             hdr_valid;
  logic             hdr_ready;
  logic [15:0]      hdr_data;
  logic             hdr_last;

  tenc_search #(.LANES(LANES)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .search_count       (3'd4),
    .search_resilient   (1'b0),
    .counts_done        (counts_done),
    .report_done        (report_done),
    .search_owns_tables (search_owns_tables),
    .bank_read          (bank_read),
    .bank_addr          (bank_addr),
    .bank_data          (bank_data),
    .bank_data_valid    (bank_data_valid),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_byte_mask    (table_byte_mask),
    .table_rdata        (table_rdata),
    .hdr_word_valid     (word_valid),
    .hdr_word_ready     (word_ready),
    .hdr_word           (word),
    .hdr_word_last      (word_last)
  );

  tenc_header_port u_header (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word       (word),
    .word_last  (word_last),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .hdr_last   (hdr_last)
  );

  // COUNT BANK MODELS
  // Data of a read is valid three cycles later, and the word is cleared behind the read.
  logic [31:0] bank [4][512];
  int          reads [4][512];
  logic [2:0][3:0]       bank_pipe_valid;
  logic [2:0][3:0][31:0] bank_pipe_data;
  int          errors = 0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_pipe_valid[0][b] <= bank_read[b];
      if (bank_read[b]) begin
        bank_pipe_data[0][b] <= bank[b][bank_addr[b]];
        bank[b][bank_addr[b]] <= '0;
        reads[b][bank_addr[b]] <= reads[b][bank_addr[b]] + 1;
        if (!search_owns_tables) begin
          $display("ERROR bank %0d read outside the search", b);
          errors++;
        end
      end
    end
    bank_pipe_valid[2:1] <= bank_pipe_valid[1:0];
    bank_pipe_data[2:1] <= bank_pipe_data[1:0];
  end

  assign bank_data = bank_pipe_data[2];
  assign bank_data_valid = bank_pipe_valid[2];

  // PROBABILITY TABLE MODELS
  logic [47:0] table_memory [3][256];
  logic [2:0]  table_pipe;
  logic [2:0][47:0] table_first;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      table_pipe[m] <= table_enable[m] && !table_write[m];
      if (table_enable[m] && table_write[m]) begin
        for (int k = 0; k < 6; k++)
          if (table_byte_mask[m][k])
            table_memory[m][table_addr[m]][8*k +: 8] <= table_wdata[m][8*k +: 8];
      end else if (table_enable[m]) begin
        table_first[m] <= table_memory[m][table_addr[m]];
      end
      if (table_pipe[m])
        table_rdata[m] <= table_first[m];
      if (table_enable[m] && !search_owns_tables) begin
        $display("ERROR table %0d accessed outside the search", m);
        errors++;
      end
    end
  end

  // HEADER SINK
  int          ready_percent = 100;
  logic [15:0] received [$];
  logic        received_last [$];

  always_ff @(posedge clk) begin
    hdr_ready <= $urandom_range(99) < ready_percent;
    if (hdr_valid && hdr_ready) begin
      received.push_back(hdr_data);
      received_last.push_back(hdr_last);
    end
  end

  // REFERENCE MODEL
  int cost_table [256];

  function automatic int bool_cost(int probability);
    real value;
    if (probability == 0)
      probability = 1;
    value = 256.0 * $ln(256.0 / probability) / $ln(2.0);
    return int'($floor(value + 0.5));
  endfunction

  function automatic logic [7:0] table_byte(int m, int type_, int band, int ctx, int node);
    int address;
    address = (type_ << 6) | (band << 3) | (ctx << 1) | (node >= 6 ? 1 : 0);
    return table_memory[m][address][8*(node >= 6 ? node - 6 : node) +: 8];
  endfunction

  function automatic longint branch_sum(int type_, int band, int ctx, int first, int last);
    longint sum;
    sum = 0;
    for (int token = first; token <= last; token++)
      sum += bank[type_][(band << 6) | (ctx << 4) | token];
    return sum > 64'hFFFFFF ? 64'hFFFFFF : sum;
  endfunction

  logic [7:0]  expected_prob [4][8][3][11];
  logic        expected_flag [4][8][3][11];
  logic [15:0] expected_words [$];
  int          updates;

  task automatic build_expected();
    longint c0, c1, t, saving, update_cost;
    int old, update, q;
    int zero_first [11] = '{0, 1, 2, 3, 3, 4, 6, 6, 8, 8, 10};
    int zero_last  [11] = '{0, 1, 2, 5, 3, 4, 7, 6, 9, 8, 10};
    int one_first  [11] = '{1, 2, 3, 6, 4, 5, 8, 7, 10, 9, 11};
    int one_last   [11] = '{11, 11, 11, 11, 5, 5, 11, 7, 11, 9, 11};
    updates = 0;
    expected_words.delete();
    for (int type_ = 0; type_ < 4; type_++)
      for (int band = 0; band < 8; band++)
        for (int ctx = 0; ctx < 3; ctx++) begin
          logic [10:0] flags;
          logic [7:0]  values [$];
          flags = '0;
          for (int node = 0; node < 11; node++) begin
            c0 = branch_sum(type_, band, ctx, zero_first[node], zero_last[node]);
            c1 = branch_sum(type_, band, ctx, one_first[node], one_last[node]);
            if (node == 0 && skips_eob(2'(type_), 3'(band), 2'(ctx))) begin
              c0 = 0;
              c1 = 0;
            end
            old = table_byte(1, type_, band, ctx, node);
            update = table_byte(2, type_, band, ctx, node);
            t = c0 + c1;
            if (t == 0) begin
              q = old;
            end else begin
              q = int'((256 * c0 + t / 2) / t);
              if (q < 1)
                q = 1;
              if (q > 255)
                q = 255;
            end
            saving = c0 * (cost_table[old] - cost_table[q]) + c1 * (cost_table[(256 - old) % 256] - cost_table[(256 - q) % 256]);
            update_cost = 2048 + cost_table[(256 - update) % 256] - cost_table[update];
            expected_flag[type_][band][ctx][node] = saving > update_cost;
            expected_prob[type_][band][ctx][node] = saving > update_cost ? 8'(q) : 8'(old);
            if (saving > update_cost) begin
              flags[node] = 1'b1;
              values.push_back(8'(q));
              updates++;
            end
          end
          expected_words.push_back({5'd0, flags});
          for (int k = 0; k < values.size(); k += 2)
            expected_words.push_back({k + 1 < values.size() ? values[k + 1] : 8'd0, values[k]});
        end
  endtask

  // TABLE CHECK
  logic [47:0] table_before [3][256];

  task automatic check_tables(bit aborted);
    for (int address = 0; address < 256; address++) begin
      int type_, band, ctx, half;
      logic [47:0] expected;
      type_ = address >> 6;
      band = (address >> 3) & 7;
      ctx = (address >> 1) & 3;
      half = address & 1;
      for (int m = 0; m < 3; m++) begin
        expected = table_before[m][address];
        if (!aborted && m < 2 && ctx < 3) begin
          expected = table_before[1][address];
          for (int k = 0; k < (half ? 5 : 6); k++)
            expected[8*k +: 8] = expected_prob[type_][band][ctx][half ? k + 6 : k];
        end
        if (!aborted && m == 2 && ctx == 3 && half == 0) begin
          expected = '0;
          for (int c = 0; c < 3; c++)
            for (int node = 0; node < 11; node++)
              expected[11*c + node] = expected_flag[type_][band][c][node];
        end
        if (table_memory[m][address] !== expected) begin
          if (errors < 20)
            $display("ERROR table %0d word %0d is %h, expected %h", m, address, table_memory[m][address], expected);
          errors++;
        end
      end
    end
  endtask

  // FRAME
  int search_cycles;
  int report_words;

  task automatic run_frame(string name, bit aborted);
    int cycles;
    bit counted;
    int owns_gap;
    for (int m = 0; m < 3; m++)
      for (int address = 0; address < 256; address++)
        table_before[m][address] = table_memory[m][address];
    for (int b = 0; b < 4; b++)
      for (int address = 0; address < 512; address++)
        reads[b][address] = 0;
    build_expected();
    if (aborted) begin
      expected_words.delete();
      expected_words.push_back(16'h8000);
    end
    received.delete();
    received_last.delete();

    @(negedge clk);
    search_start = !aborted;
    search_abort = aborted;
    @(negedge clk);
    search_start = 1'b0;
    search_abort = 1'b0;
    cycles = 1;
    counted = 0;
    owns_gap = 0;
    while (!report_done) begin
      if (counts_done) begin
        if (counted) begin
          $display("ERROR %s: counts_done pulsed twice", name);
          errors++;
        end
        counted = 1;
        search_cycles = cycles;
      end
      if (!search_owns_tables)
        owns_gap++;
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $display("ERROR %s: no report_done", name);
        errors++;
        break;
      end
    end
    if (!counted) begin
      $display("ERROR %s: no counts_done", name);
      errors++;
    end
    if (owns_gap != 0) begin
      $display("ERROR %s: search_owns_tables low for %0d cycles during the search", name, owns_gap);
      errors++;
    end
    if (search_cycles > SEARCH_LIMIT) begin
      $display("ERROR %s: search took %0d cycles, limit %0d", name, search_cycles, SEARCH_LIMIT);
      errors++;
    end
    @(negedge clk);
    if (search_owns_tables) begin
      $display("ERROR %s: search_owns_tables high after report_done", name);
      errors++;
    end

    // drain the header port
    repeat (20) @(negedge clk);

    for (int b = 0; b < 4; b++)
      for (int address = 0; address < 512; address++) begin
        int expected_reads;
        expected_reads = ((address >> 4) & 3) != 3 && (address & 15) < 12 ? 1 : 0;
        if (reads[b][address] != expected_reads) begin
          if (errors < 20)
            $display("ERROR %s: bank %0d word %0d read %0d times", name, b, address, reads[b][address]);
          errors++;
        end
        if (expected_reads == 1 && bank[b][address] != 0) begin
          $display("ERROR %s: bank %0d word %0d not cleared", name, b, address);
          errors++;
        end
      end

    if (received.size() != expected_words.size()) begin
      $display("ERROR %s: %0d header words, expected %0d", name, received.size(), expected_words.size());
      errors++;
    end
    for (int k = 0; k < received.size() && k < expected_words.size(); k++) begin
      if (received[k] !== expected_words[k] || received_last[k] !== (k == expected_words.size() - 1)) begin
        if (errors < 20)
          $display("ERROR %s: header word %0d is %h last %0d, expected %h", name, k, received[k], received_last[k], expected_words[k]);
        errors++;
      end
    end
    if (received.size() > 672) begin
      $display("ERROR %s: report of %0d words", name, received.size());
      errors++;
    end
    check_tables(aborted);
    report_words = received.size();
    $display("%-24s search_cycles %0d  updates %0d  header_words %0d  errors %0d", name, search_cycles, aborted ? 0 : updates, report_words, errors);
  endtask

  // STIMULUS
  task automatic load_counts(int kind);
    for (int b = 0; b < 4; b++)
      for (int address = 0; address < 512; address++) begin
        logic [31:0] value;
        int ctx, token, scale;
        ctx = (address >> 4) & 3;
        token = address & 15;
        scale = $urandom_range(3);
        case (kind)
          0: value = 0;
          1: value = scale == 0 ? 0 : $urandom_range(1 << (4 * scale));
          2: value = $urandom_range(3) == 0 ? $urandom_range(20) : 0;
          3: value = $urandom_range(1) ? $urandom : $urandom_range(32'h0100_0000, 32'h00FF_FF00);
          default: value = 10000;
        endcase
        // Words that counting never writes stay zero in the banks.
        if (ctx == 3 || token >= 12)
          value = 0;
        bank[b][address] = value;
      end
  endtask

  task automatic load_probabilities(bit every_update);
    for (int address = 0; address < 256; address++)
      for (int m = 0; m < 3; m++)
        for (int k = 0; k < 6; k++)
          table_memory[m][address][8*k +: 8] = 8'($urandom_range(1, 255));
    for (int address = 0; address < 256; address++)
      if ((address & 1) == 1)
        for (int m = 0; m < 3; m++)
          table_memory[m][address][47:40] = 8'd0;
    if (every_update) begin
      // Old probabilities far from the new ones and a flag cost of one bit.
      for (int address = 0; address < 256; address++)
        for (int k = 0; k < 6; k++) begin
          table_memory[2][address][8*k +: 8] = 8'd1;
          table_memory[1][address][8*k +: 8] = 8'd250;
        end
      for (int address = 0; address < 256; address++)
        if ((address & 1) == 1)
          table_memory[1][address][47:40] = 8'd0;
    end
  endtask

  // Node 0 of every context gets c0 = k and c1 = 0, so q = 255 and S = k * (cost[o] - cost[255]).
  // k, o and u are chosen so that S exceeds the update cost by excess. A tie must not update.
  task automatic load_tie(int excess);
    int found_old, found_update, found_count;
    found_count = 0;
    for (int count = 1; count <= 8 && found_count == 0; count++)
      for (int old = 1; old < 255 && found_count == 0; old++)
        for (int update = 1; update < 256 && found_count == 0; update++)
          if (count * (cost_table[old] - cost_table[255]) == 2048 + cost_table[256 - update] - cost_table[update] + excess) begin
            found_old = old;
            found_update = update;
            found_count = count;
          end
    if (found_count == 0) begin
      $display("ERROR no savings found at update cost plus %0d", excess);
      errors++;
    end
    load_counts(0);
    for (int type_ = 0; type_ < 4; type_++)
      for (int band = 0; band < 8; band++)
        for (int ctx = 0; ctx < 3; ctx++) begin
          int address;
          address = (type_ << 6) | (band << 3) | (ctx << 1);
          bank[type_][(band << 6) | (ctx << 4)] = found_count;
          table_memory[1][address][7:0] = 8'(found_old);
          table_memory[2][address][7:0] = 8'(found_update);
        end
  endtask

  initial begin
    void'($urandom(SEED));
    for (int p = 0; p < 256; p++)
      cost_table[p] = bool_cost(p);
    search_start = 1'b0;
    search_abort = 1'b0;
    repeat (3) @(negedge clk);
    if (hdr_valid || word_valid || search_owns_tables) begin
      $display("ERROR outputs active in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(posedge clk);
    if (!word_ready) begin
      $display("ERROR header port not ready in the first cycle after reset");
      errors++;
    end
    @(negedge clk);

    load_probabilities(0);
    load_counts(1);
    run_frame("random counts", 0);
    if (updates == 0) begin
      $display("ERROR random frame made no update");
      errors++;
    end

    ready_percent = 40;
    load_counts(1);
    run_frame("random, header stalls", 0);

    load_counts(2);
    run_frame("sparse, nodes with t=0", 0);

    ready_percent = 100;
    load_counts(0);
    run_frame("all zero", 0);

    load_probabilities(0);
    load_counts(3);
    run_frame("saturation", 0);

    load_counts(1);
    run_frame("abort", 1);

    load_probabilities(1);
    load_counts(4);
    ready_percent = 70;
    run_frame("every node updating", 0);
    if (updates != 1056 - 27) begin
      $display("ERROR every-node frame made %0d updates, expected %0d", updates, 1056 - 27);
      errors++;
    end
    if (report_words != 672 - 27) begin
      $display("ERROR every-node frame sent %0d words", report_words);
      errors++;
    end

    load_probabilities(0);
    load_tie(0);
    run_frame("savings equal to cost", 0);
    if (updates != 0) begin
      $display("ERROR tie frame made %0d updates", updates);
      errors++;
    end

    // Contexts that skip the end-of-block branch have no count on node 0.
    load_probabilities(0);
    load_tie(1);
    run_frame("savings one above cost", 0);
    if (updates != 96 - 27) begin
      $display("ERROR frame one above cost made %0d updates, expected %0d", updates, 96 - 27);
      errors++;
    end

    load_counts(1);
    ready_percent = 100;
    run_frame("random after all", 0);

    $display("FIGURE search_cycles %0d", search_cycles);
    $display("FIGURE search_lanes %0d", LANES);
    if (errors == 0)
      $display("PASS tb_search lanes %0d", LANES);
    else
      $display("FAIL tb_search lanes %0d: %0d errors", LANES, errors);
    $finish;
  end

endmodule
