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
  //
  // The test bypass is built from kit cells, because synthesis otherwise
  // merges it into the reset logic of every flop, and the raw reset then
  // reaches them along paths that test_mode at 0 no longer cuts.
  logic sync_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (sync_select)
  );

  AO22x2_ASAP7_75t_R u_early_mux (
    .A1 (rst_async_n),
    .A2 (test_mode),
    .B1 (delay_q),
    .B2 (sync_select),
    .Y  (early_rst_n)
  );

  AO22x2_ASAP7_75t_R u_final_mux (
    .A1 (rst_async_n),
    .A2 (test_mode),
    .B1 (final_q),
    .B2 (sync_select),
    .Y  (rst_n)
  );

endmodule
