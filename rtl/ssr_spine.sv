// ============================================================================
// ssr_spine.sv    Broadcast stage from trunk to tiles
// ============================================================================

module ssr_spine
  import ssr_pkg::*;
#(
  parameter int STAGES = SPINE_STAGES
) (
  input  logic              clk,

  input  logic              trunk_valid,
  input  logic [1:0]        trunk_type,
  input  logic              trunk_pass2,
  input  logic [GEOM_W-1:0] trunk_data,
  input  logic [BAND_W-1:0] trunk_band,

  output logic              tile_valid,
  output logic [1:0]        tile_type,
  output logic              tile_pass2,
  output logic [GEOM_W-1:0] tile_data,
  output logic [BAND_W-1:0] tile_band
);

  if (STAGES == 0) begin : g_direct

    assign tile_valid = trunk_valid;
    assign tile_type  = trunk_type;
    assign tile_pass2 = trunk_pass2;
    assign tile_data  = trunk_data;
    assign tile_band  = trunk_band;

  end else begin : g_staged

    // No reset, because the trunk and the band latch it copies are reset.
    always_ff @(posedge clk) begin
      tile_valid <= trunk_valid;
      tile_type  <= trunk_type;
      tile_pass2 <= trunk_pass2;
      tile_data  <= trunk_data;
      tile_band  <= trunk_band;
    end

  end

endmodule
