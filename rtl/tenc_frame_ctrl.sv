// Frame sequencing from end of frame through search, report and coding.
module tenc_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_end,
  input  logic [2:0] frame_count,
  input  logic       frame_resilient,
  input  logic       frame_aborted,
  input  logic       ingest_busy,
  input  logic [3:0] count_busy,
  output logic       hold_tokens,
  output logic       frames_in_flight_zero,

  output logic       search_start,
  output logic       search_abort,
  output logic [2:0] search_count,
  output logic       search_resilient,
  input  logic       counts_done,
  input  logic       report_done,

  output logic       code_start,
  output logic       code_abort,
  output logic [2:0] code_count,
  output logic       fabric_abort,
  input  logic [3:0] partition_done,

  input  logic       fabric_down,
  output logic       pack_drop
);

  typedef enum logic [1:0] {
    PHASE_WAIT,
    PHASE_SEARCH,
    PHASE_CODE
  } phase_t;

  // DESCRIPTOR QUEUE
  logic [1:0] entry_valid;
  logic [2:0] entry_count     [2];
  logic       entry_resilient [2];
  logic       entry_aborted   [2];
  phase_t     head_phase;
  logic [3:0] done_mask;
  logic [3:0] need_mask;
  logic [3:0] done_next;

  logic       pipes_empty;
  logic       start_search;
  logic       start_coding;
  logic       retire;

  assign pipes_empty  = ~ingest_busy & ~(|count_busy);
  assign start_search = entry_valid[0] & (head_phase == PHASE_WAIT) & pipes_empty;
  assign start_coding = entry_valid[0] & (head_phase == PHASE_SEARCH) & report_done;

  always_comb begin
    case (entry_count[0])
      3'd4:    need_mask = 4'b1111;
      3'd2:    need_mask = 4'b0011;
      default: need_mask = 4'b0001;
    endcase
  end

  assign done_next = done_mask | partition_done;
  assign retire    = entry_valid[0] & (head_phase == PHASE_CODE) & ((done_next & need_mask) == need_mask);

  // QUEUE UPDATE
  // A fabric reset marks every frame past its end of frame, including one
  // entering in the same cycle, because their spill or refill data is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        entry_count[i]     <= 3'd1;
        entry_resilient[i] <= 1'b0;
        entry_aborted[i]   <= 1'b0;
      end
    end else begin
      if (retire) begin
        entry_valid[0]     <= entry_valid[1] | frame_end;
        entry_valid[1]     <= entry_valid[1] & frame_end;
        entry_count[0]     <= entry_valid[1] ? entry_count[1] : frame_count;
        entry_resilient[0] <= entry_valid[1] ? entry_resilient[1] : frame_resilient;
        entry_aborted[0]   <= (entry_valid[1] ? entry_aborted[1] : frame_aborted) | pack_drop;
        entry_count[1]     <= frame_count;
        entry_resilient[1] <= frame_resilient;
        entry_aborted[1]   <= frame_aborted | pack_drop;
      end else begin
        if (frame_end & ~entry_valid[0]) begin
          entry_valid[0]     <= 1'b1;
          entry_count[0]     <= frame_count;
          entry_resilient[0] <= frame_resilient;
          entry_aborted[0]   <= frame_aborted | pack_drop;
        end else if (pack_drop) begin
          entry_aborted[0]   <= 1'b1;
        end
        if (frame_end & entry_valid[0]) begin
          entry_valid[1]     <= 1'b1;
          entry_count[1]     <= frame_count;
          entry_resilient[1] <= frame_resilient;
          entry_aborted[1]   <= frame_aborted | pack_drop;
        end else if (pack_drop) begin
          entry_aborted[1]   <= 1'b1;
        end
      end
    end
  end

  // HEAD FRAME PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_phase <= PHASE_WAIT;
      done_mask  <= 4'd0;
    end else begin
      if (retire)
        head_phase <= PHASE_WAIT;
      else if (start_search)
        head_phase <= PHASE_SEARCH;
      else if (start_coding)
        head_phase <= PHASE_CODE;
      if (head_phase == PHASE_CODE)
        done_mask <= retire ? 4'd0 : done_next;
      else
        done_mask <= 4'd0;
    end
  end

  // SEARCH AND CODING STARTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start     <= 1'b0;
      search_abort     <= 1'b0;
      search_count     <= 3'd1;
      search_resilient <= 1'b0;
      code_start       <= 1'b0;
      code_abort       <= 1'b0;
      code_count       <= 3'd1;
    end else begin
      search_start <= start_search & ~(entry_aborted[0] | pack_drop);
      search_abort <= start_search & (entry_aborted[0] | pack_drop);
      code_start   <= start_coding;
      if (start_search) begin
        search_count     <= entry_count[0];
        search_resilient <= entry_resilient[0];
      end
      if (start_coding) begin
        code_abort <= entry_aborted[0] | pack_drop;
        code_count <= entry_count[0];
      end
    end
  end

  // TOKEN PORT HOLD AND TABLE LOAD GATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_tokens           <= 1'b0;
      frames_in_flight_zero <= 1'b1;
    end else begin
      hold_tokens           <= frame_end | (hold_tokens & ~counts_done);
      frames_in_flight_zero <= ~frame_end & (retire ? ~entry_valid[1] : ~entry_valid[0]);
    end
  end

  // FABRIC RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_drop    <= 1'b0;
      fabric_abort <= 1'b0;
    end else begin
      pack_drop    <= fabric_down;
      fabric_abort <= fabric_down & ~pack_drop;
    end
  end

endmodule
