// ============================================================================
// ssr_tb_stim.sv    Surfel generators for the testbench
// ============================================================================

package ssr_tb_stim;

  import ssr_model::*;

  function automatic int range(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // ==========================================================================
  // Surfel shapes
  // ==========================================================================

  // Gaussian of radius sigma (in 1/16 pixel), conic already scaled by log2(e)/2
  function automatic surfel_t gaussian(int cx, int cy, int sigma16, int z0);
    surfel_t s;
    real sigma;
    real a;
    real c;
    real b;
    sigma  = sigma16 / 16.0;
    a      = 0.7213 / (sigma * sigma) * (0.7 + 0.6 * ($urandom_range(1000, 0) / 1000.0));
    c      = 0.7213 / (sigma * sigma) * (0.7 + 0.6 * ($urandom_range(1000, 0) / 1000.0));
    b      = (($urandom_range(1000, 0) / 1000.0) - 0.5) * 1.6 * $sqrt(a * c) / 2.0;
    s.cx   = cx;
    s.cy   = cy;
    s.ca   = int'(a * 4096.0);
    s.cc   = int'(c * 4096.0);
    s.cb   = int'(b * 4096.0);
    if (s.ca > 65535) s.ca = 65535;
    if (s.cc > 65535) s.cc = 65535;
    if (s.cb > 32767) s.cb = 32767;
    if (s.cb < -32768) s.cb = -32768;
    s.z0   = z0;
    s.zx   = range(-600, 600);
    s.zy   = range(-600, 600);
    s.conf = range(32, 255);
    for (int j = 0; j < 3; j++) begin
      s.nrm[j] = range(-128, 127);
      s.col[j] = range(0, 255);
    end
    return s;
  endfunction

  // Realistic projected surfel near the screen tile
  function automatic surfel_t random_surfel(int z_base);
    return gaussian(range(-96, 352), range(-96, 352), range(10, 64), z_base + range(0, 1500));
  endfunction

  // Flat surfel covering all 64 pixels
  function automatic surfel_t full_cover(int z0);
    surfel_t s;
    s      = gaussian(range(96, 160), range(96, 160), 16, z0);
    s.ca   = range(0, 60);
    s.cc   = range(0, 60);
    s.cb   = range(-20, 20);
    s.zx   = range(-100, 100);
    s.zy   = range(-100, 100);
    s.conf = range(128, 255);
    return s;
  endfunction

  // Narrow surfel centered on one pixel
  function automatic surfel_t on_pixel(int x, int y, int z0);
    surfel_t s;
    s    = gaussian(32 * x + 16, 32 * y + 16, 8, z0);
    s.ca = 60000;
    s.cc = 60000;
    s.cb = 0;
    return s;
  endfunction

  // Largest sums: weight 255 everywhere, conf 255, extreme normals and colors
  function automatic surfel_t extreme(int z0, bit negative);
    surfel_t s;
    s.cx   = 128;
    s.cy   = 128;
    s.ca   = 0;
    s.cb   = 0;
    s.cc   = 0;
    s.z0   = z0;
    s.zx   = 0;
    s.zy   = 0;
    s.conf = 255;
    for (int j = 0; j < 3; j++) begin
      s.nrm[j] = negative ? -128 : 127;
      s.col[j] = 255;
    end
    return s;
  endfunction

  function automatic logic [79:0] junk();
    return {$urandom(), $urandom(), 16'($urandom())};
  endfunction

endpackage
