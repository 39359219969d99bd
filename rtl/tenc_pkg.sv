// Shared record fields, unit codes and sizing of the token encoder.
package tenc_pkg;

  // SIZING
  parameter int SEARCH_LANES = 1;          // chosen from the first cell count

  // TOKEN CODES
  parameter logic [3:0] TOKEN_EOB  = 4'd0;
  parameter logic [3:0] TOKEN_ZERO = 4'd1;
  parameter logic [3:0] TOKEN_ONE  = 4'd2;
  parameter logic [3:0] TOKEN_CAT1 = 4'd6;
  parameter logic [3:0] TOKEN_CAT6 = 4'd11;

  // CONTROL OPCODES
  parameter logic [2:0] OPCODE_MODE        = 3'd0;
  parameter logic [2:0] OPCODE_COEFF_PROB  = 3'd1;
  parameter logic [2:0] OPCODE_UPDATE_PROB = 3'd2;
  parameter logic [2:0] OPCODE_FRAME_END   = 3'd3;

  // TOKEN AS PASSED FROM INGEST TO PACKER
  typedef struct packed {
    logic [1:0]  block_type;
    logic [2:0]  band;
    logic [1:0]  ctx;
    logic [3:0]  token;
    logic [10:0] extra;
    logic        sign;
    logic [1:0]  partition;
  } token_t;

  // UNIT CODES (bits 15:13 of a non-token unit)
  parameter logic [2:0] UNIT_EXTENSION = 3'b100;
  parameter logic [2:0] UNIT_PAD       = 3'b110;
  parameter logic [2:0] UNIT_END       = 3'b111;

  // True when the token skips the end-of-block branch
  function automatic logic skips_eob(input logic [1:0] block_type, input logic [2:0] band, input logic [1:0] ctx);
    if (ctx != 2'd0)
      return 1'b0;
    if (block_type == 2'd0)
      return band > 3'd1;
    return band > 3'd0;
  endfunction

  // True for cat1 to cat6, which carry extra bits
  function automatic logic has_extra(input logic [3:0] token);
    return token >= TOKEN_CAT1;
  endfunction

endpackage
