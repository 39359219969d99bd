// Region reader, token queue and probability fetch of one boolean encoder.
module tenc_token_fetch
  import tenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        drop,
  input  logic        fill_valid,
  input  logic [31:0] fill_word,
  output logic        fill_pop,
  output logic        prob_request,
  output logic [7:0]  prob_addr,
  input  logic        prob_grant,
  input  logic [47:0] prob_data,
  input  logic        prob_data_valid,
  output logic        end_abort,          // an end unit with the abort flag was read
  output logic        head_valid,         // head token has all its probabilities
  output logic        head_end,
  output logic [3:0]  head_token,
  output logic        head_skip,
  output logic        head_sign,
  output logic [10:0] head_extra,
  output logic [55:0] head_probs,         // path probabilities, first node in bits 7:0
  input  logic        head_pop,
  output logic        fetch_busy
);

  localparam int DEPTH = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // REGION HEAD WORD
  logic        reading;
  logic        region_high;               // next unit is in bits 31:16
  logic [15:0] unit;
  logic        unit_token;
  logic        unit_extension;
  logic        unit_end;
  logic        consume;
  logic        stop;
  logic        abort_unit;

  // TOKEN UNIT WAITING FOR ITS EXTENSION
  logic        pending_valid;
  logic [15:0] pending_unit;

  // TOKEN QUEUE
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [COUNT_BITS-1:0] queue_count;
  logic        queue_full;
  logic        push;
  logic        push_end;
  logic [15:0] push_unit;
  logic [10:0] push_extra;
  logic        entry_end     [DEPTH];
  logic [3:0]  entry_token   [DEPTH];
  logic [6:0]  entry_context [DEPTH];     // {type, band, ctx}
  logic        entry_skip    [DEPTH];
  logic        entry_sign    [DEPTH];
  logic [10:0] entry_extra   [DEPTH];
  logic [55:0] entry_probs   [DEPTH];
  logic        entry_low     [DEPTH];     // half 0 written
  logic        entry_high    [DEPTH];     // half 1 written or not needed

  // FETCH POINTER
  logic [1:0]  fetch_index;
  logic [COUNT_BITS-1:0] fetch_count;     // entries the fetch has not passed
  logic        fetch_half;
  logic        fetch_pending;
  logic        target_end;
  logic        target_two_halves;
  logic [7:0]  target_address;
  logic        target_in_flight;
  logic        cache_hit;
  logic        issue;
  logic        copy;
  logic        advance;
  logic [7:0]  push_address;
  logic        push_in_flight;
  logic        push_issue;               // request for the token being pushed

  // REQUEST AND WORDS IN FLIGHT
  logic        request_valid;
  logic        request_stale;             // left over from a dropped partition
  logic [7:0]  request_address;
  logic [1:0]  request_entry;
  logic        request_half;
  logic        flight1_valid;
  logic [7:0]  flight1_address;
  logic [1:0]  flight1_entry;
  logic        flight1_half;
  logic        flight2_valid;
  logic [7:0]  flight2_address;
  logic [1:0]  flight2_entry;
  logic        flight2_half;
  logic        arrival;

  // ONE-WORD CACHE
  logic        cache_valid;
  logic [7:0]  cache_address;
  logic [47:0] cache_data;

  // WRITE INTO THE QUEUE
  logic        write_enable;
  logic [1:0]  write_entry;
  logic        write_half;
  logic [47:0] write_data;

  // UNIT DECODE
  assign unit           = region_high ? fill_word[31:16] : fill_word[15:0];
  assign unit_token     = ~unit[15];
  assign unit_extension = unit[15:13] == UNIT_EXTENSION;
  assign unit_end       = unit[15:13] == UNIT_END;
  assign queue_full     = queue_count == COUNT_BITS'(DEPTH);

  always_comb begin
    consume    = 1'b0;
    stop       = 1'b0;
    abort_unit = 1'b0;
    push       = 1'b0;
    push_end   = 1'b0;
    push_unit  = unit;
    push_extra = 11'd0;
    if (reading & fill_valid) begin
      if (unit_token & unit[14]) begin
        consume = 1'b1;
      end else if (unit_token) begin
        push    = ~queue_full;
        consume = ~queue_full;
      end else if (unit_extension) begin
        push       = pending_valid & ~queue_full;
        consume    = ~pending_valid | ~queue_full;
        push_unit  = pending_unit;
        push_extra = unit[12:2];
      end else if (unit_end & unit[2]) begin
        consume    = 1'b1;
        stop       = 1'b1;
        abort_unit = 1'b1;
      end else if (unit_end) begin
        push     = ~queue_full;
        push_end = 1'b1;
        consume  = ~queue_full;
        stop     = ~queue_full;
      end else begin
        consume = 1'b1;
      end
    end
  end

  // REGION READ
  // The word that holds the end unit is the last one taken, because the
  // region may already hold the next frame.
  assign fill_pop = consume & (region_high | stop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_abort <= 1'b0;
    end else begin
      end_abort <= abort_unit & ~drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      region_high   <= 1'b0;
      pending_valid <= 1'b0;
    end else if (drop | start) begin
      reading       <= start & ~drop;
      region_high   <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (stop) begin
        reading <= 1'b0;
      end
      if (consume) begin
        region_high <= ~region_high & ~stop;
      end
      if (consume & unit_token) begin
        pending_valid <= unit[14];
      end else if (push & unit_extension) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume & unit_token) begin
      pending_unit <= unit;
    end
  end

  // QUEUE POINTERS
  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      queue_count <= '0;
      fetch_index <= 2'd0;
      fetch_count <= '0;
      fetch_half  <= 1'b0;
    end else if (drop | start) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      queue_count <= '0;
      fetch_index <= 2'd0;
      fetch_count <= '0;
      fetch_half  <= 1'b0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (head_pop) begin
        read_index <= next_index(read_index);
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(head_pop);
      if (push_issue & has_extra(push_unit[6:3])) begin
        fetch_half  <= 1'b1;
        fetch_count <= fetch_count + COUNT_BITS'(push);
      end else if (push_issue) begin
        fetch_index <= next_index(fetch_index);
        fetch_count <= fetch_count + COUNT_BITS'(push) - COUNT_BITS'(1);
      end else if (advance & ~target_end & ~fetch_half & target_two_halves) begin
        fetch_half  <= 1'b1;
        fetch_count <= fetch_count + COUNT_BITS'(push);
      end else if (advance) begin
        fetch_index <= next_index(fetch_index);
        fetch_half  <= 1'b0;
        fetch_count <= fetch_count + COUNT_BITS'(push) - COUNT_BITS'(1);
      end else begin
        fetch_count <= fetch_count + COUNT_BITS'(push);
      end
    end
  end

  // QUEUE ENTRIES
  // A push and a probability write never meet on one entry, since an entry
  // is written only after the fetch has passed it.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push & (write_index == 2'(e))) begin
        entry_end[e]     <= push_end;
        entry_token[e]   <= push_unit[6:3];
        entry_context[e] <= push_unit[13:7];
        entry_skip[e]    <= skips_eob(push_unit[13:12], push_unit[11:9], push_unit[8:7]);
        entry_sign[e]    <= push_unit[2];
        entry_extra[e]   <= push_extra;
      end
      if (push & (write_index == 2'(e))) begin
        entry_low[e]  <= push_end;
        entry_high[e] <= push_end | ~has_extra(push_unit[6:3]);
      end else if (write_enable & (write_entry == 2'(e))) begin
        entry_low[e]  <= entry_low[e] | ~write_half;
        entry_high[e] <= entry_high[e] | write_half;
      end
      if (write_enable & (write_entry == 2'(e)) & ~write_half) begin
        entry_probs[e][31:0] <= write_data[31:0];
        if (!has_extra(entry_token[e])) begin
          entry_probs[e][47:32] <= write_data[47:32];
        end
      end
      if (write_enable & (write_entry == 2'(e)) & write_half) begin
        entry_probs[e][39:32] <= write_data[7:0];
        if (entry_token[e] <= TOKEN_CAT1 + 4'd1) begin
          entry_probs[e][47:40] <= write_data[15:8];
        end else begin
          entry_probs[e][47:40] <= write_data[23:16];
        end
        if (entry_token[e] <= TOKEN_CAT1 + 4'd3) begin
          entry_probs[e][55:48] <= write_data[31:24];
        end else begin
          entry_probs[e][55:48] <= write_data[39:32];
        end
      end
    end
  end

  // HEAD
  assign head_valid = (queue_count != '0) & entry_low[read_index] & entry_high[read_index];
  assign head_end   = entry_end[read_index];
  assign head_token = entry_token[read_index];
  assign head_skip  = entry_skip[read_index];
  assign head_sign  = entry_sign[read_index];
  assign head_extra = entry_extra[read_index];
  assign head_probs = entry_probs[read_index];

  // FETCH STEP
  // A word already requested is waited for rather than asked again, so a run
  // of tokens in one context costs the copy one read.
  assign fetch_pending     = fetch_count != '0;
  assign target_end        = entry_end[fetch_index];
  assign target_two_halves = has_extra(entry_token[fetch_index]);
  assign target_address    = {entry_context[fetch_index], fetch_half};
  assign target_in_flight  = (request_valid & ~request_stale & (request_address == target_address))
                           | (flight1_valid & (flight1_address == target_address))
                           | (flight2_valid & (flight2_address == target_address));
  assign cache_hit         = cache_valid & (cache_address == target_address);

  // Writes in the cycle of a drop are harmless, since the queue is emptied
  // at the same edge. Only a new request must not go out.
  always_comb begin
    issue   = 1'b0;
    copy    = 1'b0;
    advance = 1'b0;
    if (fetch_pending) begin
      if (target_end) begin
        advance = 1'b1;
      end else if (target_in_flight) begin
        advance = 1'b0;
      end else if (cache_hit) begin
        copy    = ~arrival;
        advance = ~arrival;
      end else if (~request_valid | prob_grant) begin
        issue   = ~drop;
        advance = 1'b1;
      end
    end
  end

  // REQUEST IN THE PUSH CYCLE
  // When the fetch has caught up, half 0 of the token being pushed is asked
  // for at once, which saves a cycle of prefetch. A hit or a match in flight
  // is left to the fetch step of the next cycle.
  assign push_address   = {push_unit[13:7], 1'b0};
  assign push_in_flight = (request_valid & ~request_stale & (request_address == push_address))
                        | (flight1_valid & (flight1_address == push_address))
                        | (flight2_valid & (flight2_address == push_address))
                        | (cache_valid & (cache_address == push_address));
  assign push_issue     = push & ~push_end & ~fetch_pending & ~push_in_flight & (~request_valid | prob_grant) & ~drop;

  // PROBABILITY REQUEST
  // A request stays up until it is granted, even after a drop; its word is
  // then thrown away.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_stale <= 1'b0;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
      cache_valid   <= 1'b0;
    end else begin
      if (issue | push_issue) begin
        request_valid <= 1'b1;
        request_stale <= 1'b0;
      end else if (prob_grant) begin
        request_valid <= 1'b0;
      end else if (drop) begin
        request_stale <= 1'b1;
      end
      flight1_valid <= request_valid & prob_grant & ~request_stale & ~drop;
      flight2_valid <= flight1_valid & ~drop;
      if (drop | start) begin
        cache_valid <= 1'b0;
      end else if (arrival) begin
        cache_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_issue) begin
      request_address <= push_address;
      request_entry   <= write_index;
      request_half    <= 1'b0;
    end else if (issue) begin
      request_address <= target_address;
      request_entry   <= fetch_index;
      request_half    <= fetch_half;
    end
    flight1_address <= request_address;
    flight1_entry   <= request_entry;
    flight1_half    <= request_half;
    flight2_address <= flight1_address;
    flight2_entry   <= flight1_entry;
    flight2_half    <= flight1_half;
    if (arrival) begin
      cache_address <= flight2_address;
      cache_data    <= prob_data;
    end
  end

  assign prob_request = request_valid;
  assign prob_addr    = request_address;
  assign arrival      = flight2_valid & prob_data_valid;
  assign fetch_busy   = request_valid | flight1_valid | flight2_valid;

  assign write_enable = arrival | copy;
  assign write_entry  = arrival ? flight2_entry : fetch_index;
  assign write_half   = arrival ? flight2_half : fetch_half;
  assign write_data   = arrival ? prob_data : cache_data;

endmodule
