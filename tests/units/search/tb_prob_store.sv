// Unit testbench of the probability store: configuration writes, search port and encoder arbitration.
module tb_prob_store;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic             search_owns_tables = 1'b0;
  logic [2:0]       table_enable = '0;
  logic [2:0]       table_write = '0;
  logic [2:0][7:0]  table_addr = '0;
  logic [2:0][47:0] table_wdata = '0;
  logic [2:0][5:0]  table_byte_mask = '0;
  logic [2:0][47:0] table_rdata;
  logic             config_valid = 1'b0;
  logic             config_table = 1'b0;
  logic [10:0]      config_addr = '0;
  logic [7:0]       config_value = '0;
  logic [3:0]       prob_request = '0;
  logic [3:0][7:0]  prob_addr = '0;
  logic [3:0]       prob_grant;
  logic [3:0][47:0] prob_data;
  logic [3:0]       prob_data_valid;
  logic             test_mode = 1'b0;

  tenc_prob_store dut (.*);

  int          errors = 0;
  logic [47:0] model [3][256];
  logic [47:0] known [3][256];

  task automatic check(bit condition, string message);
    if (!condition) begin
      if (errors < 20)
        $display("ERROR %s", message);
      errors++;
    end
  endtask

  // CONFIGURATION WRITES
  task automatic configure(int memory_table, int type_, int band, int ctx, int node, int value);
    int address, position;
    address = (type_ << 6) | (band << 3) | (ctx << 1) | (node >= 6 ? 1 : 0);
    position = node >= 6 ? node - 6 : node;
    @(negedge clk);
    config_valid = 1'b1;
    config_table = memory_table[0];
    config_addr = 11'((type_ << 9) | (band << 6) | (ctx << 4) | node);
    config_value = 8'(value);
    for (int m = 0; m < 3; m++)
      if ((m == 2) == (memory_table == 1)) begin
        model[m][address][8*position +: 8] = 8'(value);
        known[m][address][8*position +: 8] = 8'hFF;
      end
    @(negedge clk);
    config_valid = 1'b0;
  endtask

  // SEARCH PORT
  task automatic search_read_all();
    logic [2:0][7:0] address_pipe [2];
    @(negedge clk);
    search_owns_tables = 1'b1;
    for (int address = 0; address < 258; address++) begin
      if (address >= 2)
        for (int m = 0; m < 3; m++)
          check((table_rdata[m] & known[m][address - 2]) == (model[m][address - 2] & known[m][address - 2]),
                $sformatf("table %0d word %0d is %h, expected %h", m, address - 2, table_rdata[m], model[m][address - 2]));
      table_enable = address < 256 ? '1 : '0;
      table_write = '0;
      table_addr = {3{8'(address)}};
      @(negedge clk);
    end
    table_enable = '0;
  endtask

  task automatic search_write_random(int count);
    for (int k = 0; k < count; k++) begin
      for (int m = 0; m < 3; m++) begin
        table_enable[m] = 1'b1;
        table_write[m] = 1'b1;
        table_addr[m] = 8'($urandom);
        table_wdata[m] = {$urandom, $urandom};
        table_byte_mask[m] = 6'($urandom);
        for (int b = 0; b < 6; b++)
          if (table_byte_mask[m][b]) begin
            model[m][table_addr[m]][8*b +: 8] = table_wdata[m][8*b +: 8];
            known[m][table_addr[m]][8*b +: 8] = 8'hFF;
          end
      end
      @(negedge clk);
    end
    table_enable = '0;
    table_write = '0;
  endtask

  // ENCODER TRAFFIC
  int          grants [4];
  int          expected_valid [4][$];
  logic [47:0] expected_data [4][$];
  logic [47:0] expected_mask [4][$];
  logic [3:0]  last_winner;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 4; e++) begin
        if (prob_grant[e]) begin
          grants[e]++;
          expected_data[e].push_back(model[e % 2][prob_addr[e]]);
          expected_mask[e].push_back(known[e % 2][prob_addr[e]]);
          check(prob_request[e], $sformatf("encoder %0d granted without a request", e));
          check(!search_owns_tables && !config_valid, $sformatf("encoder %0d granted while the tables are taken", e));
        end
        if (prob_data_valid[e]) begin
          check(expected_data[e].size() != 0, $sformatf("encoder %0d data without a grant", e));
          if (expected_data[e].size() != 0) begin
            logic [47:0] expected;
            logic [47:0] mask;
            expected = expected_data[e].pop_front();
            mask = expected_mask[e].pop_front();
            check((prob_data[e] & mask) == (expected & mask),
                  $sformatf("encoder %0d data %h, expected %h", e, prob_data[e], expected));
          end
        end
      end
      for (int copy = 0; copy < 2; copy++) begin
        check(!(prob_grant[copy] && prob_grant[copy + 2]), $sformatf("two grants on copy %0d", copy));
        if (!search_owns_tables && !config_valid && (prob_request[copy] || prob_request[copy + 2]))
          check(prob_grant[copy] || prob_grant[copy + 2], $sformatf("copy %0d idle with a request", copy));
      end
    end
  end

  // Exactly two cycles from grant to data: the data queue is checked one cycle late.
  logic [3:0] grant_1;
  logic [3:0] grant_2;

  always @(posedge clk) begin
    grant_1 <= prob_grant;
    grant_2 <= grant_1;
    if (rst_n)
      check(grant_2 == prob_data_valid, "prob_data_valid is not two cycles after the grant");
  end

  task automatic encoder_traffic(int cycles, int owned_from, int owned_to);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      search_owns_tables = k >= owned_from && k < owned_to;
      for (int e = 0; e < 4; e++) begin
        if (prob_grant[e] || !prob_request[e]) begin
          prob_request[e] = $urandom_range(3) != 0;
          prob_addr[e] = 8'($urandom);
        end
      end
      #1;
    end
    @(negedge clk);
    prob_request = '0;
    search_owns_tables = 1'b0;
  endtask

  task automatic fairness();
    int start_count [4];
    for (int e = 0; e < 4; e++)
      start_count[e] = grants[e];
    @(negedge clk);
    prob_request = '1;
    repeat (40) @(negedge clk);
    prob_request = '0;
    for (int e = 0; e < 4; e++)
      check(grants[e] - start_count[e] == 20, $sformatf("encoder %0d got %0d of 40 grants", e, grants[e] - start_count[e]));
  endtask

  initial begin
    for (int m = 0; m < 3; m++)
      for (int address = 0; address < 256; address++) begin
        model[m][address] = '0;
        known[m][address] = '0;
      end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int type_ = 0; type_ < 4; type_++)
      for (int band = 0; band < 8; band++)
        for (int ctx = 0; ctx < 3; ctx++)
          for (int node = 0; node < 11; node++) begin
            configure(0, type_, band, ctx, node, $urandom_range(1, 255));
            configure(1, type_, band, ctx, node, $urandom_range(1, 255));
          end
    search_read_all();
    search_write_random(200);
    search_read_all();
    search_owns_tables = 1'b0;
    encoder_traffic(2000, 800, 900);
    fairness();
    repeat (5) @(negedge clk);
    for (int e = 0; e < 4; e++) begin
      check(expected_data[e].size() == 0, $sformatf("encoder %0d lost data", e));
      check(grants[e] > 300, $sformatf("encoder %0d had only %0d grants", e, grants[e]));
    end

    if (errors == 0)
      $display("PASS tb_prob_store grants %0d %0d %0d %0d", grants[0], grants[1], grants[2], grants[3]);
    else
      $display("FAIL tb_prob_store: %0d errors", errors);
    $finish;
  end

endmodule
