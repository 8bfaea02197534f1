// ============================================================================
// ssr_pixel_output.sv    Pixel stream output register
// ============================================================================

module ssr_pixel_output
  import ssr_pkg::*;
(
  input  logic               clk,
  input  logic               clear,
  input  logic               pixel_valid,
  input  logic               pixel_first,
  input  logic               pixel_last,
  input  logic [PIXEL_W-1:0] pixel_data,
  output logic               m_axis_pix_tvalid,
  output logic [PIXEL_W-1:0] m_axis_pix_tdata,
  output logic               m_axis_pix_tuser,
  output logic               m_axis_pix_tlast
);

  // --------------------------------------------------------------------------
  // Flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear) begin
      m_axis_pix_tvalid <= 1'b0;
      m_axis_pix_tuser  <= 1'b0;
      m_axis_pix_tlast  <= 1'b0;
    end else begin
      m_axis_pix_tvalid <= pixel_valid;
      m_axis_pix_tuser  <= pixel_valid & pixel_first;
      m_axis_pix_tlast  <= pixel_valid & pixel_last;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  // Loaded in every cycle without reset. It becomes known one edge after the
  // normalizer output does, which the isolation simulation relies on.
  always_ff @(posedge clk) begin
    m_axis_pix_tdata <= pixel_data;
  end

endmodule
