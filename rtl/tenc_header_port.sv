// Two-entry queue between the report pass and the header report port.
module tenc_header_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [15:0] word,
  input  logic        word_last,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [15:0] hdr_data,
  output logic        hdr_last
);

  logic        spare_valid;
  logic [15:0] spare_data;
  logic        spare_last;
  logic        push;
  logic        pop;

  assign word_ready = !spare_valid;
  assign push = word_valid && word_ready;
  assign pop = hdr_valid && hdr_ready;

  // OUTPUT ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_data <= '0;
      hdr_last <= 1'b0;
    end else if (!hdr_valid || pop) begin
      hdr_valid <= spare_valid || push;
      if (spare_valid) begin
        hdr_data <= spare_data;
        hdr_last <= spare_last;
      end else if (push) begin
        hdr_data <= word;
        hdr_last <= word_last;
      end
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_last <= 1'b0;
    end else if (spare_valid) begin
      if (pop)
        spare_valid <= 1'b0;
    end else if (push && hdr_valid && !pop) begin
      spare_valid <= 1'b1;
      spare_data <= word;
      spare_last <= word_last;
    end
  end

endmodule
