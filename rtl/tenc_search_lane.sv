// Search lane: branch counts, new probability, savings and update decision for its block types.
module tenc_search_lane
  import tenc_pkg::*;
  import tenc_cost_pkg::*;
#(
  parameter int LANES = SEARCH_LANES,
  parameter int LANE = 0,
  localparam int TYPES = 4 / LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  evaluate,
  output logic [TYPES-1:0]      bank_read,
  output logic [TYPES-1:0][8:0] bank_addr,
  input  logic [TYPES-1:0][31:0] bank_data,
  output logic                  reads_done,
  output logic                  table_read,      // copy 1 and update table, one address
  output logic [7:0]            table_read_addr,
  input  logic [47:0]           old_rdata,
  input  logic [47:0]           update_rdata,
  output logic                  copy_write,
  output logic [7:0]            copy_addr,
  output logic [47:0]           copy_wdata,
  output logic [5:0]            copy_byte_mask,
  output logic                  flags_write,
  output logic [7:0]            flags_addr,
  output logic [47:0]           flags_wdata,
  output logic                  done
);

  // Bank data returns four cycles after a read is issued (output register and bank latency),
  // and one more cycle puts it into the count register.
  localparam int STREAM_DELAY = 5;

  // Table reads land in the holding registers at stream phases 1 and 6. The flag write
  // phase avoids the table reads of this lane and of a lane two cycles later or earlier.
  localparam logic [3:0] READ_PHASE_HIGH = 4'd3;
  localparam logic [3:0] READ_PHASE_LOW  = 4'd8;
  localparam logic [3:0] FLAGS_PHASE     = 4'd0;

  function automatic logic [1:0] block_type(input logic [1:0] type_index);
    return 2'(LANE + LANES * type_index);
  endfunction

  // READ SEQUENCE
  logic [3:0] read_phase;
  logic       read_valid;
  logic [1:0] read_type_index;
  logic [2:0] read_band;
  logic [1:0] read_ctx;
  logic       read_previous_valid;
  logic [1:0] read_previous_type_index;
  logic [2:0] read_previous_band;
  logic [1:0] read_previous_ctx;

  tenc_search_slot_counter #(.TYPES(TYPES)) u_read_counter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start),
    .phase               (read_phase),
    .slot_valid          (read_valid),
    .type_index          (read_type_index),
    .band                (read_band),
    .ctx                 (read_ctx),
    .previous_valid      (read_previous_valid),
    .previous_type_index (read_previous_type_index),
    .previous_band       (read_previous_band),
    .previous_ctx        (read_previous_ctx)
  );

  // Token 0 of the previous context goes out beside token 11 of the current one.
  logic tail_read;

  assign tail_read = read_phase == 4'd0 && read_previous_valid;

  always_comb begin
    for (int index = 0; index < TYPES; index++) begin
      bank_read[index] = 1'b0;
      bank_addr[index] = {read_band, read_ctx, 4'(4'd11 - read_phase)};
      if (tail_read && read_previous_type_index == 2'(index)) begin
        bank_read[index] = 1'b1;
        bank_addr[index] = {read_previous_band, read_previous_ctx, TOKEN_EOB};
      end else if (read_valid && read_type_index == 2'(index)) begin
        bank_read[index] = 1'b1;
      end
    end
  end

  assign reads_done = tail_read && !read_valid;

  assign table_read = evaluate && read_previous_valid && (read_phase == READ_PHASE_HIGH || read_phase == READ_PHASE_LOW);
  assign table_read_addr = {block_type(read_previous_type_index), read_previous_band, read_previous_ctx, read_phase == READ_PHASE_HIGH};

  // STREAM SEQUENCE
  logic [STREAM_DELAY-1:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_delay <= '0;
    else
      start_delay <= {start_delay[STREAM_DELAY-2:0], start};
  end

  logic [3:0] phase;
  logic       slot_valid;
  logic [1:0] type_index;
  logic [2:0] band;
  logic [1:0] ctx;
  logic       previous_valid;
  logic [1:0] previous_type_index;
  logic [2:0] previous_band;
  logic [1:0] previous_ctx;

  tenc_search_slot_counter #(.TYPES(TYPES)) u_stream_counter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start_delay[STREAM_DELAY-1]),
    .phase               (phase),
    .slot_valid          (slot_valid),
    .type_index          (type_index),
    .band                (band),
    .ctx                 (ctx),
    .previous_valid      (previous_valid),
    .previous_type_index (previous_type_index),
    .previous_band       (previous_band),
    .previous_ctx        (previous_ctx)
  );

  // COUNT REGISTERS
  // The current count is taken from the bank of the context that the stream reaches next
  // cycle. The last word of a context (DCT_EOB) arrives together with the first word of
  // the next one, so it is kept apart for node 0.
  // The bank select is a one-hot register that follows the stream counter one cycle ahead,
  // so the 32-bit mux does not wait for the counter decode.
  logic [TYPES-1:0] arriving_select;
  logic [31:0]      arriving;
  logic [23:0]      current;
  logic [23:0]      eob_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arriving_select <= TYPES'(1);
    else if (start_delay[STREAM_DELAY-2])
      arriving_select <= TYPES'(1);
    else if (phase == 4'd9 && !start_delay[STREAM_DELAY-1])
      arriving_select <= {arriving_select[TYPES-2:0], arriving_select[TYPES-1]};
  end

  always_comb begin
    arriving = '0;
    for (int index = 0; index < TYPES; index++)
      if (arriving_select[index])
        arriving |= bank_data[index];
  end

  always_ff @(posedge clk) begin
    current <= arriving[31:24] != 8'd0 ? 24'hFFFFFF : arriving[23:0];
    if (phase == 4'd10)
      eob_count <= bank_data[type_index][31:24] != 8'd0 ? 24'hFFFFFF : bank_data[type_index][23:0];
  end

  // RUNNING SUMS
  // With n(k) arriving at phase 11 - k, the registers hold:
  // previous = n(12 - phase), above = n(13 - phase) .. n(11), pair = n(12 - phase) + n(13 - phase).
  // A sum keeps its low 24 bits and a sticky flag for a carry out of them. The saturation is
  // applied at emission, so that the carry does not select all 24 bits of the adder.
  logic [23:0] previous;
  logic [23:0] above;
  logic [23:0] pair;
  logic [23:0] upper;
  logic [23:0] middle;
  logic        above_full;
  logic        pair_full;
  logic        upper_full;
  logic        middle_full;
  logic [24:0] above_sum;
  logic [24:0] middle_sum;

  assign above_sum = 25'(above) + 25'(previous);
  assign middle_sum = 25'(current) + 25'(pair);

  always_ff @(posedge clk) begin
    previous <= current;
    {pair_full, pair} <= 25'(current) + 25'(previous);
    if (phase == 4'd1) begin
      above <= previous;
      above_full <= 1'b0;
    end else begin
      above <= above_sum[23:0];
      above_full <= above_full || above_sum[24];
    end
    if (phase == 4'd3 || phase == 4'd5 || phase == 4'd7) begin
      upper <= above;
      upper_full <= above_full;
    end
    if (phase == 4'd8) begin
      middle <= middle_sum[23:0];
      middle_full <= pair_full || middle_sum[24];
    end
  end

  // NODE EMISSION
  // The sources of the two branch counts are decoded from the next phase into one-hot
  // registers, so the 24-bit selects below see only flop outputs.
  localparam int FROM_PREVIOUS = 0;
  localparam int FROM_EOB      = 1;
  localparam int FROM_CURRENT  = 2;
  localparam int FROM_PAIR     = 3;
  localparam int FROM_MIDDLE   = 4;
  localparam int FROM_ABOVE    = 1;
  localparam int FROM_UPPER    = 2;

  logic [3:0]  next_phase;
  logic        next_skip;
  logic [4:0]  zero_select;    // previous, EOB count, current, pair, middle
  logic [3:0]  one_select;     // previous, above, upper, pair
  logic        emit;
  logic [23:0] emit_zero;
  logic [23:0] emit_one;

  assign next_phase = start_delay[STREAM_DELAY-1] || phase == 4'd10 ? 4'd0 : phase + 4'd1;
  assign next_skip = skips_eob(block_type(previous_type_index), previous_band, previous_ctx);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_select <= '0;
      one_select <= '0;
    end else begin
      zero_select <= '0;
      one_select <= '0;
      case (next_phase)
        4'd1: begin
          if (!next_skip) begin
            zero_select[FROM_EOB] <= 1'b1;
            one_select[FROM_ABOVE] <= 1'b1;
          end
        end
        4'd3, 4'd5, 4'd7: begin
          zero_select[FROM_CURRENT] <= 1'b1;
          one_select[FROM_PREVIOUS] <= 1'b1;
        end
        4'd4, 4'd6: begin
          zero_select[FROM_PAIR] <= 1'b1;
          one_select[FROM_UPPER] <= 1'b1;
        end
        4'd8: begin
          zero_select[FROM_CURRENT] <= 1'b1;
          one_select[FROM_PAIR] <= 1'b1;
        end
        4'd9: begin
          zero_select[FROM_MIDDLE] <= 1'b1;
          one_select[FROM_UPPER] <= 1'b1;
        end
        default: begin
          zero_select[FROM_PREVIOUS] <= 1'b1;
          one_select[FROM_ABOVE] <= 1'b1;
        end
      endcase
    end
  end

  assign emit = phase >= 4'd2 ? slot_valid : previous_valid;

  assign emit_zero = ({24{zero_select[FROM_PREVIOUS]}} & previous)
                   | ({24{zero_select[FROM_EOB]}} & eob_count)
                   | ({24{zero_select[FROM_CURRENT]}} & current)
                   | ({24{zero_select[FROM_PAIR]}} & (pair | {24{pair_full}}))
                   | ({24{zero_select[FROM_MIDDLE]}} & (middle | {24{middle_full}}));

  assign emit_one = ({24{one_select[FROM_PREVIOUS]}} & previous)
                  | ({24{one_select[FROM_ABOVE]}} & (above | {24{above_full}}))
                  | ({24{one_select[FROM_UPPER]}} & (upper | {24{upper_full}}))
                  | ({24{one_select[FROM_PAIR]}} & (pair | {24{pair_full}}));

  // EMITTED NODE
  logic        node_valid;
  logic [23:0] node_zero;
  logic [23:0] node_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      node_valid <= 1'b0;
    else
      node_valid <= emit;
  end

  always_ff @(posedge clk) begin
    node_zero <= emit_zero;
    node_one <= emit_one;
  end

  // DIVIDEND
  // The division needs 256 * c0 + t / 2 only from bit 8 up, which is c0 + t / 512.
  logic        carry_low;
  logic        dividend_valid;
  logic [24:0] dividend;
  logic [24:0] total;
  logic [23:0] dividend_zero;
  logic        dividend_empty;    // t = 0

  assign carry_low = (10'(node_zero[8:0]) + 10'(node_one[8:0])) >= 10'd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dividend_valid <= 1'b0;
    else
      dividend_valid <= node_valid;
  end

  always_ff @(posedge clk) begin
    total <= node_zero + node_one;
    dividend <= 25'(node_zero) + 25'(node_zero[23:9]) + 25'(node_one[23:9]) + 25'(carry_low);
    dividend_zero <= node_zero;
    dividend_empty <= node_zero == '0 && node_one == '0;
  end

  // DIVISION
  // Nine stages, one quotient bit each, for a quotient of 0 to 256. The payload carries
  // c0 and the t = 0 flag.
  logic [8:0]       stage_valid;
  logic [8:0][25:0] stage_remainder;
  logic [8:0][24:0] stage_divisor;
  logic [8:0][8:0]  stage_quotient;
  logic [8:0][24:0] stage_payload;

  for (genvar shift = 8; shift >= 0; shift--) begin : g_divide
    localparam int QUOTIENT_IN = shift == 8 ? 1 : 8 - shift;

    logic                   valid_in;
    logic [25:0]            remainder_in;
    logic [24:0]            divisor_in;
    logic [QUOTIENT_IN-1:0] quotient_in;
    logic [24:0]            payload_in;
    logic [8-shift:0]       quotient_out;

    if (shift == 8) begin : g_head
      assign valid_in = dividend_valid;
      assign remainder_in = 26'(dividend);
      assign divisor_in = total;
      assign quotient_in = 1'b0;
      assign payload_in = {dividend_empty, dividend_zero};
    end else begin : g_chain
      assign valid_in = stage_valid[shift+1];
      assign remainder_in = stage_remainder[shift+1];
      assign divisor_in = stage_divisor[shift+1];
      assign quotient_in = stage_quotient[shift+1][QUOTIENT_IN-1:0];
      assign payload_in = stage_payload[shift+1];
    end

    tenc_search_divide_stage #(.SHIFT(shift), .PAYLOAD(25)) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .valid_in      (valid_in),
      .remainder_in  (remainder_in),
      .divisor_in    (divisor_in),
      .quotient_in   (quotient_in),
      .payload_in    (payload_in),
      .valid_out     (stage_valid[shift]),
      .remainder_out (stage_remainder[shift]),
      .divisor_out   (stage_divisor[shift]),
      .quotient_out  (quotient_out),
      .payload_out   (stage_payload[shift])
    );

    assign stage_quotient[shift] = 9'(quotient_out);
  end

  // OLD AND UPDATE PROBABILITIES
  // A node leaves the divider eleven cycles after its emission, at the same phase of the
  // next context, so the words are read for the previous context. Its bytes are picked
  // one cycle ahead, straight from the table while a word arrives, and the pick itself
  // is decoded a further cycle ahead to keep the phase decode off the byte muxes.
  logic [47:0] old_word;
  logic [47:0] update_word;
  logic [3:0]  pick_phase;
  logic [3:0]  pick_node;
  logic [2:0]  pick_byte;
  logic        pick_arrives;
  logic [7:0]  quotient_old;
  logic [7:0]  quotient_update;

  always_ff @(posedge clk) begin
    if (pick_arrives) begin
      old_word <= old_rdata;
      update_word <= update_rdata;
    end
  end

  assign pick_phase = phase >= 4'd9 ? 4'(phase - 4'd9) : phase + 4'd2;
  assign pick_node = pick_phase >= 4'd2 ? 4'(4'd12 - pick_phase) : 4'(4'd1 - pick_phase);

  always_ff @(posedge clk) begin
    pick_byte <= pick_node >= 4'd6 ? 3'(pick_node - 4'd6) : pick_node[2:0];
    pick_arrives <= phase == 4'd0 || phase == 4'd5;
    quotient_old <= pick_arrives ? old_rdata[8*pick_byte +: 8] : old_word[8*pick_byte +: 8];
    quotient_update <= pick_arrives ? update_rdata[8*pick_byte +: 8] : update_word[8*pick_byte +: 8];
  end

  // NEW PROBABILITY AND COST LOOKUP
  // The tables look up the clamped quotient even when t = 0, which keeps the t = 0 select
  // off the table inputs. Such a node has no counts, so its savings are zero whatever the costs.
  logic [8:0]  quotient;
  logic        quotient_empty;
  logic [23:0] quotient_zero;
  logic [7:0]  clamped;
  logic [7:0]  new_prob;

  assign quotient = stage_quotient[0];
  assign quotient_empty = stage_payload[0][24];
  assign quotient_zero = stage_payload[0][23:0];

  always_comb begin
    if (quotient == 9'd0)
      clamped = 8'd1;
    else if (quotient[8])
      clamped = 8'd255;
    else
      clamped = quotient[7:0];
  end

  assign new_prob = quotient_empty ? quotient_old : clamped;

  logic        cost_valid;
  logic [7:0]  cost_prob;
  logic [23:0] cost_zero;
  logic [23:0] cost_one;
  logic [11:0] cost_old_zero;
  logic [11:0] cost_old_one;
  logic [11:0] cost_new_zero;
  logic [11:0] cost_new_one;
  logic [12:0] cost_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cost_valid <= 1'b0;
    else
      cost_valid <= stage_valid[0];
  end

  always_ff @(posedge clk) begin
    cost_prob <= new_prob;
    cost_zero <= quotient_zero;
    cost_one <= 24'(stage_divisor[0] - 25'(quotient_zero));
    cost_old_zero <= zero_cost(quotient_old);
    cost_old_one <= one_cost(quotient_old);
    cost_new_zero <= zero_cost(clamped);
    cost_new_one <= one_cost(clamped);
    cost_update <= update_cost(quotient_update);
  end

  // COST DIFFERENCES
  logic               gain_valid;
  logic [7:0]         gain_prob;
  logic [23:0]        gain_zero;
  logic [23:0]        gain_one;
  logic signed [12:0] gain_per_zero;
  logic signed [12:0] gain_per_one;
  logic [12:0]        gain_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gain_valid <= 1'b0;
    else
      gain_valid <= cost_valid;
  end

  always_ff @(posedge clk) begin
    gain_prob <= cost_prob;
    gain_zero <= cost_zero;
    gain_one <= cost_one;
    gain_per_zero <= $signed({1'b0, cost_old_zero}) - $signed({1'b0, cost_new_zero});
    gain_per_one <= $signed({1'b0, cost_old_one}) - $signed({1'b0, cost_new_one});
    gain_update <= cost_update;
  end

  // PARTIAL PRODUCTS
  // Each count is split into three bytes, so a stage holds an 8 by 13 bit product.
  logic                     part_valid;
  logic [7:0]               part_prob;
  logic [12:0]              part_update;
  logic signed [2:0][21:0]  part_zero;
  logic signed [2:0][21:0]  part_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= gain_valid;
  end

  always_ff @(posedge clk) begin
    part_prob <= gain_prob;
    part_update <= gain_update;
    for (int index = 0; index < 3; index++) begin
      part_zero[index] <= $signed({1'b0, gain_zero[8*index +: 8]}) * gain_per_zero;
      part_one[index] <= $signed({1'b0, gain_one[8*index +: 8]}) * gain_per_one;
    end
  end

  // PRODUCTS
  logic               product_valid;
  logic [7:0]         product_prob;
  logic [12:0]        product_update;
  logic signed [37:0] product_zero;
  logic signed [37:0] product_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    product_prob <= part_prob;
    product_update <= part_update;
    product_zero <= 38'($signed(part_zero[0])) + (38'($signed(part_zero[1])) <<< 8) + (38'($signed(part_zero[2])) <<< 16);
    product_one <= 38'($signed(part_one[0])) + (38'($signed(part_one[1])) <<< 8) + (38'($signed(part_one[2])) <<< 16);
  end

  // SAVINGS
  // The sum of the two products is split at bit 20 so that each half is a short adder.
  // The carry out of the low half is kept and added in by the decision.
  logic        savings_valid;
  logic [7:0]  savings_prob;
  logic [12:0] savings_update;
  logic [20:0] savings_low;     // bits 19:0 and the carry into bit 20
  logic [18:0] savings_high;    // signed, bits 38:20 without that carry

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      savings_valid <= 1'b0;
    else
      savings_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    savings_prob <= product_prob;
    savings_update <= product_update;
    savings_low <= 21'(product_zero[19:0]) + 21'(product_one[19:0]);
    savings_high <= {product_zero[37], product_zero[37:20]} + {product_one[37], product_one[37:20]};
  end

  // DECISION
  // With H = savings_high + low_carry, S > U holds when H is at least 1, or when H is 0 and the
  // low 20 bits exceed U. A negative H makes S negative.
  logic       low_carry;
  logic       high_zero;
  logic       high_ones;
  logic       high_positive;
  logic       low_above;
  logic       decide_valid;
  logic       decide_update;
  logic [7:0] decide_prob;

  assign low_carry = savings_low[20];
  assign high_zero = savings_high == '0;
  assign high_ones = savings_high == '1;
  assign high_positive = (!savings_high[18] && !high_zero) || (high_zero && low_carry);
  assign low_above = savings_low[19:13] != '0 || savings_low[12:0] > savings_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= savings_valid;
  end

  always_ff @(posedge clk) begin
    decide_update <= high_positive || (((high_zero && !low_carry) || (high_ones && low_carry)) && low_above);
    decide_prob <= savings_prob;
  end

  // DECISION SEQUENCE
  logic [3:0] exit_node;
  logic [1:0] exit_type_index;
  logic [2:0] exit_band;
  logic [1:0] exit_ctx;
  logic       exit_last;

  assign exit_last = exit_type_index == 2'(TYPES - 1) && exit_ctx == 2'd2 && exit_band == 3'd7 && exit_node == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_node <= 4'd10;
      exit_type_index <= '0;
      exit_band <= '0;
      exit_ctx <= '0;
    end else if (start) begin
      exit_node <= 4'd10;
      exit_type_index <= '0;
      exit_band <= '0;
      exit_ctx <= '0;
    end else if (decide_valid) begin
      if (exit_node != 4'd0) begin
        exit_node <= exit_node - 4'd1;
      end else begin
        exit_node <= 4'd10;
        if (exit_type_index == 2'(TYPES - 1)) begin
          exit_type_index <= '0;
          if (exit_ctx == 2'd2) begin
            exit_ctx <= '0;
            exit_band <= exit_band + 3'd1;
          end else begin
            exit_ctx <= exit_ctx + 2'd1;
          end
        end else begin
          exit_type_index <= exit_type_index + 2'd1;
        end
      end
    end
  end

  // COPY 0 WRITE
  // A half is written in the cycle its last node is decided, with that byte merged in.
  logic [2:0]  exit_byte;
  logic        half_end;
  logic [47:0] half_data;
  logic [5:0]  half_mask;
  logic [47:0] merged_data;
  logic [5:0]  merged_mask;

  assign exit_byte = exit_node >= 4'd6 ? 3'(exit_node - 4'd6) : exit_node[2:0];
  assign half_end = exit_node == 4'd6 || exit_node == 4'd0;

  // The byte is placed by a case on constant slices. A variable part-select on the left
  // becomes a shift by a negative amount in Yosys, which Verilator reads back as zero.
  always_comb begin
    merged_data = half_data;
    merged_mask = half_mask;
    case (exit_byte)
      3'd0: merged_data[7:0] = decide_prob;
      3'd1: merged_data[15:8] = decide_prob;
      3'd2: merged_data[23:16] = decide_prob;
      3'd3: merged_data[31:24] = decide_prob;
      3'd4: merged_data[39:32] = decide_prob;
      3'd5: merged_data[47:40] = decide_prob;
      default: ;
    endcase
    merged_mask[exit_byte] = decide_update;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      half_mask <= '0;
    else if (start)
      half_mask <= '0;
    else if (decide_valid)
      half_mask <= half_end ? 6'd0 : merged_mask;
  end

  always_ff @(posedge clk) begin
    if (decide_valid)
      half_data <= merged_data;
  end

  assign copy_write = evaluate && decide_valid && half_end && merged_mask != 6'd0;
  assign copy_addr = {block_type(exit_type_index), exit_band, exit_ctx, exit_node == 4'd6};
  assign copy_wdata = merged_data;
  assign copy_byte_mask = merged_mask;

  // UPDATE FLAGS
  // Every flag of a band is rewritten before the band's word goes out, so the flags need no clear.
  logic [TYPES-1:0][32:0] flags;
  logic [TYPES-1:0]       flags_pending;
  logic [TYPES-1:0][2:0]  flags_band;
  logic [1:0]             flags_index;
  logic                   flags_slot;

  always_ff @(posedge clk) begin
    if (decide_valid)
      flags[exit_type_index][11 * exit_ctx + 32'(exit_node)] <= decide_update;
  end

  always_comb begin
    flags_index = '0;
    for (int index = TYPES - 1; index >= 0; index--)
      if (flags_pending[index])
        flags_index = 2'(index);
  end

  assign flags_slot = read_phase == FLAGS_PHASE && flags_pending != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_pending <= '0;
      flags_band <= '0;
    end else if (start) begin
      flags_pending <= '0;
    end else begin
      if (flags_slot)
        flags_pending[flags_index] <= 1'b0;
      if (decide_valid && exit_ctx == 2'd2 && exit_node == 4'd0) begin
        flags_pending[exit_type_index] <= 1'b1;
        flags_band[exit_type_index] <= exit_band;
      end
    end
  end

  assign flags_write = evaluate && flags_slot;
  assign flags_addr = {block_type(flags_index), flags_band[flags_index], 2'd3, 1'b0};
  assign flags_wdata = {15'd0, flags[flags_index]};

  // COMPLETION
  logic decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= decided && flags_pending == '0 && !done;
      if (start || done)
        decided <= 1'b0;
      else if (decide_valid && exit_last)
        decided <= 1'b1;
    end
  end

endmodule
