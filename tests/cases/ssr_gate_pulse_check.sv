// ============================================================================
// ssr_gate_pulse_check.sv    Pulse counts of the top's clock gates
// ============================================================================

`timescale 1ns/1ps

// Runs with the top netlist only, whose gate instances it names. A gate of
// the top held open changes no register value, so only its pulses show it.
module ssr_gate_pulse_check;

  localparam int RESET_CYCLES = 8;
  localparam int QUIET_CYCLES = 20;

  wire clk      = ssr_tb.clk_core;
  wire beat_clk = ssr_tb.dut.\u_input.u_beat_clock_gate.u_icg .GCLK;
  wire pipe_clk = ssr_tb.dut.\u_normalizer.u_clock_gate.u_icg .GCLK;

  // Terms of the normalizer enable that are registers of the netlist. The
  // scan flip-flops keep only QN. While any term is 1 the clock must pass.
  wire pipe_held_open = !ssr_tb.dut.\u_normalizer.busy_q$_SDFF_PP1_ .QN
                     || !ssr_tb.dut.\u_control.clamp_en$_SDFF_PP1_ .QN
                     || !ssr_tb.dut.\u_normalizer.moved_q[0]$_SDFF_PP1_ .QN
                     || !ssr_tb.dut.\u_normalizer.moved_q[1]$_SDFF_PP1_ .QN
                     || !ssr_tb.dut.\u_normalizer.moved_q[2]$_SDFF_PP1_ .QN
                     || !ssr_tb.dut.\u_normalizer.moved_q[3]$_SDFF_PP1_ .QN
                     || !ssr_tb.dut.\u_normalizer.moved_q[4]$_SDFF_PP1_ .QN
                     || !ssr_tb.dut.\u_normalizer.moved_q[5]$_SDFF_PP1_ .QN;

  int     cycles_since_reset;
  bit     ready_before_edge;
  bit     pipe_open_before_edge;
  longint pipe_pulses_missed;
  bit     checking;
  longint beat_pulses;
  longint beat_pulses_shut;
  longint pipe_pulses;
  longint core_edges;
  longint pipe_history;

  initial begin
    cycles_since_reset = 0;
    beat_pulses        = 0;
    beat_pulses_shut   = 0;
    pipe_pulses        = 0;
    core_edges         = 0;
    pipe_history       = 0;
    pipe_pulses_missed = 0;
  end

  // ==========================================================================
  // Window of each edge
  // ==========================================================================

  // The enable of the beat gate is core reset or TREADY, both sampled half a
  // cycle before the edge. The synchronized reset trails core_rst_n, so
  // pulses stay allowed for some cycles after it rises.
  always @(negedge clk) begin
    ready_before_edge = (ssr_tb.s_axis_surfel_tready === 1'b1);
    pipe_open_before_edge = (pipe_held_open === 1'b1);
    if (ssr_tb.core_rst_n !== 1'b1 || ssr_tb.test_mode !== 1'b0)
      cycles_since_reset = 0;
    else if (cycles_since_reset < RESET_CYCLES)
      cycles_since_reset++;
    checking = (cycles_since_reset >= RESET_CYCLES);
  end

  always @(posedge clk) begin
    core_edges++;
    pipe_history = pipe_history << 1;
  end

  // A gate that opens a cycle late misses the first edge after a term rises.
  always @(posedge clk) begin
    #0.1;
    if (checking && pipe_open_before_edge && !(pipe_history & 1)) begin
      pipe_pulses_missed++;
      if (pipe_pulses_missed <= 3)
        $display("note pulses: normalizer edge missed at %t, busy %b clamp %b ena %b rst %b gclk %b", $realtime,
                 !ssr_tb.dut.\u_normalizer.busy_q$_SDFF_PP1_ .QN, !ssr_tb.dut.\u_control.clamp_en$_SDFF_PP1_ .QN,
                 ssr_tb.dut.\u_normalizer.u_clock_gate.u_icg .ENA, ssr_tb.core_rst_n, pipe_clk);
    end
  end

  // ==========================================================================
  // Pulses
  // ==========================================================================

  always @(posedge beat_clk) begin
    beat_pulses++;
    if (checking && !ready_before_edge)
      beat_pulses_shut++;
  end

  always @(posedge pipe_clk) begin
    pipe_pulses++;
    pipe_history = pipe_history | 1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The bench ends with at least 30 idle cycles, and the normalizer input
  // holds for all of them, so its clock must be stopped over the last ones.
  final begin
    longint quiet_mask;
    quiet_mask = (longint'(1) << QUIET_CYCLES) - 1;
    $display("FIGURE gate_pulses core %0d beat %0d normalizer %0d", core_edges, beat_pulses, pipe_pulses);
    if (pipe_pulses_missed != 0)
      $display("CHECK FAIL pulses: the normalizer clock missed %0d edges with a term of its enable at 1", pipe_pulses_missed);
    else if (beat_pulses_shut != 0)
      $display("CHECK FAIL pulses: the beat clock pulsed %0d times with TREADY low", beat_pulses_shut);
    else if ((pipe_history & quiet_mask) != 0)
      $display("CHECK FAIL pulses: the normalizer clock pulsed in the last %0d idle cycles", QUIET_CYCLES);
    else if (beat_pulses == 0 || pipe_pulses == 0)
      $display("CHECK FAIL pulses: a gated clock never pulsed");
    else
      $display("CHECK PASS pulses: both top gates stopped while their enable was low");
  end

endmodule

// Bound into the bench, so that its file stays as it is
bind ssr_tb ssr_gate_pulse_check u_gate_pulse_check ();
