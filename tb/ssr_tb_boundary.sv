// ============================================================================
// ssr_tb_boundary.sv    Tile pins driven unknown at the clamps
// ============================================================================

`timescale 1ns/1ps

// The clamp and merge gates are kit cells, so they keep their names and
// pins in the RTL and in the flattened model that the mutant runs build,
// where no tile pin is left by name. Binding by cell type reaches both.

// ============================================================================
// Tile side of a clamp gate
// ============================================================================

module ssr_tb_tile_pin (
  input logic A
);

  bit driven;

  initial ssr_tb.boundary_pins++;

  always @(negedge ssr_tb.clk_core) begin
    if (ssr_tb.edge_count + 1 >= ssr_tb.unknown_from && ssr_tb.edge_count + 1 < ssr_tb.unknown_to) begin
      force AND2x2_ASAP7_75t_R.A = 1'($urandom());
      driven = 1;
    end else if (driven) begin
      release AND2x2_ASAP7_75t_R.A;
      driven = 0;
    end
  end

endmodule

// ============================================================================
// Return merge gate
// ============================================================================

module ssr_tb_merge_gate (
  input logic Y
);

  initial ssr_tb.merge_gates++;

  always @(posedge ssr_tb.clk_core) begin
    if (ssr_tb.edge_count >= ssr_tb.unknown_from && ssr_tb.edge_count < ssr_tb.unknown_to && Y !== 1'b0)
      ssr_tb.merge_leaks++;
  end

endmodule

bind AND2x2_ASAP7_75t_R ssr_tb_tile_pin   u_unknown (.A(A));
bind OR2x2_ASAP7_75t_R  ssr_tb_merge_gate u_known   (.Y(Y));
bind OR3x1_ASAP7_75t_R  ssr_tb_merge_gate u_known   (.Y(Y));
