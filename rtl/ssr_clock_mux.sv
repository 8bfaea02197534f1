// ============================================================================
// ssr_clock_mux.sv    Test clock select at a clock root
// ============================================================================

module ssr_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // ASAP7 has no MUX2 cell, so kit cells fix the structure and give the constraints a named pin.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
