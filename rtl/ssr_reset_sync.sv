// ============================================================================
// ssr_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================================

module ssr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic early_rst_n,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;
  logic delay_q;
  logic final_q;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Plain stages
  always_ff @(posedge clk) begin
    delay_q <= sync_q;
    final_q <= delay_q;
  end

  // The early tap leads the functional reset by one edge. Port ready
  // registers take it, so that they are already 0 in the first cycle in
  // which the logic behind them is in reset.
  assign early_rst_n = test_mode ? rst_async_n : delay_q;
  assign rst_n       = test_mode ? rst_async_n : final_q;

endmodule
