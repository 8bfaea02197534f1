// ============================================================================
// ssr_pkg.sv    Pitcairn-SSR sizes and field widths
// ============================================================================

package ssr_pkg;

  // Sizing
  localparam int LANES        = 2;
  localparam int SPINE_STAGES = 1;
  localparam int SLOT         = 8 / LANES;
  localparam int TILES        = 8;
  localparam int PIXELS       = 8;

  // Surfel beat
  localparam int SURFEL_W     = 256;
  localparam int SURFEL_USER  = 4;
  localparam int GEOM_W       = 120;
  localparam int ATTR_W       = 56;

  localparam int USER_PASS2   = 0;
  localparam int USER_FIRST   = 1;
  localparam int USER_LAST    = 2;
  localparam int USER_EMPTY   = 3;

  // Broadcast beat types
  localparam logic [1:0] BEAT_GEOM = 2'd0;
  localparam logic [1:0] BEAT_ATTR = 2'd1;
  localparam logic [1:0] BEAT_CMD  = 2'd2;

  // Accumulator fields
  localparam int NEAR_W       = 16;
  localparam int WSUM_W       = 17;
  localparam int DSUM_W       = 21;
  localparam int NSUM_W       = 17;
  localparam int CSUM_W       = 17;
  localparam int ACC_W        = NEAR_W + WSUM_W + DSUM_W + 3 * NSUM_W + 3 * CSUM_W;

  localparam logic [NEAR_W-1:0] FAR_DEPTH = 16'hFFFF;
  localparam logic [NEAR_W-1:0] MAX_DEPTH = 16'hFFFE;

  // Control
  localparam int BAND_W       = 12;
  localparam logic [BAND_W-1:0] BAND_DEFAULT = 12'h100;
  localparam int TILE_RESET_EDGES = 8;

  // Pixel output
  localparam int PIXEL_W      = 128;

endpackage
