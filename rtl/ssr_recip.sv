// ============================================================================
// ssr_recip.sv    Weight sum reciprocal, table and one Newton step
// ============================================================================

module ssr_recip
  import ssr_pkg::*;
(
  input  logic              clk,
  input  logic [WSUM_W-1:0] weight,
  output logic [15:0]       recip,
  output logic [4:0]        exponent,
  output logic              zero
);

  // --------------------------------------------------------------------------
  // Stage 1: leading one and mantissa
  // --------------------------------------------------------------------------

  logic [4:0]  leading_zeros;
  logic [15:0] mantissa;

  always_comb begin
    leading_zeros = '0;
    for (int b = 0; b < WSUM_W; b++) begin
      if (weight[b]) begin
        leading_zeros = 5'(WSUM_W - 1 - b);
      end
    end
  end

  // The leading one is dropped from the mantissa because it is always 1
  assign mantissa = 16'(weight << leading_zeros);

  logic [15:0] mantissa_q;
  logic [4:0]  exponent_q1;
  logic        zero_q1;

  always_ff @(posedge clk) begin
    mantissa_q  <= mantissa;
    exponent_q1 <= 5'(WSUM_W - 1) - leading_zeros;
    zero_q1     <= (weight == '0);
  end

  // --------------------------------------------------------------------------
  // Stage 2: table
  // --------------------------------------------------------------------------

  logic [14:0] seed;
  logic [13:0] base_error;

  ssr_recip_table u_table (
    .index      (mantissa_q[15:10]),
    .seed       (seed),
    .base_error (base_error)
  );

  logic [14:0] seed_q2;
  logic [13:0] base_error_q;
  logic [9:0]  fraction_q;
  logic [4:0]  exponent_q2;
  logic        zero_q2;

  always_ff @(posedge clk) begin
    seed_q2      <= seed;
    base_error_q <= base_error;
    fraction_q   <= mantissa_q[9:0];
    exponent_q2  <= exponent_q1;
    zero_q2      <= zero_q1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: Newton error
  // --------------------------------------------------------------------------

  // The error 2^33 - M*T is formed as 2^32 plus a signed remainder that always
  // lies within +-2^25, so only 26 bits of M*T are computed. Its upper part
  // (E >> 16) - 2^16 then fits in 10 signed bits.
  logic signed [25:0] error;
  logic signed [9:0]  delta;

  assign error = $signed({2'b01, base_error_q, 10'b0} - fraction_q * {1'b1, seed_q2});
  assign delta = 10'(error >>> 16);

  logic [14:0]       seed_q3;
  logic signed [9:0] delta_q;
  logic [4:0]        exponent_q3;
  logic              zero_q3;

  always_ff @(posedge clk) begin
    seed_q3     <= seed_q2;
    delta_q     <= delta;
    exponent_q3 <= exponent_q2;
    zero_q3     <= zero_q2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: Newton correction
  // --------------------------------------------------------------------------

  // T * (E >> 16) >> 16 equals T + (T * delta >> 16) because T * 2^16 is a
  // multiple of 2^16. The sum always lies in 32767 to 65532.
  logic signed [26:0] correction;

  assign correction = $signed({2'b01, seed_q3}) * delta_q;

  always_ff @(posedge clk) begin
    recip    <= {1'b1, seed_q3} + 16'(correction >>> 16);
    exponent <= exponent_q3;
    zero     <= zero_q3;
  end

endmodule
