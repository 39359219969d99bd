// Record generators for the token encoder testbench.
package tenc_stim_pkg;

  // RECORD FIELDS
  function automatic logic [31:0] token_record(int block_type, int band, int ctx, int token,
                                               int extra, bit sign, int partition);
    logic [31:0] record;
    record = '0;
    record[30:29] = block_type[1:0];
    record[28:26] = band[2:0];
    record[25:24] = ctx[1:0];
    record[23:20] = token[3:0];
    record[19:9] = extra[10:0];
    record[8] = sign;
    record[7:6] = partition[1:0];
    return record;
  endfunction

  function automatic logic [31:0] mode_record(int count, bit resilient);
    return {1'b1, 3'd0, 24'd0, resilient, count[2:0]};
  endfunction

  function automatic logic [31:0] prob_record(bit update, int address, int value);
    return {1'b1, update ? 3'd2 : 3'd1, 9'd0, address[10:0], value[7:0]};
  endfunction

  function automatic logic [31:0] frame_end_record();
    return {1'b1, 3'd3, 28'd0};
  endfunction

  function automatic int table_address(int block_type, int band, int ctx, int node);
    return (block_type << 9) | (band << 6) | (ctx << 4) | node;
  endfunction

  // TABLE CONTENTS
  // Kinds: 0 default coefficient, 1 alternate coefficient, 2 flat 128,
  // 3 workload update, 4 update at 1 (every change pays), 5 update at 255.
  function automatic int table_value(int kind, int block_type, int band, int ctx, int node);
    int index;
    index = ((block_type * 8 + band) * 3 + ctx) * 11 + node;
    case (kind)
      0: return 2 + (index * 67 + node * 29) % 252;
      1: return 1 + (index * 151 + 40) % 255;
      2: return 128;
      3: return (node < 4) ? 112 + (index * 13) % 120 : 200 + (index * 7) % 56;
      4: return 1;
      default: return 255;
    endcase
  endfunction

  // The generators carry no_inline_task, because Verilator otherwise copies
  // them into every call site and the bench takes many minutes to compile.
  function automatic void table_load(ref logic [31:0] records [$], input bit update, input int kind);

    /*verilator no_inline_task*/
    int t;
    int b;
    int c;
    int n;
    for (int index = 0; index < 1056; index++) begin
      t = index / 264;
      b = (index / 33) % 8;
      c = (index / 11) % 3;
      n = index % 11;
      records.push_back(prob_record(update, table_address(t, b, c, n), table_value(kind, t, b, c, n)));
    end
  endfunction

  // VP8 BAND OF EACH COEFFICIENT POSITION
  function automatic int position_band(int position);
    int bands [17] = '{0, 1, 2, 3, 6, 4, 5, 6, 6, 6, 6, 6, 6, 6, 6, 7, 7};
    return bands[position];
  endfunction

  function automatic int random_magnitude();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 57)
      return 1;
    if (draw < 93)
      return 2;
    if (draw < 97)
      return 3;
    if (draw < 98)
      return 4;
    if (draw < 99)
      return 5;
    return $urandom_range(6, 11);
  endfunction

  // One block of tokens in VP8 order: contexts follow the previous token and
  // no end of block follows a ZERO.
  function automatic void block_tokens(ref logic [31:0] records [$], input int block_type,
                                       input int partition, input int end_percent);
    /*verilator no_inline_task*/
    int position;
    int ctx;
    int token;
    int band;
    int extra;
    bit skip;
    position = (block_type == 0) ? 1 : 0;
    ctx = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 2) : 0;
    while (position < 16) begin
      band = position_band(position);
      skip = (ctx == 0) && (position > ((block_type == 0) ? 1 : 0));
      if (!skip && $urandom_range(0, 99) < end_percent) begin
        records.push_back(token_record(block_type, band, ctx, 0, 0, 1'b0, partition));
        return;
      end
      token = random_magnitude();
      if (position == 15 && token == 1)
        token = 2;
      extra = 0;
      if (token >= 6)
        extra = $urandom_range(0, (token == 11) ? 2047 : (1 << (token - 5)) - 1);
      records.push_back(token_record(block_type, band, ctx, token, extra,
                                     (token >= 2) ? 1'($urandom_range(0, 1)) : 1'b0, partition));
      ctx = (token == 1) ? 0 : (token == 2) ? 1 : 2;
      position++;
      end_percent = (end_percent < 65) ? 65 : end_percent;
    end
  endfunction

  // A frame of macroblocks in raster order; the partition field is the row.
  function automatic void frame_tokens(ref logic [31:0] records [$], input int rows, input int columns,
                                       input int end_percent);
    /*verilator no_inline_task*/
    bit has_y2;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < columns; column++) begin
        has_y2 = $urandom_range(0, 7) != 0;
        if (has_y2)
          block_tokens(records, 1, row % 4, end_percent - 30);
        for (int block = 0; block < 16; block++)
          block_tokens(records, has_y2 ? 0 : 3, row % 4, end_percent);
        for (int block = 0; block < 8; block++)
          block_tokens(records, 2, row % 4, end_percent);
      end
  endfunction

  // Every token of every context, with counts that move each node away
  // from a flat table: one EOB, ZERO, ONE, TWO, THREE and cat1, cat3 and
  // cat5, two FOUR, cat2 and cat4, three cat6.
  function automatic void every_node_tokens(ref logic [31:0] records [$], input int skip_type,
                                            input int skip_band, input int skip_ctx);
    /*verilator no_inline_task*/
    int repeats [12] = '{1, 1, 1, 1, 1, 2, 1, 2, 1, 2, 1, 3};
    bit skip;
    int t;
    int b;
    int c;
    for (int context_index = 0; context_index < 96; context_index++) begin
      t = context_index / 24;
      b = (context_index / 3) % 8;
      c = context_index % 3;
      if (t == skip_type && b == skip_band && c == skip_ctx)
        continue;
      if (t == 0 && b == 0)
        continue;
      skip = (c == 0) && (b > ((t == 0) ? 1 : 0));
      for (int token = skip ? 1 : 0; token < 12; token++)
        for (int r = 0; r < repeats[token]; r++)
          records.push_back(token_record(t, b, c, token, (token >= 6) ? r + 1 : 0,
                                         1'(r), (b + c + r) % 4));
    end
  endfunction

  // DCT_EOB tokens taken in turn from the 66 contexts that can hold one, so
  // that neighbouring tokens never share a probability word.
  function automatic void eob_tokens(ref logic [31:0] records [$], input int count, input int first,
                                     input int partition);
    /*verilator no_inline_task*/
    int contexts [$];
    int pick;
    for (int t = 0; t < 4; t++)
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 3; c++)
          if (!(t == 0 && b == 0) && !(c == 0 && b > ((t == 0) ? 1 : 0)))
            contexts.push_back((t << 5) | (b << 2) | c);
    for (int i = 0; i < count; i++) begin
      pick = contexts[(first + i) % contexts.size()];
      records.push_back(token_record(pick >> 5, (pick >> 2) & 7, pick & 3, 0, 0, 1'b0, partition));
    end
  endfunction

endpackage
