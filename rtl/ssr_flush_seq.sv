// ============================================================================
// ssr_flush_seq.sv    Flush command sequencer and pixel flags
// ============================================================================

module ssr_flush_seq
  import ssr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aborting,

  input  logic        flush_now,
  input  logic        flush_after_slot,

  output logic        cmd_valid,
  output logic [5:0]  cmd_pixel,

  output logic        pixel_valid,
  output logic        pixel_first,
  output logic        pixel_last,
  output logic [31:0] tile_count
);

  // Edges from a command in the trunk to the pixel port register. The flags
  // leave here one edge early, beside the normalizer output.
  localparam int RETURN_EDGES = 16 + 2 * SPINE_STAGES;
  localparam int LAUNCH_W     = $clog2(SLOT + 1);

  logic clear;

  assign clear = !rst_n || aborting;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic [LAUNCH_W-1:0] launch_count_q;
  logic                start;

  always_ff @(posedge clk) begin
    if (clear) begin
      launch_count_q <= '0;
    end else if (flush_after_slot) begin
      launch_count_q <= LAUNCH_W'(SLOT);
    end else if (launch_count_q != '0) begin
      launch_count_q <= launch_count_q - 1'b1;
    end
  end

  assign start = flush_now || launch_count_q == LAUNCH_W'(1);

  always_ff @(posedge clk) begin
    if (clear) begin
      cmd_valid <= 1'b0;
    end else if (start) begin
      cmd_valid <= 1'b1;
    end else if (cmd_pixel == 6'd63) begin
      cmd_valid <= 1'b0;
    end
  end

  // The pixel counter wraps to 0 after command 63 and rests there, so a start
  // needs no load and the stream valid stays off its path.
  always_ff @(posedge clk) begin
    if (clear) begin
      cmd_pixel <= '0;
    end else if (cmd_valid) begin
      cmd_pixel <= cmd_pixel + 1'b1;
    end
  end

  // ==========================================================================
  // Flag delay line
  // ==========================================================================

  logic [RETURN_EDGES-1:0] valid_line_q;
  logic [RETURN_EDGES-1:0] first_line_q;
  logic [RETURN_EDGES-1:0] last_line_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_line_q <= '0;
      first_line_q <= '0;
      last_line_q  <= '0;
    end else begin
      valid_line_q <= {valid_line_q[RETURN_EDGES-2:0], cmd_valid};
      first_line_q <= {first_line_q[RETURN_EDGES-2:0], cmd_valid && cmd_pixel == 6'd0};
      last_line_q  <= {last_line_q[RETURN_EDGES-2:0], cmd_valid && cmd_pixel == 6'd63};
    end
  end

  assign pixel_valid = valid_line_q[RETURN_EDGES-1];
  assign pixel_first = first_line_q[RETURN_EDGES-1];
  assign pixel_last  = last_line_q[RETURN_EDGES-1];

  // ==========================================================================
  // Screen tile count
  // ==========================================================================

  // The count moves at the edge at which the 64th pixel enters the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count <= '0;
    end else if (pixel_last && !aborting) begin
      tile_count <= tile_count + 1'b1;
    end
  end

endmodule
