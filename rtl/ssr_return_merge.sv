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
  // Tile row r sits in column r / 2. Every register here loads in every cycle
  // and needs no reset, because the clamps hold its inputs at 0 whenever the
  // tiles are not ready.

  localparam int COLUMNS = TILES / 2;

  logic [COLUMNS-1:0][ACC_W-1:0] column_in;
  logic [COLUMNS-1:0][ACC_W-1:0] column_out;

  // --------------------------------------------------------------------------
  // Column chain
  // --------------------------------------------------------------------------

  // With a mid-spine stage the west half's register takes the place of the
  // east half's western input. The east half sees each command one edge
  // later, so its pixels join the chain one edge later too.
  logic [ACC_W-1:0] spine_west_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam bit FIRST = (c == 0);

    if (FIRST) begin : g_start
      assign column_in[c] = '0;
    end else if (STAGES != 0 && c == COLUMNS / 2) begin : g_staged_link
      assign column_in[c] = spine_west_q;
    end else begin : g_link
      assign column_in[c] = column_out[c-1];
    end

    ssr_merge_column #(
      .WIDTH (ACC_W),
      .FIRST (FIRST)
    ) u_merge (
      .south_bits  (tile_pixel[2*c]),
      .north_bits  (tile_pixel[2*c+1]),
      .west_bits   (column_in[c]),
      .merged_bits (column_out[c])
    );
  end

  // --------------------------------------------------------------------------
  // East register
  // --------------------------------------------------------------------------

  if (STAGES == 0) begin : g_direct

    always_ff @(posedge clk) begin
      east_pixel <= column_out[COLUMNS-1];
    end

  end else begin : g_staged

    always_ff @(posedge clk) begin
      spine_west_q <= column_out[COLUMNS/2-1];
      east_pixel   <= column_out[COLUMNS-1];
    end

  end

endmodule
