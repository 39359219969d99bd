// Self-checking top-level testbench of the token encoder.
module tenc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tenc_pkg::*;
  import tenc_model_pkg::*;
  import tenc_stim_pkg::*;

  // RUN SETTINGS
  string test_name;
  real core_period;
  int seed;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // PORTS
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic tok_valid = 1'b0;
  logic tok_ready;
  logic [31:0] tok_data = '0;
  logic [135:0] ref_in = '0;
  logic [135:0] ref_out;
  logic part_valid;
  logic part_ready = 1'b0;
  logic [31:0] part_data;
  logic [1:0] part_id;
  logic part_last;
  logic [1:0] part_bytes;
  logic part_abort;
  logic hdr_valid;
  logic hdr_ready = 1'b0;
  logic [15:0] hdr_data;
  logic hdr_last;
  logic spill_tvalid;
  logic spill_tready = 1'b0;
  logic [63:0] spill_tdata;
  logic spill_tlast;
  logic [1:0] spill_tdest;
  logic refill_tvalid = 1'b0;
  logic refill_tready;
  logic [63:0] refill_tdata = '0;
  logic refill_tlast = 1'b0;
  logic [1:0] refill_tdest = '0;

  tenc dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_data      (tok_data),
    .ref_in        (ref_in),
    .ref_out       (ref_out),
    .part_valid    (part_valid),
    .part_ready    (part_ready),
    .part_data     (part_data),
    .part_id       (part_id),
    .part_last     (part_last),
    .part_bytes    (part_bytes),
    .part_abort    (part_abort),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_last      (hdr_last),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (spill_tready),
    .spill_tdata   (spill_tdata),
    .spill_tlast   (spill_tlast),
    .spill_tdest   (spill_tdest),
    .refill_tvalid (refill_tvalid),
    .refill_tready (refill_tready),
    .refill_tdata  (refill_tdata),
    .refill_tlast  (refill_tlast),
    .refill_tdest  (refill_tdest)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %0t %s", $time, message);
    errors++;
    if (errors >= 12) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  // CLOCK GENERATION
  initial begin
    core_period = 8.695;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The fabric clock starts 3.3 ns late so that its edges drift against core_clk.
  initial begin
    #3.3;
    forever begin
      #5.0;
      fabric_clk = ~fabric_clk;
    end
  end

  // CYCLE COUNTERS
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint last_progress = 0;

  // DOMAIN STATE SEEN BY THE MONITORS
  bit core_live = 1'b0;
  bit fabric_live = 1'b0;
  int core_reset_events = 0;
  int fabric_reset_events = 0;

  // TRAFFIC KNOBS
  int token_gap_percent = 5;
  int burst_length = 64;
  bit pause_tokens = 1'b0;
  bit flush_tokens = 1'b0;
  int part_stall_percent = 0;
  int part_block_percent = 0;
  int hdr_stall_percent = 0;
  int spill_stall_percent = 0;
  bit spill_hold = 1'b0;

  // Header ready patterns: 0 random stalls, 1 toggling every cycle, 2 single
  // ready cycles with 1 to 15 low cycles between them, 3 the three in turn
  // by report.
  int hdr_pattern = 0;

  // Refill orders: 0 single beats in turn, 1 serial (whole frame stored,
  // runs of 128 within a pair), 2 interleaved (cut through, random runs
  // and gaps).
  int refill_order = 0;
  bit refill_hold = 1'b0;
  int refill_only = -1;
  int refill_budget = -1;

  // FRAME BOOKKEEPING
  bit lenient [MAX_FRAMES];
  bit must_abort [MAX_FRAMES][4];
  bit dropped [MAX_FRAMES];
  bit coded [MAX_FRAMES];
  int parts_done [MAX_FRAMES];
  longint report_cycle [MAX_FRAMES];
  longint coded_cycle [MAX_FRAMES];
  int search_hold [MAX_FRAMES];
  bit predecessor_out [MAX_FRAMES];
  int report_length [MAX_FRAMES];
  int paired_frame = -1;

  // TOKEN PORT
  logic [31:0] send_queue [$];
  int burst_left = 0;
  int measuring_frame = -1;
  int hold_count = 0;
  bit awaiting_ready = 1'b0;
  longint core_release_cycle = 0;
  int accepted_records = 0;
  int accepted_ends = 0;
  bit saw_ready_low = 1'b0;

  function automatic void take_model_events();
    int id;
    while (opened_frames.size() > 0) begin
      id = opened_frames.pop_front();
      lenient[id] = 1'b0;
      must_abort[id] = '{default: 1'b0};
      dropped[id] = 1'b0;
      coded[id] = 1'b0;
      parts_done[id] = 0;
      search_hold[id] = -1;
      report_length[id] = 0;
      register_frame(id);
    end
    while (closed_frames.size() > 0) begin
      id = closed_frames.pop_front();
      predecessor_out[id] = (id == 0) || coded[id - 1] || dropped[id - 1];
      measuring_frame = id;
      hold_count = 0;
      hdr_frames.push_back(id);
      for (int p = 0; p < frame_parts[id]; p++) begin
        part_list[p][part_tail[p]] = id;
        part_tail[p] = part_tail[p] + 1;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    // search hold
    if (measuring_frame >= 0 && core_live) begin
      if (!tok_ready)
        hold_count++;
      else begin
        search_hold[measuring_frame] = hold_count;
        measuring_frame = -1;
      end
    end

    // first cycle after a core reset
    if (awaiting_ready && core_rst_n && tok_ready) begin
      awaiting_ready = 1'b0;
      $display("core reset: tok_ready high %0d cycles after release", core_cycle - core_release_cycle);
      if (!tok_valid)
        fail("no record offered in the first cycle of tok_ready after reset");
      if (core_cycle - core_release_cycle < 512)
        fail($sformatf("tok_ready high %0d cycles after core reset, before the 512-cycle sweep", core_cycle - core_release_cycle));
    end

    if (!tok_ready && tok_valid)
      saw_ready_low = 1'b1;

    if (flush_tokens) begin
      send_queue.delete();
      tok_valid <= 1'b0;
      flush_tokens = 1'b0;
    end
    else begin
      if (core_live && tok_valid && tok_ready) begin
        accept(tok_data);
        accepted_records++;
        if (tok_data == frame_end_record())
          accepted_ends++;
        last_progress = core_cycle;
        take_model_events();
        void'(send_queue.pop_front());
      end
      if (!tok_valid || tok_ready) begin
        if (send_queue.size() > 0 && !pause_tokens && (burst_left > 0 || $urandom_range(0, 99) >= token_gap_percent)) begin
          tok_valid <= 1'b1;
          tok_data <= send_queue[0];
          burst_left = (burst_left > 0) ? burst_left - 1 : $urandom_range(1, burst_length);
        end
        else begin
          tok_valid <= 1'b0;
          burst_left = 0;
        end
      end
    end
  end

  // THROUGH BUS
  logic [135:0] ref_history [2];
  int ref_edges = 0;

  always @(posedge core_clk) begin
    if (ref_edges >= 3 && ref_out !== ref_history[1])
      fail($sformatf("ref_out %h, expected ref_in of two cycles earlier %h", ref_out, ref_history[1]));
    ref_history[1] = ref_history[0];
    ref_history[0] = ref_in;
    ref_edges++;
    ref_in <= {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
  end

  // RESET HOLD-OFF
  bit core_reset_previous = 1'b1;
  bit fabric_reset_previous = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n && !core_reset_previous && core_live) begin
      if (tok_ready)
        fail("tok_ready high during core reset");
      if (part_valid)
        fail("part_valid high during core reset");
      if (hdr_valid)
        fail("hdr_valid high during core reset");
    end
    core_reset_previous = core_rst_n;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && !fabric_reset_previous && fabric_live) begin
      if (spill_tvalid)
        fail("spill_tvalid high during fabric reset");
      if (refill_tready)
        fail("refill_tready high during fabric reset");
    end
    fabric_reset_previous = fabric_rst_n;
  end

  // HEADER PORT
  int hdr_frames [$];
  int hdr_index = 0;
  bit hdr_pending = 1'b0;
  logic [16:0] hdr_previous;
  int hdr_reset_mark = 0;
  int hdr_gap = 0;

  function automatic bit next_hdr_ready();
    int pattern;
    pattern = hdr_pattern;
    if (pattern == 3)
      pattern = (hdr_frames.size() > 0) ? hdr_frames[0] % 3 : 0;
    case (pattern)
      1: return !hdr_ready;
      2: begin
        if (hdr_gap > 0) begin
          hdr_gap--;
          return 1'b0;
        end
        hdr_gap = $urandom_range(1, 15);
        return 1'b1;
      end
      default: return $urandom_range(0, 99) >= hdr_stall_percent;
    endcase
  endfunction

  always @(posedge core_clk) begin
    hdr_ready <= next_hdr_ready();
    if (core_live && core_rst_n) begin
      if (hdr_pending && core_reset_events == hdr_reset_mark && (!hdr_valid || {hdr_last, hdr_data} != hdr_previous))
        fail("header word changed or withdrawn before its handshake");
      hdr_pending = hdr_valid && !hdr_ready;
      hdr_previous = {hdr_last, hdr_data};
      hdr_reset_mark = core_reset_events;
      if (hdr_valid && hdr_ready)
        check_header();
    end
  end

  function automatic void check_header();
    int id;
    logic [15:0] expected;
    last_progress = core_cycle;
    if (hdr_frames.size() == 0) begin
      fail($sformatf("header word %h with no frame expected", hdr_data));
      return;
    end
    id = hdr_frames[0];
    if (frame_aborted[id] || (lenient[id] && hdr_index == 0 && hdr_data == ABORT_WORD)) begin
      if (hdr_data != ABORT_WORD || !hdr_last)
        fail($sformatf("frame %0d: header %h last %b, expected the abort word", id, hdr_data, hdr_last));
      finish_report(id, 1);
      return;
    end
    expected = report_words[id][hdr_index];
    if (hdr_data != expected || hdr_last != (hdr_index == report_words[id].size() - 1))
      fail($sformatf("frame %0d: header word %0d is %h last %b, expected %h last %b", id, hdr_index,
                     hdr_data, hdr_last, expected, hdr_index == report_words[id].size() - 1));
    hdr_index++;
    if (hdr_last || hdr_index >= report_words[id].size())
      finish_report(id, hdr_index);
  endfunction

  function automatic void finish_report(int id, int words);
    void'(hdr_frames.pop_front());
    hdr_index = 0;
    report_cycle[id] = core_cycle;
    report_length[id] = words;
  endfunction

  // PARTITION PORT
  int part_list [4][MAX_FRAMES];
  int part_head [4] = '{default: 0};
  int part_tail [4] = '{default: 0};
  int part_index [4] = '{default: 0};
  int abort_words = 0;
  bit part_pending = 1'b0;
  logic [37:0] part_previous;
  int part_reset_mark = 0;
  int part_block = 0;

  // Long blocks of part_ready low fill the encoders' byte queues, so that
  // their bool pipelines stall.
  always @(posedge core_clk) begin
    if (part_block_percent > 0 && part_block == 0 && $urandom_range(0, 99) < part_block_percent)
      part_block = $urandom_range(16, 256);
    if (part_block > 0) begin
      part_block--;
      part_ready <= 1'b0;
    end
    else
      part_ready <= ($urandom_range(0, 99) >= part_stall_percent);
    if (core_live && core_rst_n) begin
      if (part_pending && core_reset_events == part_reset_mark &&
          (!part_valid || {part_abort, part_bytes, part_last, part_id, part_data} != part_previous))
        fail("partition word changed or withdrawn before its handshake");
      part_pending = part_valid && !part_ready;
      part_previous = {part_abort, part_bytes, part_last, part_id, part_data};
      part_reset_mark = core_reset_events;
      if (part_valid && part_ready)
        check_partition();
    end
  end

  function automatic void check_partition();
    int p;
    int id;
    int count;
    int index;
    last_progress = core_cycle;
    p = part_id;
    if (part_head[p] == part_tail[p]) begin
      fail($sformatf("partition %0d word %h with no frame expected", p, part_data));
      return;
    end
    id = part_list[p][part_head[p]];
    index = part_index[p];
    if (part_abort) begin
      abort_words++;
      if (!part_last)
        fail($sformatf("frame %0d partition %0d: part_abort without part_last", id, p));
      if (!frame_aborted[id] && !lenient[id])
        fail($sformatf("frame %0d partition %0d: part_abort on a frame that was not aborted", id, p));
      if (frame_aborted[id] && index != 0)
        fail($sformatf("frame %0d partition %0d: aborted frame sent bytes", id, p));
      finish_partition(p, id);
      return;
    end
    if (frame_aborted[id]) begin
      fail($sformatf("frame %0d partition %0d: word %h, expected the abort word", id, p, part_data));
      finish_partition(p, id);
      return;
    end
    count = part_bytes + 1;
    if (!part_last && count != 4)
      fail($sformatf("frame %0d partition %0d: part_bytes %0d on a word that is not the last", id, p, part_bytes));
    for (int k = 0; k < count; k++) begin
      if (index + k >= expected_length[id][p]) begin
        fail($sformatf("frame %0d partition %0d: more than the %0d expected bytes", id, p, expected_length[id][p]));
        break;
      end
      if (part_data[8 * k +: 8] != expected_bytes[id][p][index + k]) begin
        fail($sformatf("frame %0d partition %0d: byte %0d is %h, expected %h", id, p, index + k,
                       part_data[8 * k +: 8], expected_bytes[id][p][index + k]));
        break;
      end
    end
    part_index[p] = index + count;
    if (part_last) begin
      if (must_abort[id][p])
        fail($sformatf("frame %0d partition %0d: coded although its end beat was lost in a fabric reset", id, p));
      if (part_index[p] != expected_length[id][p])
        fail($sformatf("frame %0d partition %0d: ended after %0d bytes, expected %0d", id, p, part_index[p],
                       expected_length[id][p]));
      if (id == paired_frame)
        check_partner(p, id);
      finish_partition(p, id);
    end
  endfunction

  // Partitions p and p ^ 2 share a probability copy. In the paired frame they
  // carry the same tokens, so under round-robin grants neither may finish
  // before the other has sent half of its bytes.
  function automatic void check_partner(int p, int id);
    int partner;
    partner = p ^ 2;
    if (part_head[partner] == part_tail[partner] || part_list[partner][part_head[partner]] != id)
      return;
    if (2 * part_index[partner] < expected_length[id][partner])
      fail($sformatf("frame %0d partition %0d: finished while partition %0d, on the same copy, had sent %0d of %0d bytes",
                     id, p, partner, part_index[partner], expected_length[id][partner]));
  endfunction

  function automatic void finish_partition(int p, int id);
    part_head[p] = part_head[p] + 1;
    part_index[p] = 0;
    parts_done[id]++;
    if (parts_done[id] == frame_parts[id]) begin
      coded[id] = 1'b1;
      coded_cycle[id] = core_cycle;
    end
  endfunction

  // SPILL CHECK AND MEMORY CONTROLLER
  bit spill_open [4] = '{default: 1'b0};
  bit abort_expected = 1'b0;
  bit abort_phase = 1'b0;
  bit abort_targets [4] = '{default: 1'b0};
  int abort_base = 0;
  int abort_beats = 0;
  bit spill_held = 1'b0;
  logic [66:0] spill_previous;
  int spill_reset_mark = 0;
  int spill_beats = 0;
  int refill_beats = 0;

  int ctrl_frames [$];
  localparam int STORE_DEPTH = 2048;
  logic [63:0] store_data [MAX_FRAMES][4][STORE_DEPTH];
  bit store_last [MAX_FRAMES][4][STORE_DEPTH];
  int store_count [MAX_FRAMES][4];
  bit store_closed [MAX_FRAMES][4];
  int refill_sent [MAX_FRAMES][4];
  bit refill_done [MAX_FRAMES][4];
  bit ctrl_kept [MAX_FRAMES];
  int offer_frame = -1;
  int offer_part = -1;
  int last_parity = 1;
  int pair_last [2] = '{-1, -1};
  int pair_run [2] = '{0, 0};
  int pair_target [2] = '{1, 1};

  function automatic void register_frame(int id);
    ctrl_frames.push_back(id);
    ctrl_kept[id] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      store_count[id][p] = 0;
      store_closed[id][p] = (p >= frame_parts[id]);
      refill_sent[id][p] = 0;
      refill_done[id][p] = (p >= frame_parts[id]);
    end
  endfunction

  function automatic void store_beat(int p, logic [63:0] data, bit last);
    int id;
    for (int i = 0; i < ctrl_frames.size(); i++) begin
      id = ctrl_frames[i];
      if (!store_closed[id][p]) begin
        if (store_count[id][p] >= STORE_DEPTH)
          $fatal(1, "controller partition longer than %0d beats", STORE_DEPTH);
        store_data[id][p][store_count[id][p]] = data;
        store_last[id][p][store_count[id][p]] = last;
        store_count[id][p] = store_count[id][p] + 1;
        if (last)
          store_closed[id][p] = 1'b1;
        return;
      end
    end
    if (!(data[15:13] == 3'b111 && data[2]))
      fail($sformatf("spill beat on TDEST %0d with no open frame in the controller", p));
  endfunction

  // On an abort end beat the controller finishes every refill partition it
  // has started (or offered) and forgets the rest.
  function automatic void controller_abort();
    int keep [$];
    bit started;
    foreach (ctrl_frames[i]) begin
      automatic int id = ctrl_frames[i];
      bit any;
      any = 1'b0;
      for (int p = 0; p < 4; p++) begin
        started = !refill_done[id][p] && (refill_sent[id][p] > 0 || (refill_tvalid && offer_frame == id && offer_part == p));
        if (started)
          any = 1'b1;
        else begin
          refill_done[id][p] = 1'b1;
          store_closed[id][p] = 1'b1;
        end
      end
      if (any) begin
        ctrl_kept[id] = 1'b1;
        keep.push_back(id);
      end
    end
    ctrl_frames = keep;
  endfunction

  function automatic void check_spill();
    int p;
    int head;
    logic [63:0] abort_beat;
    p = spill_tdest;
    spill_beats++;
    last_progress = core_cycle;
    if (spill_tdata[15:13] == 3'b111 && spill_tdata[2]) begin
      abort_beats++;
      if (!abort_expected) begin
        fail($sformatf("abort end beat on TDEST %0d without a core reset", p));
        return;
      end
      if (!abort_phase) begin
        abort_phase = 1'b1;
        abort_targets = spill_open;
        if (!(spill_open[0] || spill_open[1] || spill_open[2] || spill_open[3]))
          abort_targets[0] = 1'b1;
        controller_abort();
      end
      abort_beat = {16'hc000 | 16'(p), 16'hc000 | 16'(p), 16'hc000 | 16'(p), 16'he004 | 16'(p)};
      if (!abort_targets[p])
        fail($sformatf("abort end beat on TDEST %0d, which was not open", p));
      if (spill_tdata != abort_beat || !spill_tlast)
        fail($sformatf("abort end beat %h last %b, expected %h with TLAST", spill_tdata, spill_tlast, abort_beat));
      abort_targets[p] = 1'b0;
      spill_open[p] = 1'b0;
      store_beat(p, spill_tdata, 1'b1);
      if (!(abort_targets[0] || abort_targets[1] || abort_targets[2] || abort_targets[3])) begin
        abort_phase = 1'b0;
        abort_expected = 1'b0;
        spill_open = '{0, 0, 0, 0};
        drop_spill_before(abort_base);
      end
      return;
    end
    if (abort_phase)
      fail($sformatf("spill beat on TDEST %0d between abort end beats", p));
    if (spill_pending(p) == 0) begin
      fail($sformatf("spill beat %h on TDEST %0d, none expected", spill_tdata, p));
      return;
    end
    head = spill_head[p] % SPILL_DEPTH;
    if (spill_tdata != spill_data[p][head] || spill_tlast != spill_last[p][head])
      fail($sformatf("frame %0d TDEST %0d: spill beat %h last %b, expected %h last %b", spill_frame[p][head], p,
                     spill_tdata, spill_tlast, spill_data[p][head], spill_last[p][head]));
    spill_pop(p);
    spill_open[p] = !spill_tlast;
    store_beat(p, spill_tdata, spill_tlast);
  endfunction

  function automatic int choose_partition(int id, bit available [4]);
    int group;
    int first;
    int second;
    int pick;
    group = 1 - last_parity;
    if (!(available[group] || available[group + 2]))
      group = last_parity;
    first = group;
    second = group + 2;
    if (available[first] && !available[second])
      pick = first;
    else if (available[second] && !available[first])
      pick = second;
    else if (refill_order == 0)
      pick = (pair_last[group] == first) ? second : first;
    else begin
      if (pair_last[group] < 0)
        pick = first;
      else if (pair_run[group] >= pair_target[group])
        pick = (pair_last[group] == first) ? second : first;
      else
        pick = pair_last[group];
    end
    if (pick == pair_last[group])
      pair_run[group]++;
    else begin
      pair_run[group] = 1;
      pair_target[group] = (refill_order == 1) ? 128 : $urandom_range(1, 128);
    end
    pair_last[group] = pick;
    last_parity = group;
    return pick;
  endfunction

  function automatic void offer_refill();
    int id;
    bit available [4];
    bit any;
    bit stored;
    int p;
    offer_frame = -1;
    offer_part = -1;
    if (ctrl_frames.size() == 0 || refill_hold || refill_budget == 0)
      return;
    if (refill_order == 2 && $urandom_range(0, 99) < 15)
      return;
    id = ctrl_frames[0];
    stored = 1'b1;
    for (int k = 0; k < 4; k++)
      stored &= store_closed[id][k];
    if (refill_order == 1 && !stored && !ctrl_kept[id])
      return;
    any = 1'b0;
    for (int k = 0; k < 4; k++) begin
      available[k] = !refill_done[id][k] && store_count[id][k] > refill_sent[id][k] &&
                     (refill_only < 0 || refill_only == k);
      any |= available[k];
    end
    if (!any)
      return;
    p = choose_partition(id, available);
    offer_frame = id;
    offer_part = p;
    refill_tvalid <= 1'b1;
    refill_tdata <= store_data[id][p][refill_sent[id][p]];
    refill_tlast <= store_last[id][p][refill_sent[id][p]];
    refill_tdest <= 2'(p);
  endfunction

  function automatic void commit_refill();
    int id;
    bit all_done;
    id = offer_frame;
    refill_beats++;
    last_progress = core_cycle;
    if (refill_budget > 0)
      refill_budget--;
    if (store_last[id][offer_part][refill_sent[id][offer_part]])
      refill_done[id][offer_part] = 1'b1;
    refill_sent[id][offer_part]++;
    all_done = 1'b1;
    for (int k = 0; k < 4; k++)
      all_done &= refill_done[id][k];
    if (all_done && ctrl_frames.size() > 0 && ctrl_frames[0] == id)
      void'(ctrl_frames.pop_front());
    offer_frame = -1;
    offer_part = -1;
  endfunction

  bit controller_clear = 1'b0;
  bit refill_first_pending = 1'b0;
  longint fabric_release_cycle = 0;

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (controller_clear) begin
      controller_clear = 1'b0;
      ctrl_frames.delete();
      refill_tvalid <= 1'b0;
      offer_frame = -1;
      offer_part = -1;
      spill_held = 1'b0;
      spill_open = '{0, 0, 0, 0};
    end
    else if (fabric_live) begin
      if (refill_first_pending && fabric_rst_n && refill_tready) begin
        refill_first_pending = 1'b0;
        $display("fabric reset: refill_tready high %0d cycles after release", fabric_cycle - fabric_release_cycle);
        if (fabric_cycle - fabric_release_cycle > 16)
          fail("refill_tready still low 16 cycles after fabric reset");
      end

      // refill handshake
      if (refill_tvalid && refill_tready && offer_frame >= 0)
        commit_refill();

      // spill handshake and rules
      if (fabric_rst_n) begin
        if (spill_held && fabric_reset_events == spill_reset_mark &&
            (!spill_tvalid || {spill_tlast, spill_tdest, spill_tdata} != spill_previous))
          fail("spill beat changed or withdrawn before its handshake");
        spill_held = spill_tvalid && !spill_tready;
        spill_previous = {spill_tlast, spill_tdest, spill_tdata};
        spill_reset_mark = fabric_reset_events;
        if (spill_tvalid && spill_tready)
          check_spill();
      end
      spill_tready <= !spill_hold && ($urandom_range(0, 99) >= spill_stall_percent);

      // next refill beat
      if (!refill_tvalid || refill_tready) begin
        if (offer_frame < 0)
          refill_tvalid <= 1'b0;
        if (fabric_rst_n)
          offer_refill();
      end
    end
  end

  // SCRIPT TASKS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic queue_records(ref logic [31:0] records [$]);
    foreach (records[i])
      send_queue.push_back(records[i]);
  endtask

  task automatic send_record(logic [31:0] record);
    send_queue.push_back(record);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || tok_valid)
      @(posedge core_clk);
  endtask

  task automatic load_tables(int coefficient_kind, int update_kind);
    logic [31:0] records [$];
    if (coefficient_kind >= 0)
      table_load(records, 1'b0, coefficient_kind);
    if (update_kind >= 0)
      table_load(records, 1'b1, update_kind);
    queue_records(records);
  endtask

  task automatic send_frame(int rows, int columns, int end_percent, bit with_end);
    logic [31:0] records [$];
    frame_tokens(records, rows, columns, end_percent);
    if (with_end)
      records.push_back(frame_end_record());
    queue_records(records);
  endtask

  function automatic bit all_done();
    if (send_queue.size() > 0 || tok_valid || hdr_frames.size() > 0 || ctrl_frames.size() > 0)
      return 1'b0;
    for (int p = 0; p < 4; p++)
      if (part_head[p] != part_tail[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_done();
    while (!all_done())
      @(posedge core_clk);
  endtask

  task automatic wait_coded(int id);
    while (!(coded[id] || dropped[id]) || next_frame <= id)
      @(posedge core_clk);
  endtask

  task automatic start_block();
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_cycles(8);
    core_live = 1'b1;
    fabric_live = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    awaiting_ready = 1'b1;
    send_record(mode_record(4, 1'b0));
    load_tables(0, 3);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_events++;
    $display("core reset at %0t, %0d frames opened, %0d records accepted", $time, next_frame, accepted_records);
    flush_tokens = 1'b1;
    if (frame_open)
      dropped[frame_id] = 1'b1;
    core_reset();
    abort_base = next_frame;
    abort_expected = 1'b1;
    foreach (hdr_frames[i])
      dropped[hdr_frames[i]] = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int i = part_head[p]; i < part_tail[p]; i++)
        dropped[part_list[p][i]] = 1'b1;
    hdr_frames.delete();
    hdr_index = 0;
    hdr_pending = 1'b0;
    part_pending = 1'b0;
    for (int p = 0; p < 4; p++) begin
      part_head[p] = part_tail[p];
      part_index[p] = 0;
    end
    measuring_frame = -1;
    core_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    awaiting_ready = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int length);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_reset_events++;
    $display("fabric reset at %0t, %0d frames opened, %0d records accepted", $time, next_frame, accepted_records);
    controller_clear = 1'b1;
    fabric_reset();
    drop_spill_before(next_frame);
    foreach (hdr_frames[i])
      lenient[hdr_frames[i]] = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int i = part_head[p]; i < part_tail[p]; i++)
        lenient[part_list[p][i]] = 1'b1;

    // A partition whose end beat was still in the spill queue can never be
    // coded, so it must close with part_abort.
    foreach (ctrl_frames[i])
      for (int p = 0; p < frame_parts[ctrl_frames[i]]; p++)
        if (!store_closed[ctrl_frames[i]][p]) begin
          must_abort[ctrl_frames[i]][p] = 1'b1;
          $display("fabric reset: frame %0d partition %0d lost its end beat", ctrl_frames[i], p);
        end
    repeat (length) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_release_cycle = fabric_cycle;
    refill_first_pending = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    int measured;
    real rate;
    int tokens;
    int bools;
    token_gap_percent = 3;
    burst_length = 200;
    part_stall_percent = 5;
    hdr_stall_percent = 5;
    spill_stall_percent = 5;
    start_block();
    send_frame(8, 6, 75, 1'b1);
    send_frame(8, 6, 78, 1'b1);
    wait_sent();

    // Measured frame: its end of frame waits until frame 1 is coded.
    send_frame(8, 8, 76, 1'b0);
    wait_sent();
    wait_coded(1);
    send_record(frame_end_record());
    send_frame(8, 6, 78, 1'b1);
    send_frame(8, 6, 75, 1'b1);
    wait_done();

    measured = 2;
    if (!predecessor_out[measured])
      fail("measured frame's predecessor was still coding at its end of frame");
    tokens = 0;
    bools = 0;
    for (int id = 0; id < next_frame; id++) begin
      tokens += frame_tokens_total[id];
      bools += frame_bools[id];
    end
    $display("workload: %0d frames, %0d tokens, %0d bools, %0.3f bools a token", next_frame, tokens, bools,
             real'(bools) / tokens);
    rate = real'(frame_bools[measured]) / real'(coded_cycle[measured] - report_cycle[measured]);
    $display("FIGURE search_cycles %0d", search_hold[measured]);
    $display("FIGURE search_lanes %0d", SEARCH_LANES);
    $display("FIGURE bools_per_cycle %0.3f", rate);
  endtask

  task automatic test_key_frame();
    logic [31:0] records [$];
    start_block();

    // Default table load right behind an end of frame.
    send_frame(4, 6, 70, 1'b1);
    load_tables(1, -1);
    send_record(mode_record(2, 1'b1));
    send_frame(4, 6, 30, 1'b1);

    // Mode change at the release, and another inside the next frame.
    send_record(mode_record(4, 1'b0));
    records.delete();
    frame_tokens(records, 4, 6, 70);
    for (int i = 0; i < records.size(); i++) begin
      send_record(records[i]);
      if (i == 20)
        send_record(mode_record(1, 1'b0));
    end
    send_record(frame_end_record());
    send_frame(2, 6, 70, 1'b1);
    wait_done();
    if (frame_parts[0] != 4 || frame_parts[1] != 2 || frame_parts[2] != 4 || frame_parts[3] != 1)
      fail($sformatf("stimulus: frame modes %0d %0d %0d %0d", frame_parts[0], frame_parts[1], frame_parts[2], frame_parts[3]));
  endtask

  task automatic test_refill(int order);
    refill_order = order;
    spill_stall_percent = (order == 2) ? 20 : 0;
    start_block();
    send_frame(10, 8, 55, 1'b1);
    send_record(mode_record(2, 1'b0));
    send_frame(6, 8, 60, 1'b1);
    send_record(mode_record(4, 1'b0));
    send_frame(10, 8, 55, 1'b1);
    send_frame(2, 2, 90, 1'b1);
    wait_done();
    if (order == 1)
      $display("FIGURE bools_per_cycle_two_partitions %0.3f",
               real'(frame_bools[1]) / real'(coded_cycle[1] - report_cycle[1]));
  endtask

  task automatic test_fabric_reset();
    int stalled;
    start_block();
    send_frame(4, 6, 70, 1'b1);

    // Reset while frame 1 waits for or runs its search with its last beats queued.
    send_frame(4, 6, 70, 1'b0);
    wait_sent();
    spill_hold = 1'b1;
    send_frame(1, 6, 70, 1'b1);
    wait_sent();
    while (tok_ready)
      @(posedge core_clk);
    core_cycles(40);
    if (tok_ready)
      fail("stimulus: search already over");
    fabric_reset_pulse(16);
    spill_hold = 1'b0;
    core_cycles(10);
    load_tables(0, -1);
    send_frame(4, 6, 70, 1'b1);
    wait_done();

    // Reset while frame 3 waits for its refill and frame 4 is being ingested.
    send_frame(3, 6, 70, 1'b0);
    wait_sent();
    spill_hold = 1'b1;
    send_frame(1, 6, 70, 1'b1);
    send_frame(1, 6, 70, 1'b0);
    wait_sent();
    pause_tokens = 1'b1;
    core_cycles(30);
    stalled = next_frame - 1;
    fabric_reset_pulse(5);
    spill_hold = 1'b0;
    core_cycles(20);
    pause_tokens = 1'b0;
    send_frame(2, 6, 70, 1'b1);
    load_tables(0, -1);
    send_frame(4, 6, 70, 1'b1);
    send_frame(4, 6, 70, 1'b1);
    wait_done();
    if (!frame_aborted[stalled])
      fail("stimulus: ingested frame was not aborted by the model");
  endtask

  task automatic test_core_reset();
    int ends;
    refill_order = 0;
    start_block();
    send_frame(4, 6, 70, 1'b1);
    send_frame(4, 6, 70, 1'b0);
    wait_sent();
    send_frame(2, 6, 70, 1'b0);
    core_cycles(60);
    core_reset_pulse(12);
    send_record(mode_record(4, 1'b0));
    load_tables(0, 3);
    send_frame(4, 6, 70, 1'b1);
    wait_done();

    // Whole frame spilled, refill started on partition 0 only.
    refill_only = 0;
    refill_budget = 3;
    send_frame(6, 6, 60, 1'b1);
    wait_sent();
    while (!(store_closed[next_frame - 1][0] && store_closed[next_frame - 1][1] &&
             store_closed[next_frame - 1][2] && store_closed[next_frame - 1][3] && refill_budget == 0))
      @(posedge core_clk);
    core_cycles(20);
    core_reset_pulse(8);
    refill_only = -1;
    refill_budget = -1;
    send_record(mode_record(4, 1'b0));
    load_tables(1, 3);
    send_frame(6, 6, 60, 1'b1);
    send_frame(4, 6, 70, 1'b1);
    wait_done();

    // Core reset 0 to 3 cycles after an end-of-frame record was accepted,
    // while the frame end is still on its way to the frame control.
    for (int delay = 0; delay < 4; delay++) begin
      ends = accepted_ends;
      send_frame(2, 4, 70, 1'b1);
      while (accepted_ends == ends)
        @(posedge core_clk);
      core_cycles(delay);
      core_reset_pulse(8);
      send_record(mode_record(4, 1'b0));
      load_tables(0, 3);
    end
    send_frame(4, 6, 70, 1'b1);
    wait_done();
  endtask

  task automatic test_every_node();
    logic [31:0] records [$];
    int first;
    int short_first;
    int short_lengths [4] = '{7, 8, 15, 16};
    start_block();
    load_tables(2, 4);
    records.delete();
    every_node_tokens(records, 2, 3, 1);
    records.push_back(frame_end_record());
    queue_records(records);
    first = 0;

    // A frame with no token, then an ordinary frame against rare updates.
    send_record(frame_end_record());
    load_tables(-1, 5);
    send_frame(4, 6, 70, 1'b1);
    wait_done();
    $display("every node: %0d report words (bound 672)", report_length[first]);
    if (report_length[first] != report_words[first].size() || report_length[first] > 672)
      fail("report length");
    if (report_words[first].size() < 600)
      fail($sformatf("stimulus: only %0d report words in the every-node frame", report_words[first].size()));
    if (report_words[first][flag_word_index(first, entry(2, 3, 1, 0) / 11)] != 16'h0000)
      fail("stimulus: the empty context has flags");

    // DCT_EOB runs at a flat table, so every bool needs its own probability
    // word. The two partitions of each copy carry the same tokens.
    load_tables(2, -1);
    wait_sent();
    paired_frame = next_frame;
    records.delete();
    for (int p = 0; p < 4; p++)
      eob_tokens(records, 180, (p % 2) * 33, p);
    records.push_back(frame_end_record());
    queue_records(records);

    // Short partitions of 7, 8, 15 and 16 tokens shift out 6, 7, 14 and 15
    // bits, so the flush starts just short of the first or second byte.
    // Every encoder takes each length once.
    wait_sent();
    short_first = next_frame;
    for (int f = 0; f < 4; f++) begin
      records.delete();
      for (int p = 0; p < 4; p++)
        eob_tokens(records, short_lengths[(p + f) % 4], 16 * p, p);
      records.push_back(frame_end_record());
      queue_records(records);
    end
    wait_done();
    for (int p = 0; p < 4; p++)
      if (expected_length[paired_frame][p] < 16)
        fail($sformatf("stimulus: paired partition %0d has only %0d bytes", p, expected_length[paired_frame][p]));
    for (int id = short_first; id < short_first + 4; id++)
      for (int p = 0; p < 4; p++)
        if (expected_length[id][p] != 4)
          fail($sformatf("stimulus: short partition %0d of frame %0d has %0d bytes", p, id, expected_length[id][p]));
  endtask

  task automatic test_malformed();
    logic [31:0] records [$];
    logic [31:0] bad [$];
    start_block();
    bad.push_back(token_record(1, 2, 3, 2, 0, 1'b0, 0));
    bad.push_back(token_record(2, 1, 1, 12, 0, 1'b0, 1));
    bad.push_back(token_record(3, 4, 2, 15, 0, 1'b1, 2));
    bad.push_back(token_record(0, 0, 1, 2, 0, 1'b0, 3));
    bad.push_back(token_record(0, 3, 0, 0, 0, 1'b0, 0));
    bad.push_back(token_record(2, 5, 0, 0, 0, 1'b0, 1));
    for (int count = 0; count < 8; count++)
      if (count != 1 && count != 2 && count != 4)
        bad.push_back(mode_record(count, 1'b0));
    bad.push_back(prob_record(1'b0, table_address(1, 2, 3, 4), 77));
    bad.push_back(prob_record(1'b1, table_address(1, 2, 3, 4), 77));
    bad.push_back(prob_record(1'b0, table_address(0, 1, 1, 11), 77));
    bad.push_back(prob_record(1'b1, table_address(3, 7, 2, 15), 77));
    bad.push_back(prob_record(1'b0, table_address(2, 2, 2, 2), 0));
    bad.push_back(prob_record(1'b1, table_address(2, 2, 2, 2), 0));
    for (int opcode = 4; opcode < 8; opcode++)
      bad.push_back({1'b1, 3'(opcode), 28'h5a5a5a5});

    // First record of a frame malformed, so that it takes no mode.
    send_record(mode_record(2, 1'b0));
    send_record(token_record(0, 0, 0, 2, 0, 1'b0, 1));
    send_record(mode_record(4, 1'b0));
    frame_tokens(records, 4, 6, 65);
    for (int i = 0; i < records.size(); i++) begin
      send_record(records[i]);
      if (i % 17 == 5)
        send_record(bad[$urandom_range(0, bad.size() - 1)]);
    end
    foreach (bad[i])
      send_record(bad[i]);
    send_record(frame_end_record());
    foreach (bad[i])
      send_record(bad[i]);
    send_frame(4, 6, 70, 1'b1);
    wait_done();
    $display("malformed: %0d records dropped by the model", dropped_records);
    if (frame_parts[0] != 4)
      fail("stimulus: malformed token took the mode");
  endtask

  task automatic test_stalls();
    part_stall_percent = 40;
    part_block_percent = 1;
    hdr_stall_percent = 40;
    hdr_pattern = 3;
    spill_stall_percent = 50;
    refill_order = 2;
    start_block();
    send_frame(4, 6, 65, 1'b1);
    send_frame(6, 6, 65, 1'b0);
    while (next_frame < 2)
      @(posedge core_clk);
    core_cycles(200);

    // Full spill queue: the token port must hold off and lose nothing.
    spill_hold = 1'b1;
    saw_ready_low = 1'b0;
    core_cycles(1500);
    if (!saw_ready_low)
      fail("tok_ready never fell with the spill stream stopped");
    spill_hold = 1'b0;
    wait_sent();
    send_record(frame_end_record());
    send_frame(4, 6, 70, 1'b1);
    wait_done();
  endtask

  // WATCHDOG
  initial begin
    #4ms;
    fail("watchdog: run exceeded 4 ms");
    $finish;
  end

  always @(posedge core_clk)
    if (core_live && core_cycle - last_progress > 40000) begin
      fail("watchdog: no transfer for 40000 cycles");
      report_state();
      $finish;
    end

  function automatic void report_state();
    $display("state: %0d frames opened, %0d records sent, %0d queued, %0d spill and %0d refill beats",
             next_frame, accepted_records, send_queue.size(), spill_beats, refill_beats);
    $display("state: %0d reports and %0d %0d %0d %0d partitions pending, %0d frames in the controller",
             hdr_frames.size(), part_tail[0] - part_head[0], part_tail[1] - part_head[1],
             part_tail[2] - part_head[2], part_tail[3] - part_head[3], ctrl_frames.size());
    foreach (ctrl_frames[i])
      for (int p = 0; p < 4; p++)
        $display("state: controller frame %0d partition %0d stored %0d closed %b returned %0d done %b",
                 ctrl_frames[i], p, store_count[ctrl_frames[i]][p], store_closed[ctrl_frames[i]][p],
                 refill_sent[ctrl_frames[i]][p], refill_done[ctrl_frames[i]][p]);
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start();
    if (self_check() != 0)
      fail("reference model self-check");
    case (test_name)
      "workload": test_workload();
      "key_frame": test_key_frame();
      "refill_serial": test_refill(1);
      "refill_interleaved": test_refill(2);
      "fabric_reset": test_fabric_reset();
      "core_reset": test_core_reset();
      "every_node": test_every_node();
      "malformed": test_malformed();
      "stalls": test_stalls();
      default: fail({"unknown test ", test_name});
    endcase
    core_cycles(20);
    if (abort_expected)
      fail("no abort end beat on the spill stream after a core reset");
    for (int p = 0; p < 4; p++)
      if (spill_pending(p) > 0)
        fail($sformatf("%0d spill beats on TDEST %0d never arrived", spill_pending(p), p));
    for (int id = 0; id < next_frame; id++)
      $display("frame %0d: %0d partitions, %0d tokens, %0d bools, aborted %b, caught in flight %b, dropped %b, report %0d words",
               id, frame_parts[id], frame_tokens_total[id], frame_bools[id], frame_aborted[id], lenient[id], dropped[id],
               report_length[id]);
    $display("%s: %0d frames, %0d records, %0d spill and %0d refill beats, %0d abort words, %0d abort beats, %0d core cycles",
             test_name, next_frame, accepted_records, spill_beats, refill_beats, abort_words, abort_beats, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
