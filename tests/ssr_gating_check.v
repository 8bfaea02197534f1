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

// ----------------------------------------------------------------------------
// Normalizer loads
// ----------------------------------------------------------------------------

// The gated normalizer's stages load together, so stage k holds a function
// of the input sample that the last k loads passed on. The four field delay
// stages are the samples themselves, and stages 5 and 6 are followed here by
// two sample registers on the same gated clock. Each must equal the sample
// that a free pipeline of the same depth holds, from the edge after its
// stage has filled. Both start from any state, and the reset is held for
// the first eight edges and free after them.
module ssr_normalizer_loads (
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

  wire         rst_n = rst_n_free && (reset_edges == 4'd8);
  wire         pipe_clk;
  wire         pipe_enable;
  wire [155:0] gated_1;
  wire [155:0] gated_2;
  wire [155:0] gated_3;
  wire [155:0] gated_4;

  ssr_normalizer_loads_wrap u_wrap (
    .clk           (clk),
    .rst_n         (rst_n),
    .clamp_en      (clamp_en),
    .pixel_busy    (pixel_busy),
    .east_pixel    (east_pixel),
    .pipe_clk      (pipe_clk),
    .pipe_enable   (pipe_enable),
    .field_delay_0 (gated_1),
    .field_delay_1 (gated_2),
    .field_delay_2 (gated_3),
    .field_delay_3 (gated_4)
  );

  reg [155:0] gated_5;
  reg [155:0] gated_6;

  always @(posedge pipe_clk) begin
    gated_5 <= gated_4;
    gated_6 <= gated_5;
  end

  reg [155:0] free_1;
  reg [155:0] free_2;
  reg [155:0] free_3;
  reg [155:0] free_4;
  reg [155:0] free_5;
  reg [155:0] free_6;

  always @(posedge clk) begin
    free_1 <= east_pixel;
    free_2 <= free_1;
    free_3 <= free_2;
    free_4 <= free_3;
    free_5 <= free_4;
    free_6 <= free_5;
  end

  always @(*) begin
    if (reset_edges > 4'd1) assert (gated_1 == free_1);
    if (reset_edges > 4'd2) assert (gated_2 == free_2);
    if (reset_edges > 4'd3) assert (gated_3 == free_3);
    if (reset_edges > 4'd4) assert (gated_4 == free_4);
    if (reset_edges > 4'd5) assert (gated_5 == free_5);
    if (reset_edges > 4'd6) assert (gated_6 == free_6);
    cover (reset_edges == 4'd8 && !pipe_enable && clk);
  end

endmodule
