// One quotient bit of the new-probability division, non-restoring.
module tenc_search_divide_stage #(
  parameter int SHIFT = 8,
  parameter int PAYLOAD = 24,
  localparam int QUOTIENT_IN = SHIFT == 8 ? 1 : 8 - SHIFT
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   valid_in,
  input  logic [25:0]            remainder_in,
  input  logic [24:0]            divisor_in,
  input  logic [QUOTIENT_IN-1:0] quotient_in,
  input  logic [PAYLOAD-1:0]     payload_in,
  output logic                   valid_out,
  output logic [25:0]            remainder_out,
  output logic [24:0]            divisor_out,
  output logic [8-SHIFT:0]       quotient_out,
  output logic [PAYLOAD-1:0]     payload_out
);

  // The dividend is 256 * c0 + t / 2, so its bits below 8 are bits 8:1 of the divisor
  // and only the upper part of the remainder is carried from stage to stage. The
  // remainder is signed and lies in [-t, t); a negative one adds the divisor back in the
  // next stage instead of being restored.
  logic [25:0] upper;
  logic [25:0] result;

  if (SHIFT == 8) begin : g_first_bits
    assign upper = remainder_in;
    assign result = upper - 26'(divisor_in);
  end else begin : g_next_bits
    logic [25:0] added;
    logic [25:0] subtracted;

    // Both outcomes are formed and the sign of the incoming remainder picks one at the end.
    // The sign then drives only the output muxes and stays off the carry chain.
    assign upper = {remainder_in[24:0], divisor_in[SHIFT+1]};
    assign added = upper + 26'(divisor_in);
    assign subtracted = upper - 26'(divisor_in);
    assign result = remainder_in[25] ? added : subtracted;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_out <= 1'b0;
    else
      valid_out <= valid_in;
  end

  always_ff @(posedge clk) begin
    divisor_out <= divisor_in;
    payload_out <= payload_in;
    remainder_out <= result;
  end

  if (SHIFT == 8) begin : g_first_quotient
    always_ff @(posedge clk)
      quotient_out <= !result[25];
  end else begin : g_next_quotient
    always_ff @(posedge clk)
      quotient_out <= {quotient_in, !result[25]};
  end

endmodule
