// Token to (bit, probability) expansion of one boolean encoder.
module tenc_token_expand
  import tenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        drop,
  input  logic        head_valid,
  input  logic        head_end,
  input  logic [3:0]  head_token,
  input  logic        head_skip,
  input  logic        head_sign,
  input  logic [10:0] head_extra,
  input  logic [55:0] head_probs,
  output logic        head_pop,
  input  logic        advance,            // low while the byte queue is full
  output logic        bool_valid,
  output logic        bool_flush,
  output logic        bool_bit,
  output logic [7:0]  bool_prob
);

  typedef enum logic [1:0] {
    PHASE_TREE,
    PHASE_EXTRA,
    PHASE_SIGN
  } phase_t;

  phase_t     phase;
  logic [2:0] tree_index;
  logic [3:0] extra_index;
  logic [2:0] tree_position;
  logic [6:0] tree_path;              // branch taken at each position of the path
  logic [2:0] tree_last;
  logic [3:0] extra_last;
  logic [7:0] extra_prob;
  logic       go;
  logic       next_bit;
  logic [7:0] next_prob;
  logic       token_done;

  // TOKEN PATHS
  always_comb begin
    case (head_token)
      4'd0:    begin tree_path = 7'b0000000; tree_last = 3'd0; end
      4'd1:    begin tree_path = 7'b0000001; tree_last = 3'd1; end
      4'd2:    begin tree_path = 7'b0000011; tree_last = 3'd2; end
      4'd3:    begin tree_path = 7'b0000111; tree_last = 3'd4; end
      4'd4:    begin tree_path = 7'b0010111; tree_last = 3'd5; end
      4'd5:    begin tree_path = 7'b0110111; tree_last = 3'd5; end
      4'd6:    begin tree_path = 7'b0001111; tree_last = 3'd5; end
      4'd7:    begin tree_path = 7'b0101111; tree_last = 3'd5; end
      4'd8:    begin tree_path = 7'b0011111; tree_last = 3'd6; end
      4'd9:    begin tree_path = 7'b1011111; tree_last = 3'd6; end
      4'd10:   begin tree_path = 7'b0111111; tree_last = 3'd6; end
      default: begin tree_path = 7'b1111111; tree_last = 3'd6; end
    endcase
    case (head_token)
      4'd6:    extra_last = 4'd0;
      4'd7:    extra_last = 4'd1;
      4'd8:    extra_last = 4'd2;
      4'd9:    extra_last = 4'd3;
      4'd10:   extra_last = 4'd4;
      default: extra_last = 4'd10;
    endcase
  end

  // EXTRA BIT PROBABILITIES
  always_comb begin
    case ({head_token, extra_index})
      {4'd6, 4'd0}:  extra_prob = 8'd159;
      {4'd7, 4'd1}:  extra_prob = 8'd165;
      {4'd7, 4'd0}:  extra_prob = 8'd145;
      {4'd8, 4'd2}:  extra_prob = 8'd173;
      {4'd8, 4'd1}:  extra_prob = 8'd148;
      {4'd8, 4'd0}:  extra_prob = 8'd140;
      {4'd9, 4'd3}:  extra_prob = 8'd176;
      {4'd9, 4'd2}:  extra_prob = 8'd155;
      {4'd9, 4'd1}:  extra_prob = 8'd140;
      {4'd9, 4'd0}:  extra_prob = 8'd135;
      {4'd10, 4'd4}: extra_prob = 8'd180;
      {4'd10, 4'd3}: extra_prob = 8'd157;
      {4'd10, 4'd2}: extra_prob = 8'd141;
      {4'd10, 4'd1}: extra_prob = 8'd134;
      {4'd10, 4'd0}: extra_prob = 8'd130;
      {4'd11, 4'd10}: extra_prob = 8'd254;
      {4'd11, 4'd9}: extra_prob = 8'd254;
      {4'd11, 4'd8}: extra_prob = 8'd243;
      {4'd11, 4'd7}: extra_prob = 8'd230;
      {4'd11, 4'd6}: extra_prob = 8'd196;
      {4'd11, 4'd5}: extra_prob = 8'd177;
      {4'd11, 4'd4}: extra_prob = 8'd153;
      {4'd11, 4'd3}: extra_prob = 8'd140;
      {4'd11, 4'd2}: extra_prob = 8'd133;
      {4'd11, 4'd1}: extra_prob = 8'd130;
      default:       extra_prob = 8'd129;
    endcase
  end

  // NEXT BOOL
  // A context that skips the end-of-block branch starts the path at node 1.
  assign tree_position = (tree_index == 3'd0) ? {2'd0, head_skip} : tree_index;

  // Drop and start stay out of go, because every register that go loads
  // gives them priority. The late drop then reaches only the final select.
  assign go = head_valid & advance;

  always_comb begin
    next_bit   = head_sign;
    next_prob  = 8'd128;
    token_done = 1'b1;
    case (phase)
      PHASE_TREE: begin
        next_bit   = tree_path[tree_position];
        next_prob  = head_probs[8 * tree_position +: 8];
        token_done = (tree_position >= tree_last) & (head_token < TOKEN_ONE);
      end
      PHASE_EXTRA: begin
        next_bit   = head_extra[extra_index];
        next_prob  = extra_prob;
        token_done = 1'b0;
      end
      default: begin
        token_done = 1'b1;
      end
    endcase
  end

  assign head_pop = go & (head_end | token_done);

  // STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= PHASE_TREE;
      tree_index  <= 3'd0;
      extra_index <= 4'd0;
    end else if (drop | start | head_pop) begin
      phase       <= PHASE_TREE;
      tree_index  <= 3'd0;
      extra_index <= 4'd0;
    end else if (go) begin
      case (phase)
        PHASE_TREE: begin
          tree_index <= tree_position + 3'd1;
          if (tree_position >= tree_last) begin
            phase       <= has_extra(head_token) ? PHASE_EXTRA : PHASE_SIGN;
            extra_index <= extra_last;
          end
        end
        PHASE_EXTRA: begin
          extra_index <= extra_index - 4'd1;
          if (extra_index == 4'd0) begin
            phase <= PHASE_SIGN;
          end
        end
        default: begin
          phase <= PHASE_TREE;
        end
      endcase
    end
  end

  // BOOL REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bool_valid <= 1'b0;
    end else if (drop | start) begin
      bool_valid <= 1'b0;
    end else if (advance) begin
      bool_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      bool_flush <= head_end;
      bool_bit   <= next_bit;
      bool_prob  <= next_prob;
    end
  end

endmodule
