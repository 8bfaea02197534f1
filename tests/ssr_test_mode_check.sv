// ============================================================================
// ssr_test_mode_check.sv    Test mode entry and reset rule
// ============================================================================

`timescale 1ns/1ps

module ssr_test_mode_check (
  input logic clk_core,
  input logic clk_cfg,
  input logic test_clk,
  input logic test_mode,
  input logic core_rst_n,
  input logic cfg_rst_n
);

  localparam int SHOWN = 10;

  int      errors;
  realtime mode_time;
  realtime clock_time;

  function automatic void fail(string what);
    errors++;
    if (errors <= SHOWN) begin
      $display("CHECK FAIL test_mode: %s at %0.3f ns", what, $realtime);
      $error("test_mode rule broken");
    end
  endfunction

  // Values at time 0 are the bench's power-up state and are not checked.
  // A clock that is unknown counts as high, since it may be.

  // ==========================================================================
  // Clocks low at a test_mode change
  // ==========================================================================

  // A change in the same time step as a clock edge fails whatever the event
  // order, because the root muxes can pass a runt pulse there.
  always @(posedge test_mode or negedge test_mode) begin
    if ($realtime > 0.0) begin
      if (clk_core !== 1'b0 || clk_cfg !== 1'b0 || test_clk !== 1'b0)
        fail($sformatf("changed to %b with clk_core %b, clk_cfg %b, test_clk %b", test_mode,
                       clk_core, clk_cfg, test_clk));
      else if (clock_time == $realtime)
        fail($sformatf("changed to %b in the time step of a clock edge", test_mode));
      else
        mode_time = $realtime;
    end
  end

  always @(posedge clk_core or negedge clk_core or posedge clk_cfg or negedge clk_cfg or
           posedge test_clk or negedge test_clk) begin
    clock_time = $realtime;
    if ($realtime > 0.0 && mode_time == $realtime)
      fail($sformatf("changed to %b in the time step of a clock edge", test_mode));
  end

  // ==========================================================================
  // Both resets high in test mode
  // ==========================================================================

  // Each test_clk edge is checked too, so that a reset held low from time 0
  // is still caught.
  always @(posedge test_mode or posedge core_rst_n or negedge core_rst_n or
           posedge cfg_rst_n or negedge cfg_rst_n or posedge test_clk) begin
    if ($realtime > 0.0 && test_mode === 1'b1 && (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1))
      fail($sformatf("core_rst_n %b, cfg_rst_n %b while test_mode is 1", core_rst_n, cfg_rst_n));
  end

endmodule
