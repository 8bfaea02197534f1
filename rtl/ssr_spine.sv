// ============================================================================
// ssr_spine.sv    Broadcast stage from trunk to tiles
// ============================================================================

module ssr_spine
  import ssr_pkg::*;
#(
  parameter int STAGES = SPINE_STAGES
) (
  input  logic                         clk,

  input  logic                         trunk_valid,
  input  logic [1:0]                   trunk_type,
  input  logic                         trunk_pass2,
  input  logic [GEOM_W-1:0]            trunk_data,
  input  logic [BAND_W-1:0]            trunk_band,

  // Index 0 feeds tile rows 0 to 3 (west half), index 1 rows 4 to 7
  output logic [1:0]                   tile_valid,
  output logic [1:0][1:0]              tile_type,
  output logic [1:0]                   tile_pass2,
  output logic [1:0][GEOM_W-1:0]       tile_data,
  output logic [1:0][BAND_W-1:0]       tile_band
);

  if (STAGES == 0) begin : g_direct

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign tile_valid[h] = trunk_valid;
      assign tile_type[h]  = trunk_type;
      assign tile_pass2[h] = trunk_pass2;
      assign tile_data[h]  = trunk_data;
      assign tile_band[h]  = trunk_band;
    end

  end else begin : g_staged

    // The west copy is placed among rows 0 to 3 and feeds the east copy,
    // which is placed among rows 4 to 7. Chaining them keeps a single bus
    // in each channel, so the east half sees every beat one edge later and
    // its return reaches the east register one edge sooner. No reset,
    // because the trunk and the band latch that they copy are reset.
    always_ff @(posedge clk) begin
      tile_valid[0] <= trunk_valid;
      tile_type[0]  <= trunk_type;
      tile_pass2[0] <= trunk_pass2;
      tile_data[0]  <= trunk_data;
      tile_band[0]  <= trunk_band;
    end

    always_ff @(posedge clk) begin
      tile_valid[1] <= tile_valid[0];
      tile_type[1]  <= tile_type[0];
      tile_pass2[1] <= tile_pass2[0];
      tile_data[1]  <= tile_data[0];
      tile_band[1]  <= tile_band[0];
    end

  end

endmodule
