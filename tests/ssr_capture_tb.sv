// ============================================================================
// ssr_capture_tb.sv    Scan capture through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module ssr_capture_tb;

  import ssr_capture_plan::*;

  localparam int REPORTED = 20;

  logic                entered;
  logic                test_clk;
  logic                scan_en;
  logic [CHAINS-1:0]   chain_in;
  logic [CHAINS-1:0]   chain_out;
  logic [INPUTS-1:0]   stimulus;
  logic [OUTPUTS-1:0]  strobe;

  ssr_capture_harness harness (
    .entered   (entered),
    .test_clk  (test_clk),
    .scan_en   (scan_en),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .stimulus  (stimulus),
    .strobe    (strobe)
  );

  // ==========================================================================
  // Expected files
  // ==========================================================================

  logic [CHAINS-1:0]  load        [(PATTERNS + 1) * SHIFT];
  logic [CHAINS-1:0]  unload      [(PATTERNS + 1) * SHIFT];
  logic [CHAINS-1:0]  unload_care [(PATTERNS + 1) * SHIFT];
  logic [OUTPUTS-1:0] strobe_want [PATTERNS * 2];
  logic [OUTPUTS-1:0] strobe_care [PATTERNS * 2];
  logic [INPUTS-1:0]  inputs      [PATTERNS];
  logic [3:0]         pulses      [PATTERNS];

  string flop_name   [CHAINS][$];
  string output_name [$];

  task automatic read_names();
    string line;
    string name;
    int    file;
    int    chain;
    int    position;
    file = $fopen({DATA, "/flops.txt"}, "r");
    if (file == 0)
      $fatal(1, "CHECK FAIL capture: cannot open %s/flops.txt", DATA);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %s", chain, position, name) != 3 || position != flop_name[chain].size())
        $fatal(1, "CHECK FAIL capture: unparsed line '%s' in flops.txt", line);
      flop_name[chain].push_back(name);
    end
    $fclose(file);
    file = $fopen({DATA, "/outputs.txt"}, "r");
    if (file == 0)
      $fatal(1, "CHECK FAIL capture: cannot open %s/outputs.txt", DATA);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s", position, name) != 2 || position != output_name.size())
        $fatal(1, "CHECK FAIL capture: unparsed line '%s' in outputs.txt", line);
      output_name.push_back(name);
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (flop_name[chain].size() != LENGTH[chain])
        $fatal(1, "CHECK FAIL capture: flops.txt names %0d flops of chain %0d, %0d expected",
               flop_name[chain].size(), PORT[chain], LENGTH[chain]);
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // A wrong known bit is a detection. A bit that is unknown where a known
  // value is expected also fails the check, but a fault run does not count
  // it as detected. The first wrong and the first unknown bits are listed
  // apart, since an unknown clock floods a chain with unknowns.
  int  compared;
  int  strobed;
  int  wrong;
  int  unknown;
  bit  stop_on_detect;
  bit  skip_capture;

  function automatic void mismatch(bit is_unknown, string what);
    if (is_unknown)
      unknown++;
    else
      wrong++;
    if ((is_unknown ? unknown : wrong) <= REPORTED)
      $display("CHECK FAIL capture: %s", what);
    if (!is_unknown && stop_on_detect) begin
      $display("FAULT DETECTED %s", what);
      $finish;
    end
  endfunction

  task automatic compare_chains(int pattern, int cycle);
    int row;
    row = (pattern + 1) * SHIFT + cycle;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!unload_care[row][chain])
        continue;
      compared++;
      if (chain_out[chain] !== unload[row][chain])
        mismatch($isunknown(chain_out[chain]),
                 $sformatf("pattern %0d flop %s (chain %0d position %0d) unloads %b, expected %b",
                           pattern, flop_name[chain][LENGTH[chain] - 1 - cycle], PORT[chain],
                           LENGTH[chain] - 1 - cycle, chain_out[chain], unload[row][chain]));
    end
  endtask

  task automatic compare_outputs(int pattern, int pulse);
    int row;
    row = 2 * pattern + pulse;
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (!strobe_care[row][bit_index])
        continue;
      strobed++;
      if (strobe[bit_index] !== strobe_want[row][bit_index])
        mismatch($isunknown(strobe[bit_index]),
                 $sformatf("pattern %0d output %s before pulse %0d is %b, expected %b", pattern,
                           output_name[bit_index], pulse + 1, strobe[bit_index],
                           strobe_want[row][bit_index]));
    end
  endtask

  // ==========================================================================
  // Test clock cycles
  // ==========================================================================

  // Inputs change 1 ns after the falling edge and are compared 1 ns before
  // the rising edge of the 100 MHz test clock.
  task automatic pulse_clock();
    #1 test_clk = 1'b1;
    #5 test_clk = 1'b0;
  endtask

  task automatic shift(int pattern);
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      #1 chain_in = load[pattern * SHIFT + cycle];
      #3;
      if (pattern > 0)
        compare_chains(pattern - 1, cycle);
      pulse_clock();
    end
  endtask

  task automatic capture(int pattern);
    #1 scan_en = 1'b0;
    stimulus = inputs[pattern];
    for (int pulse = 0; pulse < pulses[pattern]; pulse++) begin
      #3 compare_outputs(pattern, pulse);
      if (!skip_capture)
        pulse_clock();
      else
        #6;
      #1;
    end
    scan_en = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    entered        = 1'b0;
    test_clk       = 1'b0;
    scan_en        = 1'b1;
    chain_in       = '0;
    stimulus       = '0;
    compared       = 0;
    strobed        = 0;
    wrong          = 0;
    unknown        = 0;
    stop_on_detect = $test$plusargs("stop_on_detect");
    skip_capture   = $test$plusargs("skip_capture");
    $readmemh({DATA, "/load.hex"}, load);
    $readmemh({DATA, "/unload.hex"}, unload);
    $readmemh({DATA, "/unload_mask.hex"}, unload_care);
    $readmemh({DATA, "/strobe.hex"}, strobe_want);
    $readmemh({DATA, "/strobe_mask.hex"}, strobe_care);
    $readmemh({DATA, "/stimulus.hex"}, inputs);
    $readmemh({DATA, "/pulses.hex"}, pulses);
    read_names();
    if ($isunknown(load[(PATTERNS + 1) * SHIFT - 1]) || $isunknown(pulses[PATTERNS - 1]))
      $fatal(1, "CHECK FAIL capture: expected files of %s are short", DATA);
    if (skip_capture)
      $display("note capture: capture pulses left out");

    // Test mode is entered with every clock low, before the first shift
    #2 entered = 1'b1;

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      shift(pattern);
      if (pattern < PATTERNS)
        capture(pattern);
    end

    $display("FIGURE capture %0d patterns, %0d chain bits and %0d output bits compared, %0d wrong, %0d unknown",
             PATTERNS, compared, strobed, wrong, unknown);
    if (stop_on_detect)
      $display("FAULT UNDETECTED %0d unknown", unknown);
    if (wrong == 0 && unknown == 0 && compared == COMPARED && strobed == STROBED)
      $display("CHECK PASS capture: %0d patterns through %0d chains, %0d chain bits and %0d output bits",
               PATTERNS, CHAINS, compared, strobed);
    else
      $display("CHECK FAIL capture: %0d wrong and %0d unknown bits, %0d of %0d chain bits and %0d of %0d output bits compared",
               wrong, unknown, compared, COMPARED, strobed, STROBED);
    $finish;
  end

endmodule
