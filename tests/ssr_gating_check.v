// ============================================================================
// ssr_gating_check.v    Properties of the clock gating proofs
// ============================================================================

// ----------------------------------------------------------------------------
// Normalizer
// ----------------------------------------------------------------------------

// Both copies start from any state. The reset is held for the first eight
// edges and is free after them. The stages fill one per edge from the
// second reset edge on, because the first one can find the gate closed.
module ssr_normalizer_check (
  input wire         rst_n_free,
  input wire         clamp_en,
  input wire         pixel_busy,
  input wire [155:0] east_pixel
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  reg [3:0] reset_edges = 4'd0;

  always @(posedge clk) begin
    if (reset_edges != 4'd8) reset_edges <= reset_edges + 4'd1;
  end

  wire       rst_n = rst_n_free && (reset_edges == 4'd8);
  wire [6:1] stage_agrees;
  wire       output_agrees;
  wire       history_set;
  wire       gate_open;

  ssr_normalizer_miter u_miter (
    .clk           (clk),
    .rst_n         (rst_n),
    .clamp_en      (clamp_en),
    .pixel_busy    (pixel_busy),
    .east_pixel    (east_pixel),
    .stage_agrees  (stage_agrees),
    .output_agrees (output_agrees),
    .history_set   (history_set),
    .gate_open     (gate_open)
  );

  integer s;

  always @(*) begin
    if (reset_edges != 4'd0 && reset_edges != 4'd8) assert (history_set);
    for (s = 1; s <= 6; s = s + 1) begin
      if (reset_edges > s) assert (stage_agrees[s]);
    end
    if (reset_edges == 4'd8) assert (output_agrees);
    cover (reset_edges == 4'd8 && !gate_open && clk);
  end

endmodule

// ----------------------------------------------------------------------------
// Surfel input
// ----------------------------------------------------------------------------

// Both resets are held at the first edge and are free after it
module ssr_surfel_input_check (
  input wire         rst_n_free,
  input wire         early_rst_n_free,
  input wire         s_axis_surfel_tvalid,
  input wire [255:0] s_axis_surfel_tdata,
  input wire [3:0]   s_axis_surfel_tuser,
  input wire         aborting,
  input wire [11:0]  band,
  input wire         cmd_valid,
  input wire [5:0]   cmd_pixel
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  reg reset_done = 1'b0;

  always @(posedge clk) begin
    reset_done <= 1'b1;
  end

  wire registers_agree;
  wire outputs_agree;
  wire gate_open;

  ssr_surfel_input_miter u_miter (
    .clk                  (clk),
    .rst_n                (rst_n_free && reset_done),
    .early_rst_n          (early_rst_n_free && reset_done),
    .s_axis_surfel_tvalid (s_axis_surfel_tvalid),
    .s_axis_surfel_tdata  (s_axis_surfel_tdata),
    .s_axis_surfel_tuser  (s_axis_surfel_tuser),
    .aborting             (aborting),
    .band                 (band),
    .cmd_valid            (cmd_valid),
    .cmd_pixel            (cmd_pixel),
    .registers_agree      (registers_agree),
    .outputs_agree        (outputs_agree),
    .gate_open            (gate_open)
  );

  always @(*) begin
    if (reset_done) begin
      assert (registers_agree);
      assert (outputs_agree);
    end
    cover (reset_done && clk && !gate_open);
  end

endmodule
