`timescale 1ns / 1ps

// Scan shift through every chain of the placed tenc netlist.
module tenc_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int COMPARED = 128;         // bits checked at each scan_out

  // CLOCKS
  // Both clocks run in phase at the 50 MHz shift rate.
  logic shift_clk = 1'b0;

  always #10.0 shift_clk = ~shift_clk;

  // PORTS
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;              // a net, so that a second driver shows as X
  logic         tok_ready;
  logic [135:0] ref_out;
  logic         part_valid;
  logic [31:0]  part_data;
  logic [1:0]   part_id;
  logic         part_last;
  logic [1:0]   part_bytes;
  logic         part_abort;
  logic         hdr_valid;
  logic [15:0]  hdr_data;
  logic         hdr_last;
  logic         spill_tvalid;
  logic [63:0]  spill_tdata;
  logic         spill_tlast;
  logic [1:0]   spill_tdest;
  logic         refill_tready;

  tenc dut (
    .core_clk      (shift_clk),
    .fabric_clk    (shift_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tok_valid     (1'b0),
    .tok_ready     (tok_ready),
    .tok_data      (32'd0),
    .ref_in        (136'd0),
    .ref_out       (ref_out),
    .part_valid    (part_valid),
    .part_ready    (1'b0),
    .part_data     (part_data),
    .part_id       (part_id),
    .part_last     (part_last),
    .part_bytes    (part_bytes),
    .part_abort    (part_abort),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (1'b0),
    .hdr_data      (hdr_data),
    .hdr_last      (hdr_last),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (1'b0),
    .spill_tdata   (spill_tdata),
    .spill_tlast   (spill_tlast),
    .spill_tdest   (spill_tdest),
    .refill_tvalid (1'b0),
    .refill_tready (refill_tready),
    .refill_tdata  (64'd0),
    .refill_tlast  (1'b0),
    .refill_tdest  (2'd0)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  initial begin
    int given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), given)) begin
        $display("FAIL: no +length_%0d given", chain);
        $finish_and_return(1);
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERN
  // A 31-bit LFSR for each chain, seeded apart, so that no shift by a few bits matches.
  logic [30:0] lfsr [CHAINS];
  logic [7:0]  sent [MAX_CYCLES];

  // SHIFT AND COMPARE
  int cycle = 0;
  int matched [CHAINS];
  int mismatched [CHAINS];
  int failures = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'd1;
      matched[chain] = 0;
      mismatched[chain] = 0;
    end
    #1;
    if (longest + COMPARED > MAX_CYCLES) begin
      $display("FAIL: a chain of %0d bits is longer than the bench allows", longest);
      $finish_and_return(1);
    end

    // Input changes at the falling edge, and scan_out is read there after the rising edge.
    while (cycle < longest + COMPARED) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          if (scan_out[chain] === sent[cycle - length[chain]][chain]) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (mismatched[chain] <= 3)
              $display("%0t: scan_out[%0d] is %b after %0d cycles, %b was shifted in %0d cycles earlier",
                       $time, chain, scan_out[chain], cycle, sent[cycle - length[chain]][chain],
                       length[chain]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};
      end
      scan_in = sent[cycle];
      cycle++;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits, %0d of %0d compared bits matched, %s", chain, length[chain],
               matched[chain], COMPARED, matched[chain] == COMPARED ? "ok" : "FAIL");
      if (matched[chain] != COMPARED)
        failures++;
    end
    if (failures != 0) begin
      $display("FAIL: %0d of %0d chains did not shift", failures, CHAINS);
      $finish_and_return(1);
    end
    $display("PASS: every chain shifts its pattern through in exactly its length");
    $finish;
  end

endmodule
