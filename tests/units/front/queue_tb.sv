// Spill and refill queues across the two clocks, with a reset of each domain.
`timescale 1ns / 1ps
module queue_tb
  import tenc_pkg::*;
;

  logic             core_clk = 1'b0;
  logic             fabric_clk = 1'b0;
  logic             core_rst_raw = 1'b1;
  logic             fabric_rst_raw = 1'b1;
  logic             core_rst_n;
  logic             fabric_rst_n;

  // SPILL PORTS
  logic             word_valid = 1'b0;
  logic             word_ready;
  logic [31:0]      word_data = '0;
  logic             fabric_down;
  logic             spill_tvalid;
  logic             spill_tready = 1'b0;
  logic [63:0]      spill_tdata;
  logic             spill_tlast;
  logic [1:0]       spill_tdest;
  logic             fabric_cleanup;

  // REFILL PORTS
  logic             refill_tvalid = 1'b0;
  logic             refill_tready;
  logic [63:0]      refill_tdata = '0;
  logic             refill_tlast = 1'b0;
  logic [1:0]       refill_tdest = '0;
  logic [1:0]       space_even;
  logic [1:0]       space_odd;
  logic             open_even;
  logic             open_odd;
  logic             offer_even;
  logic             offer_odd;
  logic [63:0]      beat_data;
  logic             beat_last;
  logic             beat_region;
  logic [1:0]       fill_valid_even;
  logic [1:0][31:0] fill_word_even;
  logic [1:0]       fill_pop_even;
  logic [1:0]       fill_valid_odd;
  logic [1:0][31:0] fill_word_odd;
  logic [1:0]       fill_pop_odd;
  logic [3:0]       fill_valid;
  logic [3:0][31:0] fill_word;
  logic [3:0]       fill_pop = '0;

  // MODEL STATE
  logic [31:0]      write_words [$];
  logic [63:0]      spill_expected [$];
  logic [63:0]      refill_beats [4][$];
  logic [31:0]      fill_expected [4][$];
  logic [3:0]       spill_open = '0;
  logic [3:0]       refill_open = '0;
  logic [63:0]      abort_expected [$];
  logic             check_spill = 1'b1;
  logic             traffic = 1'b0;
  int               errors = 0;
  int               spill_beats = 0;
  int               refill_words = 0;
  int               abort_beats = 0;
  int               dropped_beats = 0;
  logic             last_odd = 1'b0;
  logic             driving = 1'b0;
  logic             stall_first = 1'b0;
  logic             refill_hold = 1'b0;
  logic             burst = 1'b0;
  int               burst_beats = 0;
  int               burst_stalls = 0;

  // DIRECTED REFILL BEATS
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  dest;
    logic        last;
    logic        kept;   // reaches the encoders
    logic [3:0]  idle;   // idle bus cycles after the previous transfer
  } refill_step;
  refill_step       directed_beats [$];
  logic             offered_directed = 1'b0;
  logic             offered_kept = 1'b0;
  int               directed_wait = 0;
  int               directed_taken = 0;
  int               directed_cycles [$];
  int               fabric_cycle = 0;

  always #4.3475 core_clk = ~core_clk;
  always #5 fabric_clk = ~fabric_clk;

  tenc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tenc_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (fabric_rst_n)
  );

  tenc_spill_queue u_spill (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .fabric_down    (fabric_down),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .spill_tvalid   (spill_tvalid),
    .spill_tready   (spill_tready),
    .spill_tdata    (spill_tdata),
    .spill_tlast    (spill_tlast),
    .spill_tdest    (spill_tdest),
    .fabric_cleanup (fabric_cleanup),
    .test_mode      (1'b0)
  );

  tenc_refill_queue u_refill_even (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .beat_offer     (offer_even),
    .beat_space     (space_even),
    .beat_open      (open_even),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_region    (beat_region),
    .fabric_cleanup (fabric_cleanup),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .fill_valid     (fill_valid_even),
    .fill_word      (fill_word_even),
    .fill_pop       (fill_pop_even)
  );

  tenc_refill_queue u_refill_odd (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .beat_offer     (offer_odd),
    .beat_space     (space_odd),
    .beat_open      (open_odd),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_region    (beat_region),
    .fabric_cleanup (fabric_cleanup),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .fill_valid     (fill_valid_odd),
    .fill_word      (fill_word_odd),
    .fill_pop       (fill_pop_odd)
  );

  tenc_refill_port u_refill_port (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .refill_tvalid (refill_tvalid),
    .refill_tready (refill_tready),
    .refill_tdata  (refill_tdata),
    .refill_tlast  (refill_tlast),
    .refill_tdest  (refill_tdest),
    .space_even    (space_even),
    .space_odd     (space_odd),
    .open_even     (open_even),
    .open_odd      (open_odd),
    .offer_even    (offer_even),
    .offer_odd     (offer_odd),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_region   (beat_region)
  );
  assign fill_valid    = {fill_valid_odd[1], fill_valid_even[1], fill_valid_odd[0], fill_valid_even[0]};
  assign fill_word     = {fill_word_odd[1], fill_word_even[1], fill_word_odd[0], fill_word_even[0]};
  assign fill_pop_even = {fill_pop[2], fill_pop[0]};
  assign fill_pop_odd  = {fill_pop[3], fill_pop[1]};

  // FRAME GENERATOR
  function automatic logic [63:0] unit_beat(input int p, input logic last);
    logic [63:0] beat;
    for (int u = 0; u < 4; u++)
      beat[16*u +: 16] = {1'b0, 13'($urandom), 2'(p)};
    if (last) begin
      int end_slot;
      end_slot = $urandom_range(0, 3);
      beat[16*end_slot +: 16] = {UNIT_END, 11'd0, 2'(p)};
      for (int u = end_slot + 1; u < 4; u++)
        beat[16*u +: 16] = {UNIT_PAD, 11'd0, 2'(p)};
    end
    return beat;
  endfunction

  // Every partition gets one to six beats, the last with an end unit.
  task automatic make_frame();
    int          left [4];
    logic [63:0] beat;
    for (int p = 0; p < 4; p++)
      left[p] = $urandom_range(1, 6);
    while (left[0] + left[1] + left[2] + left[3] > 0) begin
      int p;
      do p = $urandom_range(0, 3); while (left[p] == 0);
      left[p]--;
      beat = unit_beat(p, left[p] == 0);
      write_words.push_back(beat[31:0]);
      write_words.push_back(beat[63:32]);
      spill_expected.push_back(beat);
    end
  endtask

  function automatic logic has_end(input logic [63:0] beat);
    for (int u = 0; u < 4; u++)
      if (beat[16*u + 13 +: 3] == UNIT_END)
        return 1'b1;
    return 1'b0;
  endfunction

  // CORE WRITER
  always @(posedge core_clk) begin
    if (word_valid && word_ready) begin
      void'(write_words.pop_front());
    end
  end

  always @(negedge core_clk) begin
    word_valid <= traffic && core_rst_n && (write_words.size() != 0) && ($urandom_range(0, 4) != 0);
    word_data  <= (write_words.size() != 0) ? write_words[0] : '0;
  end

  // SPILL MONITOR
  always @(posedge fabric_clk) begin
    if (spill_tvalid && spill_tready) begin
      if (abort_expected.size() != 0) begin
        if (spill_tdata != abort_expected[0] || !spill_tlast || spill_tdest != abort_expected[0][1:0]) begin
          $display("ERROR abort beat %h tdest %0d, expected %h", spill_tdata, spill_tdest, abort_expected[0]);
          errors++;
        end
        void'(abort_expected.pop_front());
        abort_beats++;
      end else if (check_spill) begin
        if (spill_expected.size() == 0) begin
          $display("ERROR unexpected spill beat %h", spill_tdata);
          errors++;
        end else begin
          if (spill_tdata != spill_expected[0]) begin
            $display("ERROR spill beat %h, expected %h", spill_tdata, spill_expected[0]);
            errors++;
          end
          void'(spill_expected.pop_front());
        end
        if (spill_tdest != spill_tdata[1:0] || spill_tlast != has_end(spill_tdata)) begin
          $display("ERROR spill tdest %0d tlast %0d for %h", spill_tdest, spill_tlast, spill_tdata);
          errors++;
        end
        refill_beats[spill_tdest].push_back(spill_tdata);
      end
      spill_beats++;
      spill_open[spill_tdest] = ~spill_tlast;
    end
    spill_tready <= $urandom_range(0, 3) != 0;
  end

  // REFILL DRIVER
  // Alternates even and odd partitions and holds a beat until it is taken.
  // In a burst the next beat is offered in the cycle after every transfer,
  // and a beat that waits while both parities still have beats is counted.
  // Directed beats go first and keep their own idle cycles.
  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (refill_tvalid && !refill_tready && burst
        && refill_beats[0].size() + refill_beats[2].size() != 0
        && refill_beats[1].size() + refill_beats[3].size() != 0)
      burst_stalls++;
    if (refill_tvalid && refill_tready) begin
      if (refill_beats[refill_tdest].size() != 0 && refill_beats[refill_tdest][0] == refill_tdata)
        void'(refill_beats[refill_tdest].pop_front());
      if (driving && (offered_kept || !offered_directed)) begin
        fill_expected[refill_tdest].push_back(refill_tdata[31:0]);
        fill_expected[refill_tdest].push_back(refill_tdata[63:32]);
      end else begin
        dropped_beats++;
      end
      refill_open[refill_tdest] = ~refill_tlast;
      refill_tvalid <= 1'b0;
      if (burst)
        burst_beats++;
      if (offered_directed) begin
        directed_taken++;
        directed_cycles.push_back(fabric_cycle);
        directed_wait = (directed_beats.size() != 0) ? int'(directed_beats[0].idle) : 0;
      end
    end else if (directed_wait != 0) begin
      directed_wait--;
    end
    if ((!refill_tvalid || refill_tready) && directed_beats.size() != 0) begin
      if (directed_wait == 0) begin
        refill_tvalid    <= 1'b1;
        refill_tdata     <= directed_beats[0].data;
        refill_tlast     <= directed_beats[0].last;
        refill_tdest     <= directed_beats[0].dest;
        offered_directed <= 1'b1;
        offered_kept     <= directed_beats[0].kept;
        void'(directed_beats.pop_front());
      end
    end else if ((!refill_tvalid || refill_tready) && fabric_rst_n && !refill_hold
        && (burst || $urandom_range(0, 3) != 0)) begin
      int choice;
      int side;
      choice = -1;
      side   = $urandom_range(0, 1);
      for (int k = 0; k < 4; k++) begin
        int p;
        if (burst)
          p = ((last_odd ? 0 : 1) + 2 * ((side + k) % 2) + k / 2) % 4;
        else
          p = (k + (last_odd ? 0 : 1) + 2 * $urandom_range(0, 1)) % 4;
        if (choice < 0 && refill_beats[p].size() != 0)
          choice = p;
      end
      if (choice >= 0) begin
        refill_tvalid    <= 1'b1;
        refill_tdata     <= refill_beats[choice][0];
        refill_tlast     <= has_end(refill_beats[choice][0]);
        refill_tdest     <= 2'(choice);
        last_odd         <= choice[0];
        offered_directed <= 1'b0;
      end
    end
  end

  // ENCODER SIDE
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fill_valid[p] && fill_pop[p]) begin
        if (fill_expected[p].size() == 0) begin
          $display("ERROR unexpected word %h in partition %0d", fill_word[p], p);
          errors++;
        end else begin
          if (fill_word[p] != fill_expected[p][0]) begin
            $display("ERROR partition %0d word %h, expected %h", p, fill_word[p], fill_expected[p][0]);
            errors++;
          end
          void'(fill_expected[p].pop_front());
        end
        refill_words++;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++)
      fill_pop[p] <= (burst || $urandom_range(0, 2) != 0) && !(stall_first && p == 0);
  end

  // REFILL RESTART AFTER A CORE RESET
  // The open partitions are returned at full rate across the cycles where the
  // fabric side first sees the reset, and every one of those beats must be
  // dropped. After the restart the rest of them is sent, and the next frame
  // starts idle_cycles after the TLAST of final_partition, which closes last.
  // An even and an odd partition must be open, and final_partition is even.
  function automatic refill_step make_step(input int p, input logic last, input logic kept);
    return '{data: unit_beat(p, last), dest: 2'(p), last: last, kept: kept, idle: 4'd0};
  endfunction

  task automatic queue_alternating(ref refill_step steps [$], ref refill_step even_steps [$],
                                   ref refill_step odd_steps [$]);
    logic odd_turn;
    odd_turn = 1'b0;
    while (even_steps.size() + odd_steps.size() != 0) begin
      if ((odd_turn && odd_steps.size() != 0) || even_steps.size() == 0)
        steps.push_back(odd_steps.pop_front());
      else
        steps.push_back(even_steps.pop_front());
      odd_turn = ~odd_turn;
    end
  endtask

  task automatic refill_restart(input logic [3:0] open, input int final_partition, input int idle_cycles);
    refill_step steps [$];
    refill_step even_steps [$];
    refill_step odd_steps [$];
    refill_step next_steps [4][$];
    int         start_errors;
    int         start_words;
    int         start_dropped;
    int         start_taken;
    int         taken_at_reset;
    int         frame_words;
    int         close_beats;
    int         cycles;

    start_errors  = errors;
    start_dropped = dropped_beats;
    start_taken   = directed_taken;
    refill_hold   = 1'b1;
    traffic       = 1'b0;

    // OPEN PARTITIONS AT FULL RATE
    for (int k = 0; k < 12; k++) begin
      int p;
      do p = 2 * $urandom_range(0, 1) + (k % 2); while (!open[p]);
      steps.push_back(make_step(p, 1'b0, 1'b1));
    end
    @(negedge fabric_clk);
    directed_beats = steps;
    steps.delete();
    cycles = 0;
    while (cycles < 100 && directed_taken - start_taken < 4) begin
      @(negedge fabric_clk);
      cycles++;
    end
    if (cycles == 100) begin
      $display("ERROR refill port took %0d beats before the core reset", directed_taken - start_taken);
      errors++;
    end

    // CORE RESET WITH BEATS IN FLIGHT
    for (int p = 0; p < 4; p++)
      if (spill_open[p] || (spill_open == 4'd0 && p == 0))
        abort_expected.push_back({{3{UNIT_PAD, 11'd0, 2'(p)}}, UNIT_END, 10'd0, 1'b1, 2'(p)});
    @(posedge fabric_clk);
    #3;
    core_rst_raw   = 1'b0;
    driving        = 1'b0;
    taken_at_reset = directed_taken;
    for (int p = 0; p < 4; p++)
      fill_expected[p].delete();
    repeat (6) @(posedge fabric_clk);
    #1;
    if (directed_taken - taken_at_reset != 6) begin
      $display("ERROR refill port took %0d beats in the 6 cycles after the core reset was asserted",
               directed_taken - taken_at_reset);
      errors++;
    end
    repeat (2) @(negedge fabric_clk);
    core_rst_raw = 1'b1;

    cycles = 0;
    while (cycles < 400 && (directed_beats.size() != 0 || refill_tvalid || abort_expected.size() != 0
           || !core_rst_n)) begin
      @(negedge fabric_clk);
      cycles++;
    end
    if (cycles == 400) begin
      $display("ERROR core reset not closed: %0d refill beats, %0d abort beats left", directed_beats.size(),
               abort_expected.size());
      errors++;
    end
    repeat (20) @(negedge core_clk);
    if (!refill_tready) begin
      $display("ERROR refill_tready low with partitions %b still open after the core reset", refill_open);
      errors++;
    end

    // REST OF THE OPEN PARTITIONS, THEN THE NEXT FRAME
    for (int p = 0; p < 4; p++)
      if (open[p] && p != final_partition) begin
        if (p % 2 == 0) begin
          even_steps.push_back(make_step(p, 1'b0, 1'b0));
          even_steps.push_back(make_step(p, 1'b1, 1'b0));
        end else begin
          odd_steps.push_back(make_step(p, 1'b1, 1'b0));
        end
      end
    // The final partition ends with a run of four beats, because the port
    // stalls while the odd queue restarts and the next frame's first beat
    // must be taken right after the last TLAST.
    for (int k = 0; k < 3; k++)
      even_steps.push_back(make_step(final_partition, 1'b0, 1'b0));
    even_steps.push_back(make_step(final_partition, 1'b1, 1'b0));
    queue_alternating(steps, even_steps, odd_steps);
    close_beats = steps.size();

    frame_words = 0;
    for (int p = 0; p < 4; p++) begin
      int count;
      count = $urandom_range(1, 3);
      for (int k = 0; k < count; k++)
        next_steps[p].push_back(make_step(p, k == count - 1, 1'b1));
      frame_words += 2 * count;
    end
    while (next_steps[0].size() + next_steps[2].size() != 0) begin
      for (int p = 0; p < 4; p += 2)
        if (next_steps[p].size() != 0)
          even_steps.push_back(next_steps[p].pop_front());
    end
    while (next_steps[1].size() + next_steps[3].size() != 0) begin
      for (int p = 1; p < 4; p += 2)
        if (next_steps[p].size() != 0)
          odd_steps.push_back(next_steps[p].pop_front());
    end
    even_steps[0].idle = 4'(idle_cycles);
    queue_alternating(steps, even_steps, odd_steps);

    @(negedge fabric_clk);
    start_words    = refill_words;
    driving        = 1'b1;
    directed_cycles.delete();
    directed_beats = steps;

    // EVERY WORD OF THE NEXT FRAME, IN ORDER
    cycles = 0;
    while (cycles < 2000 && (directed_beats.size() != 0 || refill_tvalid
           || fill_expected[0].size() + fill_expected[1].size() + fill_expected[2].size() + fill_expected[3].size() != 0)) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (20) @(negedge core_clk);
    if (cycles == 2000) begin
      $display("ERROR next frame not delivered: %0d beats not taken, %0d %0d %0d %0d words missing",
               directed_beats.size(), fill_expected[0].size(), fill_expected[1].size(), fill_expected[2].size(),
               fill_expected[3].size());
      errors++;
    end
    if (refill_words - start_words != frame_words) begin
      $display("ERROR %0d words reached the encoders after the restart, the next frame has %0d",
               refill_words - start_words, frame_words);
      errors++;
    end
    if (refill_open != 4'd0) begin
      $display("ERROR refill partitions %b open after the next frame", refill_open);
      errors++;
    end
    if (directed_cycles.size() <= close_beats) begin
      $display("ERROR first beat of the next frame never taken");
      errors++;
    end else if (directed_cycles[close_beats] - directed_cycles[close_beats - 1] != idle_cycles + 1) begin
      $display("ERROR first beat of the next frame taken in cycle %0d after the last TLAST, not in cycle %0d",
               directed_cycles[close_beats] - directed_cycles[close_beats - 1], idle_cycles + 1);
      errors++;
    end
    for (int p = 0; p < 4; p++)
      fill_expected[p].delete();
    directed_beats.delete();

    if (errors == start_errors)
      $display("refill restart, open %b, %0d idle after TLAST %0d: %0d beats dropped, %0d words of the next frame",
               open, idle_cycles, final_partition, dropped_beats - start_dropped, frame_words);
    else
      $display("FAIL refill restart, open %b, %0d idle after TLAST %0d: %0d errors",
               open, idle_cycles, final_partition, errors - start_errors);
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit && (write_words.size() != 0 || spill_expected.size() != 0
           || refill_beats[0].size() + refill_beats[1].size() + refill_beats[2].size() + refill_beats[3].size() != 0
           || fill_expected[0].size() + fill_expected[1].size() + fill_expected[2].size() + fill_expected[3].size() != 0)) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles == limit) begin
      $display("ERROR traffic not drained: %0d words, %0d spill beats, %0d %0d %0d %0d fill words left",
               write_words.size(), spill_expected.size(), fill_expected[0].size(), fill_expected[1].size(),
               fill_expected[2].size(), fill_expected[3].size());
      errors++;
    end
  endtask

  task automatic clear_model();
    write_words.delete();
    spill_expected.delete();
    for (int p = 0; p < 4; p++) begin
      refill_beats[p].delete();
      fill_expected[p].delete();
    end
  endtask

  initial begin
    #1;
    core_rst_raw   = 1'b0;
    fabric_rst_raw = 1'b0;
    #50;
    core_rst_raw   = 1'b1;
    fabric_rst_raw = 1'b1;
    driving = 1'b1;

    // NORMAL TRAFFIC, FIRST WITH ENCODER 0 STALLED UNTIL ITS REGION FILLS
    traffic     = 1'b1;
    stall_first = 1'b1;
    for (int f = 0; f < 60; f++)
      make_frame();
    repeat (6000) @(negedge core_clk);
    if (u_refill_even.reserve_pointer[0] - u_refill_even.read_pointer_fabric[0] < 9'd250) begin
      $display("ERROR region 0 never filled");
      errors++;
    end
    stall_first = 1'b0;
    wait_drained(20000);
    $display("normal traffic: %0d spill beats, %0d refill words", spill_beats, refill_words);

    // FULL RATE WITH ALTERNATING PARITIES
    // The beats are spilled first, then returned back to back while every
    // encoder pops each cycle, so only the port and the queue inputs limit the rate.
    refill_hold = 1'b1;
    for (int f = 0; f < 30; f++)
      make_frame();
    while (write_words.size() != 0 || spill_expected.size() != 0)
      @(negedge core_clk);
    @(negedge fabric_clk);
    burst       = 1'b1;
    refill_hold = 1'b0;
    wait_drained(20000);
    burst = 1'b0;
    $display("full rate: %0d beats, %0d waits with both parities offered", burst_beats, burst_stalls);
    if (burst_stalls != 0) begin
      $display("ERROR refill port waited while beats alternated");
      errors++;
    end

    // CORE RESET IN MID-TRAFFIC
    for (int f = 0; f < 20; f++)
      make_frame();
    repeat (300) @(negedge core_clk);
    @(posedge fabric_clk);
    #1;
    core_rst_raw = 1'b0;
    traffic      = 1'b0;
    driving      = 1'b0;
    check_spill  = 1'b0;
    // The beat on the bus may go out first; the abort beats follow it.
    wait (u_spill.close_state == 2'd2);
    begin
      logic [3:0] open;
      open = (u_spill.open_partitions == 4'd0) ? 4'b0001 : u_spill.open_partitions;
      for (int p = 0; p < 4; p++)
        if (open[p])
          abort_expected.push_back({{3{UNIT_PAD, 11'd0, 2'(p)}}, UNIT_END, 10'd0, 1'b1, 2'(p)});
    end
    clear_model();
    $display("core reset: refill open %b, queue flags %b %b, drop %b %b", refill_open,
             u_refill_odd.open_partitions, u_refill_even.open_partitions, u_refill_odd.drop_mode, u_refill_even.drop_mode);
    // The beat on the bus is taken first, so it decides whether its own
    // partition still needs a closing beat.
    begin
      logic [3:0] open_after;
      open_after = refill_open;
      if (refill_tvalid)
        open_after[refill_tdest] = ~refill_tlast;
      for (int p = 0; p < 4; p++)
        if (open_after[p])
          refill_beats[p].push_back({UNIT_END, 11'd0, 2'(p), {3{UNIT_PAD, 11'd0, 2'(p)}}});
    end
    repeat (40) @(negedge core_clk);
    core_rst_raw = 1'b1;
    repeat (200) @(negedge core_clk);
    if (abort_expected.size() != 0) begin
      $display("ERROR %0d abort beats not sent", abort_expected.size());
      errors++;
    end
    for (int p = 0; p < 4; p++)
      if (refill_beats[p].size() != 0 || refill_open[p]) begin
        $display("ERROR refill partition %0d not closed after the core reset", p);
        errors++;
      end
    if (spill_open != 4'd0) begin
      $display("ERROR spill partitions %b open after the abort beats", spill_open);
      errors++;
    end
    clear_model();
    check_spill = 1'b1;
    driving     = 1'b1;
    traffic     = 1'b1;
    for (int f = 0; f < 20; f++)
      make_frame();
    wait_drained(20000);
    $display("after core reset: %0d abort beats, %0d refill beats dropped", abort_beats, dropped_beats);

    // FABRIC RESET IN MID-TRAFFIC
    for (int f = 0; f < 20; f++)
      make_frame();
    repeat (300) @(negedge core_clk);
    fabric_rst_raw = 1'b0;
    traffic        = 1'b0;
    check_spill    = 1'b0;
    refill_tvalid  = 1'b0;
    repeat (3) @(negedge core_clk);
    if (spill_tvalid) begin
      $display("ERROR spill_tvalid high in fabric reset");
      errors++;
    end
    // Words already at the encoders may still be taken until the core side
    // has seen the reset through its synchronizer.
    repeat (20) @(negedge core_clk);
    clear_model();
    spill_open  = '0;
    refill_open = '0;
    if (!fabric_down) begin
      $display("ERROR fabric reset not seen on the core side");
      errors++;
    end
    fabric_rst_raw = 1'b1;
    repeat (50) @(negedge core_clk);
    if (fabric_down) begin
      $display("ERROR core side still down after the fabric reset");
      errors++;
    end
    if (fill_valid != 4'd0) begin
      $display("ERROR refill words left after the fabric reset");
      errors++;
    end
    clear_model();
    check_spill = 1'b1;
    traffic     = 1'b1;
    for (int f = 0; f < 20; f++)
      make_frame();
    wait_drained(20000);

    // REFILL RESTART AFTER A CORE RESET
    refill_restart(4'b0111, 0, 0);
    refill_restart(4'b1111, 2, 0);
    refill_restart(4'b0011, 0, 1);

    if (errors == 0)
      $display("PASS queues, %0d spill beats, %0d refill words", spill_beats, refill_words);
    else
      $display("FAIL queues, %0d errors", errors);
    $finish;
  end

endmodule
