// ============================================================================
// ssr_tile_accum.sv    Pixel accumulators and read-and-clear port
// ============================================================================

module ssr_tile_accum
  import ssr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Update ports, one a lane
  input  logic [LANES-1:0]                     upd_near,
  input  logic [LANES-1:0]                     upd_sum,
  input  logic [$clog2(SLOT)-1:0]              upd_pixel,
  input  logic [LANES-1:0][NEAR_W-1:0]         upd_depth,
  input  logic [LANES-1:0][7:0]                upd_weight,
  input  logic [LANES-1:0][11:0]               upd_offset,
  input  logic [LANES-1:0][26:0]               upd_normal,
  input  logic [LANES-1:0][23:0]               upd_color,

  // Read-and-clear port
  input  logic                                 clear_valid,
  input  logic [2:0]                           clear_pixel,
  output logic [ACC_W-1:0]                     read_data,

  output logic [PIXELS*NEAR_W-1:0]             near_depth
);

  localparam int PIX_W = $clog2(SLOT);

  logic [NEAR_W-1:0] near   [PIXELS];
  logic [WSUM_W-1:0] wsum   [PIXELS];
  logic [DSUM_W-1:0] dsum   [PIXELS];
  logic [NSUM_W-1:0] nsum   [PIXELS][3];
  logic [CSUM_W-1:0] csum   [PIXELS][3];
  logic [ACC_W-1:0]  packed_fields [PIXELS];

  for (genvar x = 0; x < PIXELS; x++) begin : g_pixel

    localparam int LANE  = x / SLOT;
    localparam int INDEX = x % SLOT;

    logic clear;
    logic near_en;
    logic sum_en;

    assign clear   = clear_valid && (clear_pixel == 3'(x));
    assign near_en = upd_near[LANE] && (upd_pixel == PIX_W'(INDEX));
    assign sum_en  = upd_sum[LANE] && (upd_pixel == PIX_W'(INDEX));

    // ------------------------------------------------------------------------
    // Nearest depth
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n || clear) near[x] <= FAR_DEPTH;
      else if (near_en)    near[x] <= upd_depth[LANE];
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        wsum[x] <= '0;
        dsum[x] <= '0;
      end else if (sum_en) begin
        wsum[x] <= wsum[x] + WSUM_W'(upd_weight[LANE]);
        dsum[x] <= dsum[x] + DSUM_W'(upd_offset[LANE]);
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_component
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          nsum[x][k] <= '0;
          csum[x][k] <= '0;
        end else if (sum_en) begin
          nsum[x][k] <= nsum[x][k] + NSUM_W'($signed(upd_normal[LANE][9*k +: 9]));
          csum[x][k] <= csum[x][k] + CSUM_W'(upd_color[LANE][8*k +: 8]);
        end
      end
    end

    assign packed_fields[x] = {csum[x][2], csum[x][1], csum[x][0],
                               nsum[x][2], nsum[x][1], nsum[x][0],
                               dsum[x], wsum[x], near[x]};

    assign near_depth[x*NEAR_W +: NEAR_W] = near[x];

  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !clear_valid) read_data <= '0;
    else                        read_data <= packed_fields[clear_pixel];
  end

endmodule
