// Ingest, frame control, count units, packer and spill queue together.
`timescale 1ns / 1ps
module front_tb
  import tenc_pkg::*;
;

  logic             core_clk = 1'b0;
  logic             fabric_clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             fabric_rst_n = 1'b1;
  int               aborted_searches = 0;
  logic             spill_check = 1'b1;

  logic             tok_valid = 1'b0;
  logic             tok_ready;
  logic [31:0]      tok_data = '0;

  logic [3:0]       count_valid;
  logic [8:0]       count_addr;
  logic [3:0]       count_ready;
  logic [3:0]       count_busy;
  logic             ingest_busy;
  logic             pack_valid;
  logic             pack_ready;
  token_t           pack_token;
  logic             pack_end;
  logic [2:0]       pack_count;
  logic             pack_discard;
  logic             pack_drop;
  logic             config_valid;
  logic             config_table;
  logic [10:0]      config_addr;
  logic [7:0]       config_value;
  logic             frame_end;
  logic [2:0]       frame_count;
  logic             frame_resilient;
  logic             frame_aborted;
  logic             hold_tokens;
  logic             frames_in_flight_zero;
  logic             search_start;
  logic             search_abort;
  logic [2:0]       search_count;
  logic             search_resilient;
  logic             counts_done = 1'b0;
  logic             report_done = 1'b0;
  logic             code_start;
  logic             code_abort;
  logic [2:0]       code_count;
  logic             fabric_abort;
  logic [3:0]       partition_done = '0;
  logic             fabric_down;
  logic [3:0]       bank_read = '0;
  logic [8:0]       bank_addr = '0;
  logic [3:0][31:0] bank_data;
  logic [3:0]       bank_data_valid;
  logic             spill_word_valid;
  logic             spill_word_ready;
  logic [31:0]      spill_word;
  logic             spill_tvalid;
  logic             spill_tready = 1'b1;
  logic [63:0]      spill_tdata;
  logic             spill_tlast;
  logic [1:0]       spill_tdest;
  logic             fabric_cleanup;

  // MODEL
  int               counts [$];          // 2,048 words a frame, type major
  logic [15:0]      units [4][$];
  int               config_writes [$];
  int               errors = 0;
  int               frames_searched = 0;
  int               frames_coded = 0;
  logic             port_held = 1'b0;
  int               mode_count = 1;
  logic             in_frame = 1'b0;
  int               frame_mode = 1;

  always #4.3475 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  tenc_ingest u_ingest (
    .clk (core_clk), .rst_n (rst_n),
    .tok_valid (tok_valid), .tok_ready (tok_ready), .tok_data (tok_data),
    .count_ready (count_ready), .count_valid (count_valid), .count_addr (count_addr),
    .pack_valid (pack_valid), .pack_ready (pack_ready), .pack_token (pack_token),
    .pack_end (pack_end), .pack_count (pack_count), .pack_discard (pack_discard),
    .config_valid (config_valid), .config_table (config_table), .config_addr (config_addr),
    .config_value (config_value),
    .frame_end (frame_end), .frame_count (frame_count), .frame_resilient (frame_resilient),
    .frame_aborted (frame_aborted), .ingest_busy (ingest_busy),
    .hold_tokens (hold_tokens), .frames_in_flight_zero (frames_in_flight_zero), .pack_drop (pack_drop)
  );

  tenc_frame_ctrl u_frame_ctrl (
    .clk (core_clk), .rst_n (rst_n),
    .frame_end (frame_end), .frame_count (frame_count), .frame_resilient (frame_resilient),
    .frame_aborted (frame_aborted), .ingest_busy (ingest_busy), .count_busy (count_busy),
    .hold_tokens (hold_tokens), .frames_in_flight_zero (frames_in_flight_zero),
    .search_start (search_start), .search_abort (search_abort), .search_count (search_count),
    .search_resilient (search_resilient), .counts_done (counts_done), .report_done (report_done),
    .code_start (code_start), .code_abort (code_abort), .code_count (code_count),
    .fabric_abort (fabric_abort), .partition_done (partition_done),
    .fabric_down (fabric_down), .pack_drop (pack_drop)
  );

  for (genvar t = 0; t < 4; t++) begin : g_count
    tenc_count_unit u_count (
      .clk (core_clk), .rst_n (rst_n), .test_mode (1'b0),
      .count_valid (count_valid[t]), .count_addr (count_addr),
      .count_ready (count_ready[t]), .count_busy (count_busy[t]),
      .search_read (bank_read[t]), .search_addr (bank_addr),
      .search_data (bank_data[t]), .search_data_valid (bank_data_valid[t])
    );
  end

  tenc_packer u_packer (
    .clk (core_clk), .rst_n (rst_n),
    .pack_valid (pack_valid), .pack_ready (pack_ready), .pack_token (pack_token),
    .pack_end (pack_end), .pack_count (pack_count), .pack_discard (pack_discard), .pack_drop (pack_drop),
    .spill_word_valid (spill_word_valid), .spill_word_ready (spill_word_ready), .spill_word (spill_word)
  );

  tenc_spill_queue u_spill (
    .core_clk (core_clk), .core_rst_n (rst_n),
    .word_valid (spill_word_valid), .word_ready (spill_word_ready), .word_data (spill_word),
    .fabric_down (fabric_down),
    .fabric_clk (fabric_clk), .fabric_rst_n (rst_n & fabric_rst_n),
    .spill_tvalid (spill_tvalid), .spill_tready (spill_tready), .spill_tdata (spill_tdata),
    .spill_tlast (spill_tlast), .spill_tdest (spill_tdest), .fabric_cleanup (fabric_cleanup)
  );

  // SEARCH MODEL
  // Reads and clears every word of the four banks and compares the counts.
  initial begin
    forever begin
      @(posedge core_clk);
      if (search_start || search_abort) begin
        int expected_counts [4][512];
        logic aborted;
        aborted = search_abort;
        if (aborted)
          aborted_searches++;
        for (int t = 0; t < 4; t++)
          for (int a = 0; a < 512; a++)
            expected_counts[t][a] = counts.pop_front();
        begin
          int total;
          total = 0;
          foreach (expected_counts[t, a]) total += expected_counts[t][a];
          $display("search of a frame with %0d tokens, abort %0d, count %0d", total, aborted, search_count);
        end
        if (!port_held) begin
          $display("ERROR search started with the token port open");
          errors++;
        end
        fork
          begin
            for (int a = 0; a < 512; a++) begin
              @(negedge core_clk);
              bank_read = 4'hf;
              bank_addr = 9'(a);
            end
            @(negedge core_clk);
            bank_read = 4'h0;
          end
          begin
            int seen;
            seen = 0;
            while (seen < 512) begin
              @(posedge core_clk);
              if (bank_data_valid == 4'hf) begin
                for (int t = 0; t < 4; t++)
                  if (!aborted && bank_data[t] != expected_counts[t][seen]) begin
                    $display("ERROR type %0d address %0d count %0d, expected %0d", t, seen, bank_data[t], expected_counts[t][seen]);
                    errors++;
                  end
                seen++;
              end
            end
          end
        join
        @(negedge core_clk);
        counts_done = 1'b1;
        @(negedge core_clk);
        counts_done = 1'b0;
        frames_searched++;
        repeat (20) @(negedge core_clk);
        report_done = 1'b1;
        @(negedge core_clk);
        report_done = 1'b0;
      end
    end
  end

  // ENCODER MODEL
  initial begin
    forever begin
      @(posedge core_clk);
      if (code_start) begin
        int count;
        count = code_count;
        repeat (50) @(negedge core_clk);
        for (int k = 0; k < count; k++) begin
          partition_done = 4'(1 << k);
          @(negedge core_clk);
        end
        partition_done = '0;
        frames_coded++;
      end
    end
  end

  // TOKEN PORT HOLD
  always @(posedge core_clk) begin
    if (tok_valid && tok_ready) begin
      if (port_held) begin
        $display("ERROR record accepted while the port is held");
        errors++;
      end
      if (tok_data[31] && tok_data[30:28] == OPCODE_FRAME_END)
        port_held <= 1'b1;
    end
    if (counts_done)
      port_held <= 1'b0;
  end

  // TABLE LOADS
  always @(posedge core_clk) begin
    if (config_valid) begin
      if (!frames_in_flight_zero) begin
        $display("ERROR table load with a frame in flight");
        errors++;
      end
      if (config_writes.size() == 0 || {config_table, config_addr, config_value} != 20'(config_writes[0])) begin
        $display("ERROR table load %h", {config_table, config_addr, config_value});
        errors++;
      end else begin
        void'(config_writes.pop_front());
      end
    end
  end

  // SPILL MONITOR
  always @(posedge fabric_clk) begin
    if (spill_tvalid && spill_tready && spill_check) begin
      for (int u = 0; u < 4; u++) begin
        logic [15:0] unit;
        unit = spill_tdata[16*u +: 16];
        if (units[spill_tdest].size() == 0) begin
          $display("ERROR unexpected unit %h on tdest %0d", unit, spill_tdest);
          errors++;
        end else begin
          if (unit != units[spill_tdest][0]) begin
            $display("ERROR tdest %0d unit %h, expected %h", spill_tdest, unit, units[spill_tdest][0]);
            errors++;
          end
          void'(units[spill_tdest].pop_front());
        end
      end
    end
  end

  // Fabric reset in mid-frame: the spill stream restarts empty and the
  // frame is dropped by the packer.
  task automatic fabric_reset();
    repeat (30) @(negedge core_clk);
    fabric_rst_n = 1'b0;
    spill_check  = 1'b0;
    repeat (30) @(negedge core_clk);
    for (int p = 0; p < 4; p++)
      units[p].delete();
    fabric_rst_n = 1'b1;
    repeat (30) @(negedge core_clk);
    spill_check = 1'b1;
  endtask

  task automatic send(input logic [31:0] record);
    logic ready_now;
    tok_valid = 1'b1;
    tok_data  = record;
    do begin
      ready_now = tok_ready;
      @(negedge core_clk);
    end while (!ready_now);
    tok_valid = 1'b0;
    if ($urandom_range(0, 3) == 0)
      repeat ($urandom_range(1, 3)) @(negedge core_clk);
  endtask

  // Tokens, with a few malformed records that must leave no trace
  task automatic send_frame(input int tokens, input int mode, input int reset_at = -1);
    int frame_counts [4][512];
    int partition_mask;
    foreach (frame_counts[t, a]) frame_counts[t][a] = 0;
    // Beats of a frame cut by the reset may or may not reach the stream
    // before it, so the stream is checked again only after the reset.
    if (reset_at >= 0) begin
      while (units[0].size() + units[1].size() + units[2].size() + units[3].size() != 0)
        @(negedge core_clk);
      spill_check = 1'b0;
    end
    send({1'b1, OPCODE_MODE, 24'd0, 4'(mode)});
    mode_count = mode;
    for (int n = 0; n < tokens; n++) begin
      logic [1:0]  block_type;
      logic [2:0]  band;
      logic [1:0]  ctx;
      logic [3:0]  token;
      logic [10:0] extra;
      logic        sign;
      logic [1:0]  field;
      logic        bad;
      block_type = 2'($urandom);
      band       = 3'($urandom);
      ctx        = 2'($urandom_range(0, 3));
      token      = 4'($urandom_range(0, 13));
      extra      = 11'($urandom);
      sign       = 1'($urandom);
      field      = 2'($urandom);
      bad = (ctx == 2'd3) || (token > 4'd11) || (block_type == 2'd0 && band == 3'd0)
         || (token == 4'd0 && skips_eob(block_type, band, ctx));
      if (!in_frame && !bad) begin
        in_frame   = 1'b1;
        frame_mode = mode_count;
      end
      if (n == reset_at)
        fabric_reset();
      send({1'b0, block_type, band, ctx, token, extra, sign, field, 6'd0});
      if (!bad)
        frame_counts[block_type][{band, ctx, token}]++;
      if (!bad && (reset_at < 0)) begin
        logic [1:0] partition;
        partition_mask = frame_mode - 1;
        partition = field & 2'(partition_mask);
        units[partition].push_back({1'b0, has_extra(token), block_type, band, ctx, token, sign, partition});
        if (has_extra(token))
          units[partition].push_back({UNIT_EXTENSION, extra, partition});
      end
      if (n == tokens / 2) begin
        send({1'b1, OPCODE_MODE, 24'd0, 4'(3)});
        send({1'b1, OPCODE_MODE, 24'd0, 4'(1)});
        mode_count = 1;
      end
    end
    if (!in_frame)
      frame_mode = mode_count;
    begin
      int total;
      total = 0;
      foreach (frame_counts[t, a]) total += frame_counts[t][a];
      $display("frame of %0d tokens sent", total);
    end
    for (int t = 0; t < 4; t++)
      for (int a = 0; a < 512; a++)
        counts.push_back(frame_counts[t][a]);
    send({1'b1, OPCODE_FRAME_END, 28'd0});
    for (int p = 0; p < (reset_at >= 0 ? 0 : frame_mode); p++) begin
      units[p].push_back({UNIT_END, 11'd0, 2'(p)});
      while (units[p].size() % 4 != 0)
        units[p].push_back({UNIT_PAD, 11'd0, 2'(p)});
    end
    in_frame = 1'b0;
  endtask

  initial begin
    #1 rst_n = 1'b0;
    #40 rst_n = 1'b1;

    // TABLE LOAD, THEN FRAMES IN EVERY MODE
    for (int n = 0; n < 8; n++) begin
      logic [10:0] addr;
      logic [7:0]  value;
      addr  = {2'($urandom), 3'($urandom), 2'($urandom_range(0, 2)), 4'($urandom_range(0, 10))};
      value = 8'($urandom_range(1, 255));
      config_writes.push_back({1'b0, addr, value});
      send({1'b1, OPCODE_COEFF_PROB, 9'd0, addr, value});
    end
    send({1'b1, OPCODE_COEFF_PROB, 9'd0, 11'd15, 8'd7});
    send({1'b1, 3'd5, 28'd0});
    mode_count = 4;
    send_frame(400, 4);
    send_frame(300, 2);

    // TABLE LOAD THAT WAITS FOR THE FRAMES IN FLIGHT
    config_writes.push_back({1'b1, 11'd33, 8'd200});
    send({1'b1, OPCODE_UPDATE_PROB, 9'd0, 11'd33, 8'd200});
    send_frame(300, 1);
    send_frame(0, 4);
    send_frame(500, 4);

    // FABRIC RESET IN MID-FRAME
    send_frame(300, 4, 150);
    send_frame(300, 2);

    repeat (3000) @(negedge core_clk);
    for (int p = 0; p < 4; p++)
      if (units[p].size() != 0) begin
        $display("ERROR %0d units of partition %0d not spilled", units[p].size(), p);
        errors++;
      end
    if (frames_searched != 7 || frames_coded != 7 || aborted_searches != 1 || config_writes.size() != 0) begin
      $display("ERROR %0d frames searched, %0d coded, %0d table loads left", frames_searched, frames_coded, config_writes.size());
      errors++;
    end
    if (errors == 0)
      $display("PASS front end, %0d frames", frames_coded);
    else
      $display("FAIL front end, %0d errors", errors);
    $finish;
  end

endmodule
