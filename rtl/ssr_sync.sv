// ============================================================================
// ssr_sync.sv    Two-flop level synchronizer
// ============================================================================

module ssr_sync (
  input  logic clk,
  input  logic level_async,
  output logic level_sync
);

  logic meta_q;

  // No reset, because both stages load the port level in every cycle.
  always_ff @(posedge clk) begin
    meta_q     <= level_async;
    level_sync <= meta_q;
  end

endmodule
