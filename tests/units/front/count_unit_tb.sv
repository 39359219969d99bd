// Bypass, search read and clear, and reset sweep of one count unit.
`timescale 1ns / 1ps
module count_unit_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        count_valid = 1'b0;
  logic [8:0]  count_addr = '0;
  logic        count_ready;
  logic        count_busy;
  logic        search_read = 1'b0;
  logic [8:0]  search_addr = '0;
  logic [31:0] search_data;
  logic        search_data_valid;

  int          expected [512];
  int          errors = 0;
  int          cycle = 0;
  int          read_cycle [$];
  int          read_value [$];

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge count_ready) $display("count_ready at cycle %0d", cycle);

  tenc_count_unit dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .count_valid       (count_valid),
    .count_addr        (count_addr),
    .count_ready       (count_ready),
    .count_busy        (count_busy),
    .search_read       (search_read),
    .search_addr       (search_addr),
    .search_data       (search_data),
    .search_data_valid (search_data_valid)
  );

  // SEARCH DATA CHECK
  always @(negedge clk) begin
    if (search_data_valid) begin
      if (read_cycle.size() == 0) begin
        $display("ERROR unexpected search data at cycle %0d", cycle);
        errors++;
      end else begin
        if (cycle - read_cycle[0] != 3) begin
          $display("ERROR search data %0d cycles after the read", cycle - read_cycle[0]);
          errors++;
        end
        if (search_data != read_value[0]) begin
          $display("ERROR count %0d, expected %0d", search_data, read_value[0]);
          errors++;
        end
        void'(read_cycle.pop_front());
        void'(read_value.pop_front());
      end
    end
  end

  // One read a cycle while called back to back
  task automatic read_and_clear(input int addr);
    search_read = 1'b1;
    search_addr = addr[8:0];
    read_cycle.push_back(cycle);
    read_value.push_back(expected[addr]);
    expected[addr] = 0;
    @(negedge clk);
    search_read = 1'b0;
  endtask

  // The reset is low from time zero, without an edge, as the gated flops
  // must still be cleared.
  initial begin
    foreach (expected[i]) expected[i] = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // RESET SWEEP
    repeat (510) @(negedge clk);
    if (count_ready) begin
      $display("ERROR count_ready before the end of the sweep");
      errors++;
    end
    repeat (2) @(negedge clk);
    if (!count_ready) begin
      $display("ERROR count_ready low after the sweep");
      errors++;
    end

    // TOKEN RUNS ON FEW ADDRESSES
    for (int n = 0; n < 4000; n++) begin
      int addr;
      addr = $urandom_range(0, 3) * 37;
      count_valid = 1'b1;
      count_addr  = addr[8:0];
      expected[addr]++;
      @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        count_valid = 1'b0;
        repeat ($urandom_range(1, 4)) @(negedge clk);
      end
    end
    count_valid = 1'b0;
    while (count_busy) @(negedge clk);

    // READ, CLEAR AND READ AGAIN
    for (int a = 0; a < 4; a++)
      read_and_clear(a * 37);
    for (int a = 0; a < 4; a++)
      read_and_clear(a * 37);

    // TOKENS RIGHT AFTER THE CLEAR
    repeat (4) @(negedge clk);
    for (int n = 0; n < 5; n++) begin
      count_valid = 1'b1;
      count_addr  = 9'd37;
      expected[37]++;
      @(negedge clk);
    end
    count_valid = 1'b0;
    while (count_busy) @(negedge clk);
    read_and_clear(37);
    repeat (6) @(negedge clk);

    // CARRIES INTO EVERY BYTE
    // Counts are preset in the bank just below a byte carry, and tokens then
    // run back to back and interleaved so that each bypass source carries.
    begin
      logic [31:0] preset [4];
      preset = '{32'h0000_00fa, 32'h0000_fff9, 32'h00ff_fff8, 32'hffff_fff7};
      for (int a = 0; a < 4; a++) begin
        dut.u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[100 + a] = preset[a];
        expected[100 + a] = preset[a];
      end
    end
    for (int n = 0; n < 48; n++) begin
      int addr;
      addr = 100 + ((n < 12) ? 0 : (n < 24) ? n % 2 + 1 : (n < 36) ? n % 3 + 1 : $urandom_range(0, 3));
      count_valid = 1'b1;
      count_addr  = addr[8:0];
      expected[addr]++;
      @(negedge clk);
      if (n >= 36 && $urandom_range(0, 1) == 0) begin
        count_valid = 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
    end
    count_valid = 1'b0;
    while (count_busy) @(negedge clk);
    for (int a = 0; a < 4; a++)
      read_and_clear(100 + a);
    repeat (6) @(negedge clk);

    if (read_cycle.size() != 0) begin
      $display("ERROR %0d search reads without data", read_cycle.size());
      errors++;
    end
    if (errors == 0)
      $display("PASS count unit");
    else
      $display("FAIL count unit, %0d errors", errors);
    $finish;
  end

endmodule
