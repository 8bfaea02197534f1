// ============================================================================
// ssr_normalizer.sv    Pixel sums divided by their weight sum
// ============================================================================

module ssr_normalizer
  import ssr_pkg::*;
(
  input  logic               clk,
  input  logic [ACC_W-1:0]   east_pixel,
  output logic [PIXEL_W-1:0] pixel_data
);

  // --------------------------------------------------------------------------
  // Accumulator fields
  // --------------------------------------------------------------------------

  localparam int WSUM_LSB = NEAR_W;
  localparam int DSUM_LSB = WSUM_LSB + WSUM_W;
  localparam int NSUM_LSB = DSUM_LSB + DSUM_W;
  localparam int CSUM_LSB = NSUM_LSB + 3 * NSUM_W;

  localparam int DEPTH_MEAN_W  = DSUM_W + 8;
  localparam int NORMAL_MEAN_W = NSUM_W + 9;
  localparam int COLOR_MEAN_W  = CSUM_W + 8;
  localparam int DEPTH_TOTAL_W = DEPTH_MEAN_W + 1;

  // --------------------------------------------------------------------------
  // Stages 1 to 4: reciprocal and field delay
  // --------------------------------------------------------------------------

  logic [15:0] recip;
  logic [4:0]  exponent;
  logic        zero;

  ssr_recip u_recip (
    .clk      (clk),
    .weight   (east_pixel[WSUM_LSB +: WSUM_W]),
    .recip    (recip),
    .exponent (exponent),
    .zero     (zero)
  );

  logic [ACC_W-1:0] field_delay [4];

  always_ff @(posedge clk) begin
    field_delay[0] <= east_pixel;
    for (int s = 1; s < 4; s++) begin
      field_delay[s] <= field_delay[s-1];
    end
  end

  logic [ACC_W-1:0] fields;

  assign fields = field_delay[3];

  // --------------------------------------------------------------------------
  // Stage 5: partial products
  // --------------------------------------------------------------------------

  // Each sum is multiplied by the upper and the lower byte of the reciprocal
  // apart. Because the scale shift is at least 8, (X*Y) >> (8+k) equals
  // (X*Yhigh + (X*Ylow >> 8)) >> k, so the low 8 bits of X*Ylow are dropped.
  logic [7:0] recip_high;
  logic [7:0] recip_low;

  assign recip_high = recip[15:8];
  assign recip_low  = recip[7:0];

  logic [DSUM_W+8-1:0]        depth_low_product;
  logic signed [NSUM_W+9-1:0] normal_low_product [3];
  logic [CSUM_W+8-1:0]        color_low_product  [3];

  always_comb begin
    depth_low_product = fields[DSUM_LSB +: DSUM_W] * recip_low;
    for (int j = 0; j < 3; j++) begin
      normal_low_product[j] = $signed(fields[NSUM_LSB + j*NSUM_W +: NSUM_W]) * $signed({1'b0, recip_low});
      color_low_product[j]  = fields[CSUM_LSB + j*CSUM_W +: CSUM_W] * recip_low;
    end
  end

  logic [DEPTH_MEAN_W-1:0]         depth_high;
  logic [DSUM_W-1:0]               depth_low;
  logic signed [NORMAL_MEAN_W-1:0] normal_high [3];
  logic signed [NSUM_W:0]          normal_low  [3];
  logic [COLOR_MEAN_W-1:0]         color_high  [3];
  logic [CSUM_W-1:0]               color_low   [3];
  logic [NEAR_W-1:0]               near_q5;
  logic [WSUM_W-1:0]               weight_q5;
  logic [4:0]                      exponent_q5;
  logic                            zero_q5;

  always_ff @(posedge clk) begin
    depth_high <= fields[DSUM_LSB +: DSUM_W] * recip_high;
    depth_low  <= DSUM_W'(depth_low_product >> 8);
    for (int j = 0; j < 3; j++) begin
      normal_high[j] <= $signed(fields[NSUM_LSB + j*NSUM_W +: NSUM_W]) * $signed({1'b0, recip_high});
      normal_low[j]  <= (NSUM_W + 1)'(normal_low_product[j] >>> 8);
      color_high[j]  <= fields[CSUM_LSB + j*CSUM_W +: CSUM_W] * recip_high;
      color_low[j]   <= CSUM_W'(color_low_product[j] >> 8);
    end
    near_q5     <= fields[0 +: NEAR_W];
    weight_q5   <= fields[WSUM_LSB +: WSUM_W];
    exponent_q5 <= exponent;
    zero_q5     <= zero;
  end

  // --------------------------------------------------------------------------
  // Stage 6: sum and scale
  // --------------------------------------------------------------------------

  logic [DEPTH_MEAN_W-1:0]         depth_mean;
  logic signed [NORMAL_MEAN_W-1:0] normal_mean [3];
  logic [COLOR_MEAN_W-1:0]         color_mean  [3];
  logic [NEAR_W-1:0]               near_q6;
  logic [WSUM_W-1:0]               weight_q6;
  logic                            zero_q6;

  always_ff @(posedge clk) begin
    depth_mean <= (depth_high + DEPTH_MEAN_W'(depth_low)) >> exponent_q5;
    for (int j = 0; j < 3; j++) begin
      normal_mean[j] <= (normal_high[j] + NORMAL_MEAN_W'(normal_low[j])) >>> exponent_q5;
      color_mean[j]  <= (color_high[j] + COLOR_MEAN_W'(color_low[j])) >> exponent_q5;
    end
    near_q6   <= near_q5;
    weight_q6 <= weight_q5;
    zero_q6   <= zero_q5;
  end

  // --------------------------------------------------------------------------
  // Clamp and pack
  // --------------------------------------------------------------------------

  // This stage has no register of its own. The pixel output register
  // samples it.
  logic [DEPTH_TOTAL_W-1:0] depth_total;
  logic [NEAR_W-1:0]        depth;

  assign depth_total = DEPTH_TOTAL_W'(depth_mean) + DEPTH_TOTAL_W'(near_q6);
  assign depth       = (depth_total > DEPTH_TOTAL_W'(MAX_DEPTH)) ? MAX_DEPTH : depth_total[NEAR_W-1:0];

  logic [7:0] normal [3];
  logic [7:0] color  [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (normal_mean[j] < -128) begin
        normal[j] = 8'h80;
      end else if (normal_mean[j] > 127) begin
        normal[j] = 8'h7F;
      end else begin
        normal[j] = normal_mean[j][7:0];
      end

      if (color_mean[j] > COLOR_MEAN_W'(255)) begin
        color[j] = 8'hFF;
      end else begin
        color[j] = color_mean[j][7:0];
      end
    end
  end

  always_comb begin
    pixel_data = '0;
    if (!zero_q6) begin
      pixel_data[15:0]    = depth;
      pixel_data[31:16]   = near_q6;
      pixel_data[48:32]   = weight_q6;
      pixel_data[71:64]   = normal[0];
      pixel_data[79:72]   = normal[1];
      pixel_data[87:80]   = normal[2];
      pixel_data[95:88]   = color[0];
      pixel_data[103:96]  = color[1];
      pixel_data[111:104] = color[2];
      pixel_data[112]     = 1'b1;
    end
  end

endmodule
