// Two register stages for the reference write bus, without reset.
module tenc_ref_pipe (
  input  logic         clk,
  input  logic [135:0] ref_in,
  output logic [135:0] ref_out
);

  logic [135:0] stage_one;

  // No reset, so that the bus keeps its two-cycle delay through a reset
  always_ff @(posedge clk) begin
    stage_one <= ref_in;
    ref_out   <= stage_one;
  end

endmodule
