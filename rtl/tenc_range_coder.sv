// Range loop, bottom and byte production of one boolean encoder.
module tenc_range_coder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       drop,
  input  logic       advance,          // low while the byte queue is full
  input  logic       bool_valid,
  input  logic       bool_flush,
  input  logic       bool_bit,
  input  logic [7:0] bool_prob,
  output logic       event_valid,
  output logic       event_close,
  output logic       event_carry,
  output logic [7:0] event_byte
);

  // OPERAND STAGE
  logic        operand_valid;
  logic        operand_flush;
  logic        operand_bit;
  logic [7:0]  operand_multiplier;     // shifted left until bit 7 is set
  logic [15:0] operand_top;            // multiplier * 128 plus addend, same shift
  logic [2:0]  operand_shift;

  // RANGE STAGE
  logic [7:0]  range;
  logic [7:0]  window_mask;
  logic [15:0] product;
  logic [7:0]  window;
  logic [7:0]  normalized;

  // SPLIT STAGE
  logic        split_valid;
  logic        split_flush;
  logic        split_bit;
  logic [7:0]  split_range;
  logic [7:0]  split_window;
  logic [2:0]  split_shift;
  logic [2:0]  bit_position;           // shifts since the last byte boundary
  logic [7:0]  next_range;
  logic [7:0]  split;
  logic [3:0]  position_sum;
  logic [15:0] split_aligned;

  // BOTTOM STAGE
  logic        bottom_valid;
  logic        bottom_flush;
  logic        bottom_byte_out;
  logic [15:0] bottom_addend;
  logic [16:0] bottom;                 // carry, byte being formed, next byte
  logic [16:0] bottom_sum;
  logic [1:0]  bytes_made;             // saturates at 2
  logic        flushing;
  logic [2:0]  flush_step;

  // OPERAND STAGE
  // Both branches are written as one multiply-add on the old range, so the
  // loop needs no subtraction: a zero gives (range * p + 256 - p) >> 8 and a
  // one gives (range * (256 - p) + p - 1) >> 8. Shifting the multiplier up
  // by its leading zeros leaves at most one step of normalization.
  logic [7:0]  multiplier;
  logic [7:0]  addend;
  logic [15:0] top;
  logic [2:0]  leading_zeros;

  always_comb begin
    multiplier = bool_bit ? 8'd0 - bool_prob : bool_prob;
    addend     = ~multiplier + {7'd0, ~bool_bit};
    top        = {1'b0, multiplier, 7'd0} + {8'd0, addend};
    leading_zeros = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (multiplier[i])
        leading_zeros = 3'(7 - i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (drop | start) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= bool_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_flush      <= bool_flush;
      operand_bit        <= bool_bit;
      operand_multiplier <= multiplier << leading_zeros;
      operand_top        <= top << leading_zeros;
      operand_shift      <= leading_zeros;
    end
  end

  // RANGE LOOP
  // Range bit 7 is always set, so its row is already in the top operand. The
  // window is exact above the shift, and its low bits are masked off.
  assign window_mask = 8'hff << operand_shift;
  assign product     = 16'(range[6:0]) * 16'(operand_multiplier) + operand_top;
  assign window      = product[15:8];
  assign normalized  = window[7] ? window & window_mask : {window[6:0] & window_mask[6:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range <= 8'd255;
    end else if (start) begin
      range <= 8'd255;
    end else if (advance & operand_valid & ~operand_flush) begin
      range <= normalized;
    end
  end

  // SPLIT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (drop | start) begin
      split_valid <= 1'b0;
    end else if (advance) begin
      split_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      split_flush  <= operand_flush;
      split_bit    <= operand_bit;
      split_range  <= range;
      split_window <= window;
      split_shift  <= operand_shift;
    end
  end

  assign next_range    = split_window >> split_shift;
  assign split         = split_bit ? split_range - next_range : 8'd0;
  assign position_sum  = {1'b0, bit_position} + {1'b0, split_shift} + {3'd0, ~split_window[7]};
  assign split_aligned = {split, 8'd0} >> bit_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_position <= 3'd0;
    end else if (start) begin
      bit_position <= 3'd0;
    end else if (advance & split_valid & ~split_flush) begin
      bit_position <= position_sum[2:0];
    end
  end

  // BOTTOM STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_valid <= 1'b0;
    end else if (drop | start) begin
      bottom_valid <= 1'b0;
    end else if (advance) begin
      bottom_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      bottom_flush    <= split_flush;
      bottom_byte_out <= position_sum[3];
      bottom_addend   <= split_aligned;
    end
  end

  assign bottom_sum = bottom + {1'b0, bottom_addend};

  // Flush as the reference encoder does: the carry and the two bytes still
  // in the bottom, then zero bytes up to four bytes in all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom     <= 17'd0;
      bytes_made <= 2'd0;
      flushing   <= 1'b0;
      flush_step <= 3'd0;
    end else if (start | drop) begin
      bottom     <= 17'd0;
      bytes_made <= 2'd0;
      flushing   <= 1'b0;
      flush_step <= 3'd0;
    end else if (advance) begin
      if (flushing) begin
        flush_step <= flush_step + 3'd1;
        flushing   <= ~event_close;
      end else if (bottom_valid & bottom_flush) begin
        flushing   <= 1'b1;
        flush_step <= 3'd0;
      end else if (bottom_valid & bottom_byte_out) begin
        bottom     <= {1'b0, bottom_sum[7:0], 8'd0};
        bytes_made <= bytes_made + {1'b0, ~bytes_made[1]};
      end else if (bottom_valid) begin
        bottom <= bottom_sum;
      end
    end
  end

  // BYTE EVENTS
  always_comb begin
    event_valid = 1'b0;
    event_close = 1'b0;
    event_carry = 1'b0;
    event_byte  = 8'd0;
    if (flushing) begin
      event_valid = advance;
      case (flush_step)
        3'd0: begin
          event_carry = bottom[16];
          event_byte  = bottom[15:8];
        end
        3'd1: begin
          event_byte = bottom[7:0];
        end
        3'd2: begin
          event_close = bytes_made == 2'd2;
        end
        3'd3: begin
          event_close = bytes_made != 2'd0;
        end
        default: begin
          event_close = 1'b1;
        end
      endcase
    end else if (bottom_valid & ~bottom_flush & bottom_byte_out) begin
      event_valid = advance & ~drop & ~start;
      event_carry = bottom_sum[16];
      event_byte  = bottom_sum[15:8];
    end
  end

endmodule
