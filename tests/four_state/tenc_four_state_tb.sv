`timescale 1ns / 1ps

// Four-state check that no control output of tenc is unknown after reset.
module tenc_four_state_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #4.3475 core_clk = ~core_clk;   // 115 MHz
  always #5.0 fabric_clk = ~fabric_clk;  // 100 MHz

  // PORTS
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         tok_valid = 1'b0;
  logic         tok_ready;
  logic [31:0]  tok_data = 32'd0;
  logic [135:0] ref_in = 136'd0;
  logic [135:0] ref_out;
  logic         part_valid;
  logic         part_ready = 1'b1;
  logic [31:0]  part_data;
  logic [1:0]   part_id;
  logic         part_last;
  logic [1:0]   part_bytes;
  logic         part_abort;
  logic         hdr_valid;
  logic         hdr_ready = 1'b1;
  logic [15:0]  hdr_data;
  logic         hdr_last;
  logic         spill_tvalid;
  logic         spill_tready = 1'b1;
  logic [63:0]  spill_tdata;
  logic         spill_tlast;
  logic [1:0]   spill_tdest;
  logic         refill_tvalid = 1'b0;
  logic         refill_tready;
  logic [63:0]  refill_tdata = 64'd0;
  logic         refill_tlast = 1'b0;
  logic [1:0]   refill_tdest = 2'd0;

  tenc dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_data      (tok_data),
    .ref_in        (ref_in),
    .ref_out       (ref_out),
    .part_valid    (part_valid),
    .part_ready    (part_ready),
    .part_data     (part_data),
    .part_id       (part_id),
    .part_last     (part_last),
    .part_bytes    (part_bytes),
    .part_abort    (part_abort),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_last      (hdr_last),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (spill_tready),
    .spill_tdata   (spill_tdata),
    .spill_tlast   (spill_tlast),
    .spill_tdest   (spill_tdest),
    .refill_tvalid (refill_tvalid),
    .refill_tready (refill_tready),
    .refill_tdata  (refill_tdata),
    .refill_tlast  (refill_tlast),
    .refill_tdest  (refill_tdest)
  );

  // OUTPUT CHECKS
  logic checking = 1'b0;
  int   unknown_count = 0;
  int   core_cycles = 0;

  task automatic report_unknown(input string name);
    unknown_count++;
    if (unknown_count <= 10)
      $display("%0t: %s is unknown", $time, name);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(tok_ready))  report_unknown("tok_ready");
      if ($isunknown(part_valid)) report_unknown("part_valid");
      if ($isunknown(part_last))  report_unknown("part_last");
      if ($isunknown(part_abort)) report_unknown("part_abort");
      if ($isunknown(hdr_valid))  report_unknown("hdr_valid");
      if ($isunknown(hdr_last))   report_unknown("hdr_last");
      if ($isunknown(scan_out))   report_unknown("scan_out");
      if ($isunknown(ref_out))    report_unknown("ref_out");
      if (part_valid === 1'b1 && $isunknown({part_data, part_id, part_bytes}))
        report_unknown("part_data, part_id or part_bytes");
      if (hdr_valid === 1'b1 && $isunknown(hdr_data))
        report_unknown("hdr_data");
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(spill_tvalid))  report_unknown("spill_tvalid");
      if ($isunknown(spill_tlast))   report_unknown("spill_tlast");
      if ($isunknown(refill_tready)) report_unknown("refill_tready");
      if (spill_tvalid === 1'b1 && $isunknown({spill_tdata, spill_tdest}))
        report_unknown("spill_tdata or spill_tdest");
    end
  end

  // SPILL TO REFILL LOOP
  // One frame of one partition is stored and returned in order once its TLAST has been seen.
  logic [63:0] beat_data [0:63];
  logic        beat_last [0:63];
  int          spilled = 0;
  int          returned = 0;
  logic        frame_spilled = 1'b0;

  always @(posedge fabric_clk) begin
    if (spill_tvalid === 1'b1 && spill_tready) begin
      beat_data[spilled] <= spill_tdata;
      beat_last[spilled] <= spill_tlast;
      spilled <= spilled + 1;
      if (spill_tlast === 1'b1)
        frame_spilled <= 1'b1;
    end

    if (refill_tvalid && refill_tready === 1'b1)
      returned = returned + 1;
    refill_tvalid <= frame_spilled && returned < spilled;
    refill_tdata  <= beat_data[returned];
    refill_tlast  <= beat_last[returned];
  end

  // WORDS SEEN
  int hdr_words = 0;
  int part_words = 0;
  logic part_done = 1'b0;

  always @(posedge core_clk) begin
    if (hdr_valid === 1'b1 && hdr_ready)
      hdr_words++;
    if (part_valid === 1'b1 && part_ready) begin
      part_words++;
      if (part_last === 1'b1)
        part_done = 1'b1;
    end
  end

  // TOKEN PORT
  task automatic send(input logic [31:0] record);
    tok_data  <= record;
    tok_valid <= 1'b1;
    @(posedge core_clk);
    while (tok_ready !== 1'b1)
      @(posedge core_clk);
    tok_valid <= 1'b0;
  endtask

  function automatic logic [31:0] probability_record(input logic [2:0] opcode, input int index,
                                                     input logic [7:0] value);
    int node = index % 11;
    int token_context = (index / 11) % 3;
    int band = (index / 33) % 8;
    int block_type = index / 264;
    return {1'b1, opcode, 9'd0, 2'(block_type), 3'(band), 2'(token_context), 4'(node), value};
  endfunction

  function automatic logic [31:0] token_record(input int token, input int token_context);
    return {1'b0, 2'd1, 3'd1, 2'(token_context), 4'(token), 11'd1, 1'b0, 2'd0, 6'd0};
  endfunction

  // WATCHDOG
  // A stuck or unknown ready would hold the sequence forever.
  initial begin
    #200000;
    $display("%0d core cycles checked, %0d spill beats, %0d header words, %0d partition words",
             core_cycles, spilled, hdr_words, part_words);
    $display("FAIL: the frame was not coded within 200 us, %0d unknown output samples",
             unknown_count);
    $finish_and_return(1);
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Both resets for 12 cycles of the slower clock, all inputs known.
    repeat (12) @(posedge fabric_clk);
    #3.1;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    checking     = 1'b1;

    // Count sweep, then tables, one frame of one partition and its coding.
    send({1'b1, 3'd0, 24'd0, 4'd1});
    for (int index = 0; index < 1056; index++)
      send(probability_record(3'd1, index, 8'd128));
    for (int index = 0; index < 1056; index++)
      send(probability_record(3'd2, index, 8'd240));
    for (int index = 0; index < 24; index++)
      send(token_record(index % 6 + 1, index % 3));
    send({1'b1, 3'd3, 28'd0});

    wait (part_done);
    repeat (200) @(posedge core_clk);

    $display("%0d core cycles checked, %0d spill beats, %0d header words, %0d partition words",
             core_cycles, spilled, hdr_words, part_words);
    if (unknown_count != 0) begin
      $display("FAIL: %0d unknown output samples after reset", unknown_count);
      $finish_and_return(1);
    end
    $display("PASS: no unknown output after reset");
    $finish;
  end

endmodule
