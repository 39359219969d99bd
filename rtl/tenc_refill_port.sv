// Refill stream input buffer, passing beats in order to the two refill queues.
module tenc_refill_port (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        refill_tvalid,
  output logic        refill_tready,
  input  logic [63:0] refill_tdata,
  input  logic        refill_tlast,
  input  logic [1:0]  refill_tdest,
  input  logic [1:0]  space_even,   // regions of queue A, TDEST 0 and 2
  input  logic [1:0]  space_odd,    // regions of queue B, TDEST 1 and 3
  input  logic        open_even,    // queue A takes or drops beats
  input  logic        open_odd,
  output logic        offer_even,   // head beat is for queue A
  output logic        offer_odd,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_region
);

  logic [3:0]  space;
  logic        take;
  logic        send;
  logic        head_free;
  logic        skid_valid_n;

  // HEAD BEAT, OFFERED TO THE QUEUES
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic [1:0]  head_dest;

  // SKID BEAT
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [1:0]  skid_dest;

  assign space     = {space_odd[1], space_even[1], space_odd[0], space_even[0]};
  assign take      = refill_tvalid & refill_tready;
  assign send      = head_valid & space[head_dest];
  assign head_free = ~head_valid | send;

  // READY
  // The port inputs reach only the buffer's own state here. Room in the
  // regions decides when the head beat leaves, so a full region holds back
  // the beat for it and at most one beat behind that.
  assign skid_valid_n = (skid_valid | take) & ~head_free;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      head_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      refill_tready <= 1'b0;
    end else begin
      head_valid    <= ~head_free | skid_valid | take;
      skid_valid    <= skid_valid_n;
      refill_tready <= ~skid_valid_n & open_even & open_odd;
    end
  end

  // BEAT DATA
  always_ff @(posedge fabric_clk) begin
    if (!skid_valid) begin
      skid_data <= refill_tdata;
      skid_last <= refill_tlast;
      skid_dest <= refill_tdest;
    end
    if (head_free) begin
      head_data <= skid_valid ? skid_data : refill_tdata;
      head_last <= skid_valid ? skid_last : refill_tlast;
      head_dest <= skid_valid ? skid_dest : refill_tdest;
    end
  end

  // TO THE QUEUES
  // Each queue takes its offered beat from its own room flags, the same
  // terms as send above, so no path crosses between port and queue twice.
  assign offer_even  = head_valid & ~head_dest[0];
  assign offer_odd   = head_valid & head_dest[0];
  assign beat_data   = head_data;
  assign beat_last   = head_last;
  assign beat_region = head_dest[1];

endmodule
