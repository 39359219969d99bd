// Behavioural model of the kit's latch-based clock gate for unit simulation.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
