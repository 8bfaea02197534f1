// ============================================================================
// ssr_return_merge.sv    Tile pixel return and east register
// ============================================================================

module ssr_return_merge
  import ssr_pkg::*;
#(
  parameter int STAGES = SPINE_STAGES
) (
  input  logic                        clk,
  input  logic [TILES-1:0][ACC_W-1:0] tile_pixel,
  output logic [ACC_W-1:0]            east_pixel
);

  // Only the addressed tile drives a nonzero pixel, so an OR merges the rows.
  // Every register here loads in every cycle and needs no reset, because the
  // clamps hold its inputs at 0 whenever the tiles are not ready.

  // --------------------------------------------------------------------------
  // Direct return
  // --------------------------------------------------------------------------

  if (STAGES == 0) begin : g_direct

    logic [ACC_W-1:0] merged;

    always_comb begin
      merged = '0;
      for (int t = 0; t < TILES; t++) begin
        merged = merged | tile_pixel[t];
      end
    end

    always_ff @(posedge clk) begin
      east_pixel <= merged;
    end

  // --------------------------------------------------------------------------
  // Mid-spine register
  // --------------------------------------------------------------------------

  // Both halves are registered so that every row keeps the same latency. The
  // west register is placed at the middle of the spine and the east one
  // beside the east block.
  end else begin : g_staged

    logic [ACC_W-1:0] west_merged;
    logic [ACC_W-1:0] east_merged;
    logic [ACC_W-1:0] spine_west_q;
    logic [ACC_W-1:0] spine_east_q;

    always_comb begin
      west_merged = '0;
      east_merged = '0;
      for (int t = 0; t < TILES / 2; t++) begin
        west_merged = west_merged | tile_pixel[t];
        east_merged = east_merged | tile_pixel[t + TILES / 2];
      end
    end

    always_ff @(posedge clk) begin
      spine_west_q <= west_merged;
      spine_east_q <= east_merged;
      east_pixel   <= spine_west_q | spine_east_q;
    end

  end

endmodule
