// ============================================================================
// ssr_merge_column.sv    OR of one tile column into the return
// ============================================================================

module ssr_merge_column #(
  parameter int WIDTH = 1,
  parameter bit FIRST = 1'b0
) (
  input  logic [WIDTH-1:0] south_bits,
  input  logic [WIDTH-1:0] north_bits,
  input  logic [WIDTH-1:0] west_bits,
  output logic [WIDTH-1:0] merged_bits
);

  // Kit cells keep one OR stage at each column, so the return runs along the
  // spine as a single bus instead of eight buses converging on the east end.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (FIRST) begin : g_pair
      OR2x2_ASAP7_75t_R u_or (
        .A (south_bits[i]),
        .B (north_bits[i]),
        .Y (merged_bits[i])
      );
    end else begin : g_chain
      OR3x1_ASAP7_75t_R u_or (
        .A (south_bits[i]),
        .B (north_bits[i]),
        .C (west_bits[i]),
        .Y (merged_bits[i])
      );
    end
  end

endmodule
