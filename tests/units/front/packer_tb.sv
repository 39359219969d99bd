// Unit and beat format of the packer, checked against a per-partition model.
`timescale 1ns / 1ps
module packer_tb
  import tenc_pkg::*;
;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pack_valid = 1'b0;
  logic        pack_ready;
  token_t      pack_token;
  logic        pack_end = 1'b0;
  logic [2:0]  pack_count = 3'd4;
  logic        pack_discard = 1'b0;
  logic        pack_drop = 1'b0;
  logic        spill_word_valid;
  logic        spill_word_ready = 1'b0;
  logic [31:0] spill_word;

  logic [15:0] expected_units [4][$];
  logic [31:0] low_word;
  logic        have_low = 1'b0;
  int          errors = 0;
  int          beats = 0;
  int          frame_ends [4];

  always #5 clk = ~clk;

  tenc_packer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pack_valid       (pack_valid),
    .pack_ready       (pack_ready),
    .pack_token       (pack_token),
    .pack_end         (pack_end),
    .pack_count       (pack_count),
    .pack_discard     (pack_discard),
    .pack_drop        (pack_drop),
    .spill_word_valid (spill_word_valid),
    .spill_word_ready (spill_word_ready),
    .spill_word       (spill_word)
  );

  // BEAT CHECK
  always @(posedge clk) begin
    spill_word_ready <= $urandom_range(0, 3) != 0;
    if (spill_word_valid && spill_word_ready) begin
      if (!have_low) begin
        low_word = spill_word;
        have_low = 1'b1;
      end else begin
        logic [63:0] beat;
        logic [1:0]  partition;
        beat      = {spill_word, low_word};
        have_low  = 1'b0;
        partition = beat[1:0];
        beats++;
        for (int u = 0; u < 4; u++) begin
          logic [15:0] unit;
          unit = beat[16*u +: 16];
          if (unit[1:0] != partition) begin
            $display("ERROR beat mixes partitions %h", beat);
            errors++;
          end
          if (expected_units[partition].size() == 0) begin
            $display("ERROR unexpected unit %h in partition %0d", unit, partition);
            errors++;
          end else begin
            if (unit != expected_units[partition][0]) begin
              $display("ERROR partition %0d unit %h, expected %h", partition, unit, expected_units[partition][0]);
              errors++;
            end
            void'(expected_units[partition].pop_front());
          end
          if (unit[15:13] == UNIT_END)
            frame_ends[partition]++;
        end
      end
    end
  end

  // Ready is sampled before the edge that takes the record
  task automatic wait_accept();
    logic ready_now;
    do begin
      ready_now = pack_ready;
      @(negedge clk);
    end while (!ready_now);
  endtask

  task automatic send_token(input logic [1:0] partition, input logic [3:0] token);
    logic [1:0]  block_type;
    logic [2:0]  band;
    logic [1:0]  ctx;
    logic [10:0] extra;
    logic        sign;
    block_type = 2'($urandom);
    band       = 3'($urandom);
    ctx        = 2'($urandom_range(0, 2));
    extra      = 11'($urandom);
    sign       = 1'($urandom);
    pack_valid = 1'b1;
    pack_end   = 1'b0;
    pack_token = '{block_type: block_type, band: band, ctx: ctx, token: token,
                   extra: extra, sign: sign, partition: partition};
    wait_accept();
    pack_valid = 1'b0;
    if (!pack_discard) begin
      expected_units[partition].push_back({1'b0, has_extra(token), block_type, band, ctx, token, sign, partition});
      if (has_extra(token))
        expected_units[partition].push_back({UNIT_EXTENSION, extra, partition});
    end
  endtask

  // End unit and pads, as many pads as fill the last beat
  task automatic send_end(input logic [2:0] count);
    pack_valid = 1'b1;
    pack_end   = 1'b1;
    pack_count = count;
    wait_accept();
    pack_valid = 1'b0;
    pack_end   = 1'b0;
    for (int p = 0; p < (pack_discard ? 0 : int'(count)); p++) begin
      expected_units[p].push_back({UNIT_END, 11'd0, 2'(p)});
      while (expected_units[p].size() % 4 != 0)
        expected_units[p].push_back({UNIT_PAD, 11'd0, 2'(p)});
    end
  endtask

  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // FRAMES OF 4, 2 AND 1 PARTITIONS
    for (int frame = 0; frame < 6; frame++) begin
      logic [2:0] count;
      count = (frame % 3 == 0) ? 3'd4 : (frame % 3 == 1) ? 3'd2 : 3'd1;
      for (int n = 0; n < 300; n++)
        send_token(2'($urandom_range(0, count - 1)), 4'($urandom_range(0, 11)));
      send_end(count);
    end

    // FRAME WITH EMPTY PARTITIONS
    send_token(2'd2, 4'd7);
    send_end(3'd4);

    // DISCARDED FRAME
    pack_discard = 1'b1;
    for (int n = 0; n < 20; n++)
      send_token(2'($urandom_range(0, 3)), 4'($urandom_range(0, 11)));
    send_end(3'd4);
    pack_discard = 1'b0;

    repeat (200) @(negedge clk);
    for (int p = 0; p < 4; p++)
      if (expected_units[p].size() != 0) begin
        $display("ERROR partition %0d has %0d units never sent", p, expected_units[p].size());
        errors++;
      end
    if (frame_ends[0] != 7 || frame_ends[1] != 5 || frame_ends[2] != 3 || frame_ends[3] != 3) begin
      $display("ERROR end units %0d %0d %0d %0d", frame_ends[0], frame_ends[1], frame_ends[2], frame_ends[3]);
      errors++;
    end
    if (errors == 0)
      $display("PASS packer, %0d beats", beats);
    else
      $display("FAIL packer, %0d errors", errors);
    $finish;
  end

endmodule
