// Walks the contexts of one lane, eleven cycles each, in bitstream order.
module tenc_search_slot_counter #(
  parameter int TYPES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic [3:0] phase,
  output logic       slot_valid,
  output logic [1:0] type_index,
  output logic [2:0] band,
  output logic [1:0] ctx,
  output logic       previous_valid,
  output logic [1:0] previous_type_index,
  output logic [2:0] previous_band,
  output logic [1:0] previous_ctx
);

  logic last_slot;

  assign last_slot = type_index == 2'(TYPES - 1) && ctx == 2'd2 && band == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      slot_valid <= 1'b0;
      type_index <= '0;
      band <= '0;
      ctx <= '0;
      previous_valid <= 1'b0;
      previous_type_index <= '0;
      previous_band <= '0;
      previous_ctx <= '0;
    end else if (start) begin
      phase <= '0;
      slot_valid <= 1'b1;
      type_index <= '0;
      band <= '0;
      ctx <= '0;
      previous_valid <= 1'b0;
    end else if (phase == 4'd10) begin
      phase <= '0;
      previous_valid <= slot_valid;
      previous_type_index <= type_index;
      previous_band <= band;
      previous_ctx <= ctx;
      if (last_slot)
        slot_valid <= 1'b0;
      if (type_index == 2'(TYPES - 1)) begin
        type_index <= '0;
        if (ctx == 2'd2) begin
          ctx <= '0;
          band <= band + 3'd1;
        end else begin
          ctx <= ctx + 2'd1;
        end
      end else begin
        type_index <= type_index + 2'd1;
      end
    end else begin
      phase <= phase + 4'd1;
    end
  end

endmodule
