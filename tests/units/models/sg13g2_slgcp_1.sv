// Behavioural model of the kit clock gate for the unit benches.
// The kit's cell models are built on UDPs, which the simulator of these
// benches cannot read, so a latch and an AND stand in for the cell.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
