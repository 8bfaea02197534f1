// ============================================================================
// ssr_surfel_input.sv    Surfel stream slave and trunk register
// ============================================================================

module ssr_surfel_input
  import ssr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   early_rst_n,

  input  logic                   s_axis_surfel_tvalid,
  output logic                   s_axis_surfel_tready,
  input  logic [SURFEL_W-1:0]    s_axis_surfel_tdata,
  input  logic [SURFEL_USER-1:0] s_axis_surfel_tuser,

  input  logic                   aborting,
  input  logic [BAND_W-1:0]      band,
  output logic [BAND_W-1:0]      band_in_use,

  output logic                   flush_now,
  output logic                   flush_after_slot,
  input  logic                   cmd_valid,
  input  logic [5:0]             cmd_pixel,

  output logic                   trunk_valid,
  output logic [1:0]             trunk_type,
  output logic                   trunk_pass2,
  output logic [GEOM_W-1:0]      trunk_data
);

  localparam int BEAT_W = GEOM_W + ATTR_W;
  localparam int WAIT_W = $clog2(SLOT + 64);

  localparam logic [WAIT_W-1:0] WAIT_SLOT  = WAIT_W'(SLOT - 1);
  localparam logic [WAIT_W-1:0] WAIT_FLUSH = WAIT_W'(SLOT + 63);
  localparam logic [WAIT_W-1:0] WAIT_EMPTY = WAIT_W'(63);

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic transfer;
  logic beat_first;
  logic beat_empty;
  logic beat_flush;
  logic discarding_q;
  logic in_step;
  logic taken;

  assign transfer   = s_axis_surfel_tvalid && s_axis_surfel_tready;
  assign beat_empty = s_axis_surfel_tuser[USER_EMPTY];
  assign beat_first = s_axis_surfel_tuser[USER_FIRST];
  assign beat_flush = s_axis_surfel_tuser[USER_PASS2] && s_axis_surfel_tuser[USER_LAST];

  assign in_step = !discarding_q || beat_first || beat_empty;
  assign taken   = transfer && in_step && !aborting;

  // Discard state
  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      discarding_q <= 1'b1;
    end else if (transfer && (beat_first || beat_empty)) begin
      discarding_q <= 1'b0;
    end
  end

  // Slot timer and flush window
  logic [WAIT_W-1:0] wait_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      wait_count_q <= '0;
    end else if (transfer) begin
      if (beat_empty)      wait_count_q <= WAIT_EMPTY;
      else if (beat_flush) wait_count_q <= WAIT_FLUSH;
      else                 wait_count_q <= WAIT_SLOT;
    end else if (wait_count_q != '0) begin
      wait_count_q <= wait_count_q - 1'b1;
    end
  end

  // TREADY takes the early reset and the next clamp state, so that it is 0
  // in every cycle in which the core is in reset or the clamps are engaged.
  always_ff @(posedge clk) begin
    if (!early_rst_n || aborting) begin
      s_axis_surfel_tready <= 1'b0;
    end else begin
      s_axis_surfel_tready <= !transfer && wait_count_q <= WAIT_W'(1);
    end
  end

  // Flush requests
  assign flush_now        = taken && beat_empty;
  assign flush_after_slot = taken && !beat_empty && beat_flush;

  // Band in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_in_use <= BAND_DEFAULT;
    end else if (taken && (beat_first || beat_empty)) begin
      band_in_use <= band;
    end
  end

  // ==========================================================================
  // Beat capture
  // ==========================================================================

  logic [BEAT_W-1:0] beat_q;
  logic              beat_pass2_q;
  logic              geom_select_q;
  logic              attr_select_q;

  // The capture follows the ready register rather than the transfer, to keep
  // the stream valid off its wide enable. TREADY stays low for at least three
  // cycles after a transfer, which holds the beat for both trunk loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q       <= '0;
      beat_pass2_q <= 1'b0;
    end else if (s_axis_surfel_tready) begin
      beat_q       <= s_axis_surfel_tdata[BEAT_W-1:0];
      beat_pass2_q <= s_axis_surfel_tuser[USER_PASS2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || aborting) begin
      geom_select_q <= 1'b0;
      attr_select_q <= 1'b0;
    end else begin
      geom_select_q <= taken && !beat_empty;
      attr_select_q <= geom_select_q;
    end
  end

  // ==========================================================================
  // Trunk register
  // ==========================================================================

  logic [GEOM_W-1:0] geom_word;
  logic [GEOM_W-1:0] attr_word;
  logic [GEOM_W-1:0] cmd_word;

  assign geom_word = beat_q[GEOM_W-1:0];
  assign attr_word = GEOM_W'(beat_q[BEAT_W-1:GEOM_W]);
  assign cmd_word  = GEOM_W'(cmd_pixel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
      trunk_type  <= BEAT_GEOM;
      trunk_pass2 <= 1'b0;
      trunk_data  <= '0;
    end else begin
      trunk_valid <= geom_select_q || attr_select_q || cmd_valid;
      trunk_type  <= cmd_valid ? BEAT_CMD : attr_select_q ? BEAT_ATTR : BEAT_GEOM;
      trunk_pass2 <= geom_select_q && beat_pass2_q;
      trunk_data  <= ({GEOM_W{geom_select_q}} & geom_word)
                   | ({GEOM_W{attr_select_q}} & attr_word)
                   | ({GEOM_W{cmd_valid}} & cmd_word);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks wait 20 ns, because gate-level runs start from an arbitrary
  // state and the testbench holds both resets for the first 10 cycles.

  logic [2:0] trunk_selects;

  assign trunk_selects = {geom_select_q, attr_select_q, cmd_valid};

  assert property (@(posedge clk) disable iff ($realtime < 20ns || rst_n !== 1'b1)
                   (trunk_selects & (trunk_selects - 3'd1)) == 3'd0);

endmodule
