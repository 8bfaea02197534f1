// ============================================================================
// ssr_clamp.sv    Clamp-low gates at tile outputs
// ============================================================================

module ssr_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] tile_bits,
  input  logic             clamp_en,
  input  logic             test_mode,
  output logic [WIDTH-1:0] clamped_bits
);

  logic pass;

  assign pass = !clamp_en || test_mode;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (tile_bits[i]),
      .B (pass),
      .Y (clamped_bits[i])
    );
  end

endmodule
