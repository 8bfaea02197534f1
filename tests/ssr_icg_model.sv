// ============================================================================
// ssr_icg_model.sv    Clock gate cell of the kit as the proofs read it
// ============================================================================

// The enable is latched while the clock is low, so a register behind the
// gate loads at a rising edge only where the enable or the test enable was
// high before that edge.

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
