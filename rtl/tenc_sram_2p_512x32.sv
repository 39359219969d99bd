// Two-port 512x32 SRAM macro with its test and delay pins tied off.
module tenc_sram_2p_512x32 (
  input  logic        clk_a,
  input  logic        enable_a,
  input  logic        write_a,
  input  logic [8:0]  addr_a,
  input  logic [31:0] wdata_a,
  output logic [31:0] rdata_a,
  input  logic        clk_b,
  input  logic        enable_b,
  input  logic        write_b,
  input  logic [8:0]  addr_b,
  input  logic [31:0] wdata_b,
  output logic [31:0] rdata_b
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (enable_a),
    .A_WEN       (enable_a & write_a),
    .A_REN       (enable_a & ~write_a),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (enable_b),
    .B_WEN       (enable_b & write_b),
    .B_REN       (enable_b & ~write_b),
    .B_ADDR      (addr_b),
    .B_DIN       (wdata_b),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
