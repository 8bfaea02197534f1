// ============================================================================
// ssr_recip_table.sv    Reciprocal seed and base error table
// ============================================================================

module ssr_recip_table (
  input  logic [5:0]  index,
  output logic [14:0] seed,
  output logic [13:0] base_error
);

  // --------------------------------------------------------------------------
  // Table contents
  // --------------------------------------------------------------------------

  // Entry i covers mantissas 65536 + 1024*i to 65536 + 1024*i + 1023. The
  // base error is (2^32 - (65536 + 1024*i) * seed) / 1024, which is exact
  // because the left end of the interval is a multiple of 1024. Bit 15 of
  // every seed and bit 14 of every base error are 1 and are left out.
  function automatic logic [64*15-1:0] seed_table();
    logic [64*15-1:0] entries;
    for (int i = 0; i < 64; i++) begin
      entries[i*15 +: 15] = 15'(((2 ** 24) / (129 + 2 * i) + 1) >> 1);
    end
    return entries;
  endfunction

  function automatic logic [64*14-1:0] base_error_table();
    logic [64*14-1:0] entries;
    int               seed_value;
    for (int i = 0; i < 64; i++) begin
      seed_value = ((2 ** 24) / (129 + 2 * i) + 1) >> 1;
      entries[i*14 +: 14] = 14'((2 ** 22) - (64 + i) * seed_value);
    end
    return entries;
  endfunction

  localparam logic [64*15-1:0] SEEDS       = seed_table();
  localparam logic [64*14-1:0] BASE_ERRORS = base_error_table();

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  assign seed       = SEEDS[index*15 +: 15];
  assign base_error = BASE_ERRORS[index*14 +: 14];

endmodule
