// Dual-clock refill queue with two regions, from the refill stream to two encoders.
module tenc_refill_queue (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             beat_offer,       // a beat of this queue is offered this cycle
  output logic [1:0]       beat_space,       // by region, room for a beat in this cycle
  output logic             beat_open,        // beats are taken or dropped from the next cycle
  input  logic [63:0]      beat_data,
  input  logic             beat_last,
  input  logic             beat_region,
  input  logic             fabric_cleanup,   // spill side closing a core reset

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  output logic [1:0]       fill_valid,
  output logic [1:0][31:0] fill_word,
  input  logic [1:0]       fill_pop
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // LINK
  logic             core_run;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             core_lost_fabric;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             fabric_run;
  logic             fabric_lost_core;
  logic             drop_mode;
  logic             drop_mode_n;

  // FABRIC WRITE SIDE
  logic             accept;
  logic             input_valid;
  logic             input_valid_n;
  logic             input_second;
  logic             input_second_n;
  logic             input_region;
  logic [63:0]      input_data;
  logic [1:0]       open_partitions;
  logic [8:0]       reserve_pointer   [2];
  logic [8:0]       reserve_pointer_n [2];
  logic [8:0]       write_pointer     [2];
  logic [8:0]       write_done        [2];
  logic [8:0]       write_gray        [2];
  logic [8:0]       read_gray_sync    [2];
  logic [8:0]       read_pointer_fabric [2];
  logic             write_enable;
  logic [8:0]       write_addr;
  logic [31:0]      write_word;

  // CORE READ SIDE
  logic [8:0]       read_pointer   [2];
  logic [8:0]       read_gray      [2];
  logic [8:0]       write_gray_sync [2];
  logic [8:0]       write_pointer_core [2];
  logic [1:0]       reserved       [2];
  logic [1:0]       eligible;
  logic             start_read;
  logic             start_region;
  logic             last_region;
  logic             read_enable;
  logic             read_region;
  logic [8:0]       read_addr;
  logic             return_valid;
  logic             return_region;
  logic             word_valid;
  logic             word_region;
  logic [31:0]      read_word;        // macro output, registered at the macro
  logic [31:0]      port_a_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      port_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       skid_valid;
  logic [1:0][31:0] skid_word;
  logic [1:0]       arrive;
  logic [1:0]       pop;

  // GATED CLOCKS
  logic             input_beat_clk;

  tenc_queue_link u_link (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_run         (core_run),
    .core_lost_fabric (core_lost_fabric),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .fabric_hold      (drop_mode),
    .fabric_run       (fabric_run),
    .fabric_lost_core (fabric_lost_core)
  );

  // DROP MODE AFTER A CORE RESET
  // Beats are taken and dropped until the abort beats have gone out and
  // every partition that was open here has reached its last beat. The room
  // flags, the input beat register and the reserve pointers follow this
  // cycle's decision (drop_mode_n), not its registered copy: the beat right
  // after the last beat that closes the open partitions then waits in the
  // refill port until the queue runs, and a beat in the cycle that enters
  // drop mode is dropped, not written.
  assign accept = beat_offer & beat_space[beat_region];

  always_comb begin
    drop_mode_n = drop_mode;
    if (fabric_cleanup | (fabric_lost_core & fabric_run))
      drop_mode_n = 1'b1;
    else if (open_partitions == 2'b00)
      drop_mode_n = 1'b0;
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      drop_mode       <= 1'b0;
      open_partitions <= 2'b00;
    end else begin
      drop_mode <= drop_mode_n;
      if (accept)
        open_partitions[beat_region] <= ~beat_last;
    end
  end

  // INPUT BEAT REGISTER
  // A beat takes two cycles to write, so one queue accepts at most every
  // other cycle and the two queues together take a beat every cycle.
  always_comb begin
    input_valid_n  = input_valid;
    input_second_n = input_second;
    if (input_valid) begin
      input_second_n = ~input_second;
      if (input_second)
        input_valid_n = 1'b0;
    end
    if (accept & ~drop_mode_n & fabric_run) begin
      input_valid_n  = 1'b1;
      input_second_n = 1'b0;
    end
    if (!fabric_run)
      input_valid_n = 1'b0;
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (!fabric_run)
        reserve_pointer_n[r] = 9'd0;
      else if (accept & ~drop_mode_n & (beat_region == r[0]))
        reserve_pointer_n[r] = reserve_pointer[r] + 9'd2;
      else
        reserve_pointer_n[r] = reserve_pointer[r];
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      input_valid  <= 1'b0;
      input_second <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        reserve_pointer[r]     <= 9'd0;
        write_pointer[r]       <= 9'd0;
        write_done[r]          <= 9'd0;
        write_gray[r]          <= 9'd0;
        read_pointer_fabric[r] <= 9'd0;
      end
      write_enable <= 1'b0;
    end else begin
      input_valid  <= input_valid_n;
      input_second <= input_second_n;
      write_enable <= input_valid & fabric_run;
      for (int r = 0; r < 2; r++) begin
        reserve_pointer[r]     <= reserve_pointer_n[r];
        read_pointer_fabric[r] <= from_gray(read_gray_sync[r]);
        if (!fabric_run)
          write_pointer[r] <= 9'd0;
        else if (input_valid & (input_region == r[0]))
          write_pointer[r] <= write_pointer[r] + 9'd1;
        write_done[r] <= fabric_run ? write_pointer[r] : 9'd0;
        write_gray[r] <= to_gray(write_done[r]);
      end
    end
  end

  // ROOM FOR A BEAT
  // Only registered state and the drop decision, which is made from
  // registered state alone, are used, so that the port's ready never waits
  // on the pointer arithmetic of a beat taken in the same cycle.
  always_comb begin
    for (int r = 0; r < 2; r++)
      beat_space[r] = drop_mode_n
                    | (fabric_run & (~input_valid | input_second)
                       & (reserve_pointer[r] - read_pointer_fabric[r] <= 9'd254));
  end

  assign beat_open = drop_mode_n | fabric_run;

  tenc_clock_gate u_gate_input_beat (
    .clk       (fabric_clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (input_beat_clk)
  );

  always_ff @(posedge input_beat_clk) begin
    input_data   <= beat_data;
    input_region <= beat_region;
  end

  always_ff @(posedge fabric_clk) begin
    write_addr <= {input_region, write_pointer[input_region][7:0]};
    write_word <= input_second ? input_data[63:32] : input_data[31:0];
  end

  for (genvar r = 0; r < 2; r++) begin : g_region_sync
    tenc_sync #(.WIDTH(9)) u_read_pointer_sync (
      .clk      (fabric_clk),
      .rst_n    (fabric_rst_n),
      .async_in (read_gray[r]),
      .sync_out (read_gray_sync[r])
    );

    tenc_sync #(.WIDTH(9)) u_write_pointer_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (write_gray[r]),
      .sync_out (write_gray_sync[r])
    );
  end

  // MACRO
  tenc_sram_2p_512x32 u_queue (
    .clk_a    (core_clk),
    .enable_a (read_enable),
    .write_a  (1'b0),
    .addr_a   (read_addr),
    .wdata_a  (32'd0),
    .rdata_a  (port_a_rdata),
    .clk_b    (fabric_clk),
    .enable_b (write_enable),
    .write_b  (1'b1),
    .addr_b   (write_addr),
    .wdata_b  (write_word),
    .rdata_b  (port_b_rdata)
  );

  // CORE READ SCHEDULE
  // Each region holds a head and a skid word. A read starts only when
  // they have room for it, alternating between regions with data.
  always_comb begin
    for (int r = 0; r < 2; r++)
      eligible[r] = core_run & (write_pointer_core[r] != read_pointer[r]) & (reserved[r] != 2'd2);
    if (eligible[0] & eligible[1])
      start_region = ~last_region;
    else
      start_region = eligible[1];
    start_read = |eligible;
  end

  assign pop = fill_pop & fill_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_region  <= 1'b0;
      read_enable  <= 1'b0;
      return_valid <= 1'b0;
      word_valid   <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        read_pointer[r]       <= 9'd0;
        read_gray[r]          <= 9'd0;
        write_pointer_core[r] <= 9'd0;
        reserved[r]           <= 2'd0;
      end
    end else begin
      for (int r = 0; r < 2; r++)
        write_pointer_core[r] <= from_gray(write_gray_sync[r]);
      if (!core_run) begin
        read_enable  <= 1'b0;
        return_valid <= 1'b0;
        word_valid   <= 1'b0;
        for (int r = 0; r < 2; r++) begin
          read_pointer[r] <= 9'd0;
          read_gray[r]    <= 9'd0;
          reserved[r]     <= 2'd0;
        end
      end else begin
        read_enable  <= start_read;
        return_valid <= read_enable;
        word_valid   <= return_valid;
        if (start_read)
          last_region <= start_region;
        for (int r = 0; r < 2; r++) begin
          if (start_read & (start_region == r[0]))
            read_pointer[r] <= read_pointer[r] + 9'd1;
          read_gray[r] <= to_gray(read_pointer[r]);
          reserved[r]  <= reserved[r] + {1'b0, start_read & (start_region == r[0])} - {1'b0, pop[r]};
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_region   <= start_region;
    read_addr     <= {start_region, read_pointer[start_region][7:0]};
    return_region <= read_region;
    word_region   <= return_region;
    read_word     <= port_a_rdata;
  end

  // HEAD AND SKID WORDS
  // The macro output is registered on its own first, because the read
  // leaves no time for the head and skid selection.
  always_comb begin
    for (int r = 0; r < 2; r++)
      arrive[r] = word_valid & (word_region == r[0]);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_valid <= 2'b00;
      skid_valid <= 2'b00;
    end else if (!core_run) begin
      fill_valid <= 2'b00;
      skid_valid <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (fill_valid[r] & ~pop[r]) begin
          skid_valid[r] <= skid_valid[r] | arrive[r];
        end else if (skid_valid[r]) begin
          fill_valid[r] <= 1'b1;
          skid_valid[r] <= arrive[r];
        end else begin
          fill_valid[r] <= arrive[r];
        end
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_region_words
    logic skid_word_clk;
    logic fill_word_clk;

    tenc_clock_gate u_gate_skid_word (
      .clk       (core_clk),
      .enable    (arrive[r] & ((fill_valid[r] & ~pop[r]) | skid_valid[r])),
      .test_mode (test_mode),
      .gated_clk (skid_word_clk)
    );

    always_ff @(posedge skid_word_clk) begin
      skid_word[r] <= read_word;
    end

    tenc_clock_gate u_gate_fill_word (
      .clk       (core_clk),
      .enable    (~(fill_valid[r] & ~pop[r]) & (skid_valid[r] | arrive[r])),
      .test_mode (test_mode),
      .gated_clk (fill_word_clk)
    );

    always_ff @(posedge fill_word_clk) begin
      if (skid_valid[r])
        fill_word[r] <= skid_word[r];
      else
        fill_word[r] <= read_word;
    end
  end

endmodule
