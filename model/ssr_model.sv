// ============================================================================
// ssr_model.sv    Pitcairn-SSR bit-accurate reference model
// ============================================================================

package ssr_model;

  import ssr_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int cx;
    int cy;
    int ca;
    int cb;
    int cc;
    int z0;
    int zx;
    int zy;
    int conf;
    int nrm [3];
    int col [3];
  } surfel_t;

  typedef struct {
    int near;
    int w;
    int d;
    int n [3];
    int c [3];
  } accum_t;

  typedef accum_t accum_tile_t [64];

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam int PIXEL_LEAVE = 17 + 2 * SPINE_STAGES;
  localparam int FLUSH_LEN   = 64;

  function automatic bit is_empty(logic [3:0] user);
    return user[USER_EMPTY];
  endfunction

  function automatic bit is_flush(logic [3:0] user);
    return user[USER_EMPTY] || (user[USER_PASS2] && user[USER_LAST]);
  endfunction

  // Cycles from one transfer to the next one TREADY allows
  function automatic int beat_gap(logic [3:0] user);
    if (user[USER_EMPTY])
      return FLUSH_LEN;
    if (user[USER_PASS2] && user[USER_LAST])
      return SLOT + FLUSH_LEN;
    return SLOT;
  endfunction

  // Edge f of the flush, relative to the transfer edge
  function automatic int flush_start(logic [3:0] user);
    return user[USER_EMPTY] ? 0 : SLOT;
  endfunction

  // Edge at which command k of a flush started at edge f leaves the block
  function automatic int pixel_edge(int f, int k);
    return f + PIXEL_LEAVE + k;
  endfunction

  // Ideal cycles of a screen tile of n surfels
  function automatic int tile_cycles(int n);
    return 2 * n * SLOT + FLUSH_LEN;
  endfunction

  // ==========================================================================
  // Beat format
  // ==========================================================================

  function automatic int sext(logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (32'd1 << width) - 1;
    value = value & mask;
    if (value[width-1])
      return int'(value | ~mask);
    return int'(value);
  endfunction

  function automatic surfel_t decode(logic [SURFEL_W-1:0] data);
    surfel_t s;
    s.cx     = sext(32'(data[11:0]), 12);
    s.cy     = sext(32'(data[23:12]), 12);
    s.ca     = int'(data[39:24]);
    s.cb     = sext(32'(data[55:40]), 16);
    s.cc     = int'(data[71:56]);
    s.z0     = int'(data[87:72]);
    s.zx     = sext(32'(data[103:88]), 16);
    s.zy     = sext(32'(data[119:104]), 16);
    s.conf   = int'(data[127:120]);
    s.nrm[0] = sext(32'(data[135:128]), 8);
    s.nrm[1] = sext(32'(data[143:136]), 8);
    s.nrm[2] = sext(32'(data[151:144]), 8);
    s.col[0] = int'(data[159:152]);
    s.col[1] = int'(data[167:160]);
    s.col[2] = int'(data[175:168]);
    return s;
  endfunction

  function automatic logic [SURFEL_W-1:0] encode(surfel_t s, logic [79:0] reserved);
    logic [SURFEL_W-1:0] data;
    data            = '0;
    data[11:0]      = s.cx[11:0];
    data[23:12]     = s.cy[11:0];
    data[39:24]     = s.ca[15:0];
    data[55:40]     = s.cb[15:0];
    data[71:56]     = s.cc[15:0];
    data[87:72]     = s.z0[15:0];
    data[103:88]    = s.zx[15:0];
    data[119:104]   = s.zy[15:0];
    data[127:120]   = s.conf[7:0];
    data[135:128]   = s.nrm[0][7:0];
    data[143:136]   = s.nrm[1][7:0];
    data[151:144]   = s.nrm[2][7:0];
    data[159:152]   = s.col[0][7:0];
    data[167:160]   = s.col[1][7:0];
    data[175:168]   = s.col[2][7:0];
    data[255:176]   = reserved;
    return data;
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic int exp_table(int f);
    int table16 [16] = '{255, 244, 234, 224, 214, 205, 197, 188,
                         180, 173, 165, 158, 152, 145, 139, 133};
    return table16[f];
  endfunction

  function automatic longint recip_table(int i);
    return ((64'd1 << 24) / (129 + 2 * i) + 1) >> 1;
  endfunction

  // Table against its defining formula, round(255 * 2^(-f/16))
  function automatic int table_errors();
    int errors;
    errors = 0;
    for (int f = 0; f < 16; f++) begin
      int expected;
      expected = int'($floor(255.0 * (2.0 ** (-f / 16.0)) + 0.5));
      if (exp_table(f) != expected)
        errors++;
    end
    return errors;
  endfunction

  // ==========================================================================
  // Pixel evaluation
  // ==========================================================================

  function automatic void evaluate(surfel_t s, int x, int y,
                                   output bit covered, output int weight, output int depth);
    longint dx;
    longint dy;
    longint q;
    longint z;

    dx = longint'(32 * x + 16) - s.cx;
    dy = longint'(32 * y + 16) - s.cy;

    q = ((longint'(s.ca) * dx * dx) >>> 18)
      + ((longint'(s.cb) * dx * dy) >>> 17)
      + ((longint'(s.cc) * dy * dy) >>> 18);
    if (q < 0)
      q = 0;
    if (q >= 256)
      weight = 0;
    else
      weight = exp_table(int'(q % 16)) >> (q / 16);
    covered = (weight != 0);

    z = longint'(s.z0) + ((longint'(s.zx) * dx + longint'(s.zy) * dy) >>> 13);
    if (z < 0)
      z = 0;
    if (z > 65534)
      z = 65534;
    depth = int'(z);
  endfunction

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  function automatic int wrap(longint value, int width);
    longint mask;
    mask = (64'sd1 <<< width) - 1;
    return int'(value & mask);
  endfunction

  function automatic int wrap_signed(longint value, int width);
    longint mask;
    longint bits;
    mask = (64'sd1 <<< width) - 1;
    bits = value & mask;
    if (bits[width-1])
      bits = bits | ~mask;
    return int'(bits);
  endfunction

  function automatic accum_t accum_clear();
    accum_t a;
    a.near = int'(FAR_DEPTH);
    a.w    = 0;
    a.d    = 0;
    for (int j = 0; j < 3; j++) begin
      a.n[j] = 0;
      a.c[j] = 0;
    end
    return a;
  endfunction

  function automatic void tile_clear(ref accum_tile_t tile);
    for (int p = 0; p < 64; p++)
      tile[p] = accum_clear();
  endfunction

  function automatic void pass1(ref accum_t a, input surfel_t s, input int x, input int y);
    bit covered;
    int weight;
    int depth;
    evaluate(s, x, y, covered, weight, depth);
    if (covered && depth < a.near)
      a.near = depth;
  endfunction

  function automatic void pass2(ref accum_t a, input surfel_t s, input int x, input int y,
                                input int band);
    bit covered;
    int weight;
    int depth;
    longint w;
    longint off;
    evaluate(s, x, y, covered, weight, depth);
    if (!covered || depth < a.near || depth > a.near + band)
      return;
    w   = (longint'(s.conf) * weight) >> 8;
    off = depth - a.near;
    a.w = wrap(a.w + w, WSUM_W);
    a.d = wrap(a.d + ((w * off) >> 8), DSUM_W);
    for (int j = 0; j < 3; j++) begin
      a.n[j] = wrap_signed(a.n[j] + ((w * s.nrm[j]) >>> 8), NSUM_W);
      a.c[j] = wrap(a.c[j] + ((w * s.col[j]) >> 8), CSUM_W);
    end
  endfunction

  // One beat of a screen tile on all 64 pixels, pixel index 8*row + column
  function automatic void apply_beat(ref accum_tile_t tile, input surfel_t s, input bit second,
                                     input int band);
    for (int p = 0; p < 64; p++) begin
      if (second)
        pass2(tile[p], s, p % 8, p / 8, band);
      else
        pass1(tile[p], s, p % 8, p / 8);
    end
  endfunction

  // Tile output register layout, NEAR at bit 0
  function automatic logic [ACC_W-1:0] pack_accum(accum_t a);
    logic [ACC_W-1:0] bits;
    bits = {a.c[2][CSUM_W-1:0], a.c[1][CSUM_W-1:0], a.c[0][CSUM_W-1:0],
            a.n[2][NSUM_W-1:0], a.n[1][NSUM_W-1:0], a.n[0][NSUM_W-1:0],
            a.d[DSUM_W-1:0], a.w[WSUM_W-1:0], a.near[NEAR_W-1:0]};
    return bits;
  endfunction

  // ==========================================================================
  // Normalization
  // ==========================================================================

  function automatic logic [PIXEL_W-1:0] normalize(accum_t a);
    logic [PIXEL_W-1:0] pixel;
    int k;
    longint m;
    longint t;
    longint e;
    longint y;
    longint depth;
    longint value;

    pixel = '0;
    if (a.w == 0)
      return pixel;

    k = 0;
    for (int b = 0; b < WSUM_W; b++)
      if ((a.w >> b) & 1)
        k = b;
    m = longint'(a.w) << (16 - k);
    t = recip_table(int'((m >> 10) % 64));
    e = (64'sd1 <<< 33) - m * t;
    y = (t * (e >> 16)) >> 16;

    depth = a.near + ((longint'(a.d) * y) >>> (8 + k));
    if (depth > 65534)
      depth = 65534;
    pixel[15:0]  = depth[15:0];
    pixel[31:16] = a.near[15:0];
    pixel[48:32] = a.w[16:0];

    for (int j = 0; j < 3; j++) begin
      value = (longint'(a.n[j]) * y) >>> (8 + k);
      if (value < -128)
        value = -128;
      if (value > 127)
        value = 127;
      pixel[64 + 8*j +: 8] = value[7:0];
    end

    for (int j = 0; j < 3; j++) begin
      value = (longint'(a.c[j]) * y) >>> (8 + k);
      if (value > 255)
        value = 255;
      pixel[88 + 8*j +: 8] = value[7:0];
    end

    pixel[112] = 1'b1;
    return pixel;
  endfunction

endpackage
