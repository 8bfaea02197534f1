// ============================================================================
// ssr_tile_input.sv    Tile input register, surfel holds and pixel step
// ============================================================================

module ssr_tile_input
  import ssr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic [1:0]                in_type,
  input  logic                      in_pass2,
  input  logic [GEOM_W-1:0]         in_data,
  input  logic [2:0]                row_id,

  // Input register
  output logic                      geom_valid,
  output logic                      attr_valid,
  output logic [11:0]               geom_cx,

  // Pixel step
  output logic                      step_valid,
  output logic                      eval_valid,
  output logic                      eval_pass2,
  output logic [$clog2(SLOT)-1:0]   eval_pixel,
  output logic [$clog2(SLOT)-1:0]   update_pixel,

  // Stage 1
  output logic signed [12:0]        hold_dy,
  output logic signed [15:0]        hold_zx,

  // Stage 2
  output logic [15:0]               hold_ca,
  output logic signed [15:0]        hold_cb,
  output logic [15:0]               hold_z0,
  output logic signed [22:0]        hold_zy_high,
  output logic signed [22:0]        hold_zy_low,

  // Stage 3
  output logic [26:0]               hold_form_c_high,
  output logic [15:0]               hold_form_c_low,

  // Weight and term holds
  output logic [7:0]                hold_conf,
  output logic [23:0]               hold_normal,
  output logic [23:0]               hold_color,

  // Read-and-clear at the update stage
  output logic                      clear_valid,
  output logic [2:0]                clear_pixel
);

  localparam int PIX_W     = $clog2(SLOT);
  localparam int CMD_DEPTH = 6;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic              in_valid_q;
  logic [1:0]        in_type_q;
  logic              in_pass2_q;
  logic [GEOM_W-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) in_valid_q <= 1'b0;
    else        in_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    in_type_q  <= in_type;
    in_pass2_q <= in_pass2;
    in_data_q  <= in_data;
  end

  assign geom_valid = in_valid_q && (in_type_q == BEAT_GEOM);
  assign attr_valid = in_valid_q && (in_type_q == BEAT_ATTR);
  logic cmd_valid;

  assign cmd_valid  = in_valid_q && (in_type_q == BEAT_CMD) && (in_data_q[5:3] == row_id);
  assign geom_cx    = in_data_q[11:0];

  // --------------------------------------------------------------------------
  // Stage 1: geometry hold and pixel step
  // --------------------------------------------------------------------------

  logic signed [12:0] row_dy;

  assign row_dy = $signed({5'b00000, row_id, 5'd16}) - $signed({in_data_q[23], in_data_q[23:12]});

  logic signed [15:0] geom_zy;
  logic [15:0]        geom_ca;
  logic [15:0]        geom_cb;
  logic [15:0]        geom_cc;
  logic [15:0]        geom_z0;
  logic               geom_pass2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_dy    <= '0;
      hold_zx    <= '0;
      geom_zy    <= '0;
      geom_ca    <= '0;
      geom_cb    <= '0;
      geom_cc    <= '0;
      geom_z0    <= '0;
      geom_pass2 <= 1'b0;
    end else if (geom_valid) begin
      hold_dy    <= row_dy;
      hold_zx    <= in_data_q[103:88];
      geom_zy    <= in_data_q[119:104];
      geom_ca    <= in_data_q[39:24];
      geom_cb    <= in_data_q[55:40];
      geom_cc    <= in_data_q[71:56];
      geom_z0    <= in_data_q[87:72];
      geom_pass2 <= in_pass2_q;
    end
  end

  logic [PIX_W-1:0] step_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_pixel <= '0;
    end else if (geom_valid) begin
      step_valid <= 1'b1;
      step_pixel <= '0;
    end else if (step_valid) begin
      step_valid <= (step_pixel != PIX_W'(SLOT - 1));
      step_pixel <= step_pixel + 1'b1;
    end
  end

  // Lanes step in lockstep, so they share one copy of the step pipeline
  logic [2:0]       stage_valid;
  logic [2:0]       stage_pass2;
  logic [PIX_W-1:0] stage_pixel [5];

  always_ff @(posedge clk) begin
    if (!rst_n) stage_valid <= '0;
    else        stage_valid <= {stage_valid[1:0], step_valid};
  end

  always_ff @(posedge clk) begin
    stage_pass2    <= {stage_pass2[1:0], geom_pass2};
    stage_pixel[0] <= step_pixel;
    for (int i = 1; i < 5; i++) begin
      stage_pixel[i] <= stage_pixel[i-1];
    end
  end

  assign eval_valid   = stage_valid[2];
  assign eval_pass2   = stage_pass2[2];
  assign eval_pixel   = stage_pixel[2];
  assign update_pixel = stage_pixel[4];

  // --------------------------------------------------------------------------
  // Load strobes
  // --------------------------------------------------------------------------

  // geom_delay[k] is set in the cycle that ends k + 2 edges after the
  // geometry beat was captured, when pixel 0 of the surfel enters stage k + 2.
  logic [3:0] geom_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) geom_delay <= '0;
    else        geom_delay <= {geom_delay[2:0], geom_valid};
  end

  // --------------------------------------------------------------------------
  // Stage 2: conic and depth hold, row terms
  // --------------------------------------------------------------------------

  // Terms in dy alone are the same for every pixel of the row, so they are
  // formed once a surfel here and not in each lane.
  // Bit 1 of a square is always 0, so it is not stored
  logic [15:0] hold_cc;
  logic [22:2] hold_dyy_high;
  logic        hold_dyy_low;
  logic [25:0] dy_dy;

  assign dy_dy = hold_dy * hold_dy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ca       <= '0;
      hold_cb       <= '0;
      hold_cc       <= '0;
      hold_z0       <= '0;
      hold_dyy_high <= '0;
      hold_dyy_low  <= 1'b0;
      hold_zy_high  <= '0;
      hold_zy_low   <= '0;
    end else if (geom_delay[0]) begin
      hold_ca       <= geom_ca;
      hold_cb       <= geom_cb;
      hold_cc       <= geom_cc;
      hold_z0       <= geom_z0;
      hold_dyy_high <= dy_dy[22:2];
      hold_dyy_low  <= dy_dy[0];
      hold_zy_high  <= geom_zy * $signed(hold_dy[12:6]);
      hold_zy_low   <= geom_zy * $signed({1'b0, hold_dy[5:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: c term of the form
  // --------------------------------------------------------------------------

  logic [22:0] hold_dyy;
  logic [27:0] cc_dyy_low;

  assign hold_dyy   = {hold_dyy_high, 1'b0, hold_dyy_low};
  assign cc_dyy_low = hold_cc * hold_dyy[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_form_c_high <= '0;
      hold_form_c_low  <= '0;
    end else if (geom_delay[1]) begin
      hold_form_c_high <= hold_cc * hold_dyy[22:12];
      hold_form_c_low  <= cc_dyy_low[27:12];
    end
  end

  // --------------------------------------------------------------------------
  // Attribute holds
  // --------------------------------------------------------------------------

  // Each hold keeps one surfel for exactly SLOT cycles, so a field is held
  // again at the stage that reads it rather than carried along every stage.
  logic [ATTR_W-1:0] attr_q;

  always_ff @(posedge clk) begin
    if (!rst_n)          attr_q <= '0;
    else if (attr_valid) attr_q <= in_data_q[ATTR_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)             hold_conf <= '0;
    else if (geom_delay[2]) hold_conf <= attr_q[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_normal <= '0;
      hold_color  <= '0;
    end else if (geom_delay[3]) begin
      hold_normal <= attr_q[31:8];
      hold_color  <= attr_q[55:32];
    end
  end

  // --------------------------------------------------------------------------
  // Command delay to the update stage
  // --------------------------------------------------------------------------

  logic [CMD_DEPTH-1:0] cmd_valid_q;
  logic [2:0]           cmd_pixel_q [CMD_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) cmd_valid_q <= '0;
    else        cmd_valid_q <= {cmd_valid_q[CMD_DEPTH-2:0], cmd_valid};
  end

  always_ff @(posedge clk) begin
    cmd_pixel_q[0] <= in_data_q[2:0];
    for (int i = 1; i < CMD_DEPTH; i++) begin
      cmd_pixel_q[i] <= cmd_pixel_q[i-1];
    end
  end

  assign clear_valid = cmd_valid_q[CMD_DEPTH-1];
  assign clear_pixel = cmd_pixel_q[CMD_DEPTH-1];

endmodule
