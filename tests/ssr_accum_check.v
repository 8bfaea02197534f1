// ============================================================================
// ssr_accum_check.v    Properties of the clear priority proof
// ============================================================================

// The tile RTL carries simulation assertions that the formal reader cannot
// take, so the design is read without them and the properties stand here.
module ssr_accum_check (
  input wire         clk,
  input wire         rst_n,
  input wire         in_valid,
  input wire [1:0]   in_type,
  input wire         in_pass2,
  input wire [119:0] in_data,
  input wire [11:0]  cfg_band,
  input wire [2:0]   row_id,
  input wire         scan_en,
  input wire [3:0]   scan_in
);

  wire [155:0] out_pixel;
  wire [3:0]   scan_out;
  wire         sums_agree;
  wire         read_agrees;
  wire         reset_meets_update;

  ssr_accum_proof u_proof (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_type            (in_type),
    .in_pass2           (in_pass2),
    .in_data            (in_data),
    .cfg_band           (cfg_band),
    .row_id             (row_id),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .out_pixel          (out_pixel),
    .scan_out           (scan_out),
    .sums_agree         (sums_agree),
    .read_agrees        (read_agrees),
    .reset_meets_update (reset_meets_update)
  );

  always @(*) begin
    assert (sums_agree);
    assert (read_agrees);
    cover (reset_meets_update);
  end

endmodule
