// Ready of the refill stream, registered from the room in each region.
module tenc_refill_port (
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  input  logic       refill_tvalid,
  output logic       refill_tready,
  input  logic [1:0] refill_tdest,
  input  logic [1:0] space_even,   // regions of queue A, TDEST 0 and 2
  input  logic [1:0] space_odd,    // regions of queue B, TDEST 1 and 3
  output logic       accept_even,
  output logic       accept_odd
);

  logic [3:0] space;
  logic       waiting;

  assign space   = {space_odd[1], space_even[1], space_odd[0], space_even[0]};
  assign waiting = refill_tvalid & ~refill_tready;

  // Any beat is taken while every region has room. A beat that has waited
  // a cycle keeps its TDEST, so it is taken as soon as its own region has
  // room and a full region never blocks the others.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      refill_tready <= 1'b0;
    else
      refill_tready <= (&space) | (waiting & space[refill_tdest]);
  end

  assign accept_even = refill_tvalid & refill_tready & ~refill_tdest[0];
  assign accept_odd  = refill_tvalid & refill_tready & refill_tdest[0];

endmodule
