// Reset handshake between the core and fabric sides of one token queue.
module tenc_queue_link (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_run,
  output logic core_lost_fabric,

  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic fabric_hold,
  output logic fabric_run,
  output logic fabric_lost_core
);

  // CORE SIDE
  logic core_down;
  logic core_idle;
  logic fabric_down_sync;
  logic fabric_idle_sync;
  logic fabric_idle_seen;
  logic fabric_idle_last;

  // FABRIC SIDE
  logic fabric_down;
  logic fabric_idle;
  logic core_down_sync;
  logic core_idle_sync;
  logic core_idle_last;

  // CORE RESET FLAG
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_down <= 1'b1;
    else
      core_down <= 1'b0;
  end

  tenc_sync #(.WIDTH(2)) u_core_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({fabric_down, fabric_idle}),
    .sync_out ({fabric_down_sync, fabric_idle_sync})
  );

  // CORE RUN
  // The core side starts only after it has seen the fabric side stop and
  // start again, so both pointers are known to be zero at the start.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run         <= 1'b0;
      core_idle        <= 1'b1;
      core_lost_fabric <= 1'b0;
      fabric_idle_seen <= 1'b0;
      fabric_idle_last <= 1'b1;
    end else begin
      fabric_idle_last <= fabric_idle_sync;
      if (fabric_idle_sync | fabric_down_sync) begin
        core_run         <= 1'b0;
        core_idle        <= 1'b1;
        fabric_idle_seen <= 1'b1;
      end else if (core_idle & fabric_idle_seen & ~fabric_idle_last) begin
        core_run         <= 1'b1;
        core_idle        <= 1'b0;
        fabric_idle_seen <= 1'b0;
      end
      if (fabric_down_sync)
        core_lost_fabric <= 1'b1;
      else if (core_idle & fabric_idle_seen & ~fabric_idle_last & ~fabric_idle_sync)
        core_lost_fabric <= 1'b0;
    end
  end

  // FABRIC RESET FLAG
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      fabric_down <= 1'b1;
    else
      fabric_down <= 1'b0;
  end

  tenc_sync #(.WIDTH(2)) u_fabric_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in ({core_down, core_idle}),
    .sync_out ({core_down_sync, core_idle_sync})
  );

  assign fabric_lost_core = core_down_sync;

  // FABRIC RUN
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_run     <= 1'b0;
      fabric_idle    <= 1'b1;
      core_idle_last <= 1'b0;
    end else begin
      core_idle_last <= core_idle_sync;
      if (core_down_sync) begin
        fabric_run  <= 1'b0;
        fabric_idle <= 1'b1;
      end else if (fabric_idle & ~fabric_hold & core_idle_sync & core_idle_last) begin
        fabric_run  <= 1'b1;
        fabric_idle <= 1'b0;
      end
    end
  end

endmodule
