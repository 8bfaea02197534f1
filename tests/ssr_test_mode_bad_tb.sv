// ============================================================================
// ssr_test_mode_bad_tb.sv    Legal and illegal test mode sequences
// ============================================================================

`timescale 1ns/1ps

module ssr_test_mode_bad_tb;

  localparam real CORE_HALF = 0.5;
  localparam real TEST_HALF = 5.0;
  localparam int  SHIFTS    = 20;

  logic  clk_core;
  logic  clk_cfg;
  logic  test_clk;
  logic  test_mode;
  logic  core_rst_n;
  logic  cfg_rst_n;
  bit    functional;
  string run;

  ssr_test_mode_check rule (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_cfg rises on every other clk_core edge. With functional at 0 a rising
  // edge is still made while clk_cfg is high, so both clocks stop low.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    forever begin
      #(CORE_HALF);
      if (functional || clk_cfg === 1'b1) begin
        clk_core = 1'b1;
        clk_cfg  = ~clk_cfg;
      end
      #(CORE_HALF);
      clk_core = 1'b0;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // The wait covers one more clk_cfg phase and ends between clock slots.
  task automatic stop_functional();
    functional = 1'b0;
    #(4.5 * CORE_HALF);
  endtask

  // The clock_high run drops test_mode in the high phase of pulse mode_drop.
  task automatic test_pulses(int count, int mode_drop = -1);
    for (int pulse = 0; pulse < count; pulse++) begin
      #(TEST_HALF / 2.0);
      test_clk = 1'b1;
      if (pulse == mode_drop) begin
        #(TEST_HALF / 2.0);
        test_mode = 1'b0;
        #(TEST_HALF / 2.0);
      end else begin
        #(TEST_HALF);
      end
      test_clk = 1'b0;
      #(TEST_HALF / 2.0);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("run=%s", run))
      run = "";
    if (run != "legal" && run != "clock_high" && run != "reset_low") begin
      $display("CHECK FAIL test_mode_bench: unknown run '%s', give +run=legal, clock_high or reset_low",
               run);
      $finish;
    end

    // Power-up and functional reset
    test_clk   = 1'b0;
    test_mode  = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    functional = 1'b1;
    core_cycles(8);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    core_cycles(8);

    // Enter test mode with every clock low
    stop_functional();
    test_mode = 1'b1;
    #(TEST_HALF);

    // Shift, capture, shift
    test_pulses(SHIFTS);
    if (run == "reset_low")
      core_rst_n = 1'b0;
    test_pulses(1);
    core_rst_n = 1'b1;
    if (run == "clock_high")
      test_pulses(SHIFTS, SHIFTS - 1);
    else
      test_pulses(SHIFTS);

    // Leave test mode, then reset both domains again
    #(TEST_HALF);
    test_mode = 1'b0;
    #(TEST_HALF);
    functional = 1'b1;
    core_cycles(2);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    core_cycles(8);

    if (rule.errors == 0)
      $display("CHECK PASS test_mode_bench %s: entry, %0d shifts, capture and exit", run,
               2 * SHIFTS);
    else
      $display("CHECK FAIL test_mode_bench %s: rule broken %0d times", run, rule.errors);
    $finish;
  end

endmodule
