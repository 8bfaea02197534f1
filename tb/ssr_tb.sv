// ============================================================================
// ssr_tb.sv    Pitcairn-SSR self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module ssr_tb;

  import ssr_pkg::*;
  import ssr_model::*;
  import ssr_tb_stim::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk_core;
  logic         clk_cfg;
  logic         test_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         s_axis_surfel_tvalid;
  logic         s_axis_surfel_tready;
  logic [255:0] s_axis_surfel_tdata;
  logic [3:0]   s_axis_surfel_tuser;
  logic         m_axis_pix_tvalid;
  logic [127:0] m_axis_pix_tdata;
  logic         m_axis_pix_tuser;
  logic         m_axis_pix_tlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         rail_pgood;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  ssr_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  longint edge_count;
  bit     core_rst_sample;
  bit     cfg_rst_sample;
  bit     pgood_sample;
  bit     cfg_edge_sample;

  // Both clocks change in one process so that no flop sees the other's edge late.
  initial begin
    period_ns  = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core   = 1'b0;
    clk_cfg    = 1'b0;
    test_clk   = 1'b0;
    edge_count = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      edge_count++;
      core_rst_sample = (core_rst_n === 1'b1);
      pgood_sample    = (rail_pgood === 1'b1);
      cfg_edge_sample = clk_cfg;
      if (clk_cfg)
        cfg_rst_sample = (cfg_rst_n === 1'b1);
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors;
  int    notes;
  string test_name;
  event  tick;
  longint cyc;

  function automatic void fail(string what);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL cycle %0d (%0t): %s", cyc, $realtime, what);
    if (errors == 12) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    notes++;
    if (notes <= 20)
      $display("note cycle %0d: %s", cyc, what);
  endfunction

  // ==========================================================================
  // Surfel binner
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    logic [3:0]   user;
    int           idle;
    int           tag;
  } beat_t;

  beat_t  beat_queue [$];
  bit     presenting;
  int     idle_left;
  longint transfers;
  longint last_transfer;
  longint tag_cycle [int];
  real    tag_time  [int];

  function automatic void push_beat(logic [255:0] data, logic [3:0] user, int idle = 0, int tag = 0);
    beat_t b;
    b.data = data;
    b.user = user;
    b.idle = idle;
    b.tag  = tag;
    beat_queue.push_back(b);
  endfunction

  // Pass 1, then the same list again for pass 2
  function automatic void send_tile(surfel_t list [$], int idle = 0, int tag = 0);
    int n;
    n = list.size();
    if (n == 0) begin
      push_beat({junk(), 176'($urandom())}, 4'b1000 | 4'($urandom_range(7, 0)), idle, tag);
      return;
    end
    for (int i = 0; i < n; i++)
      push_beat(encode(list[i], junk()), {1'b0, i == n - 1, i == 0, 1'b0}, (i == 0) ? idle : 0,
                (i == 0) ? tag : 0);
    for (int i = 0; i < n; i++)
      push_beat(encode(list[i], junk()), {1'b0, i == n - 1, 1'b0, 1'b1}, 0,
                (tag != 0 && i == 0) ? tag + 1 : (tag != 0 && i == n - 1) ? tag + 2 : 0);
  endfunction

  function automatic void clear_binner();
    beat_queue.delete();
    presenting = 0;
  endfunction

  function automatic void send_empty(int idle = 0, int tag = 0);
    surfel_t none [$];
    send_tile(none, idle, tag);
  endfunction

  function automatic void random_list(ref surfel_t list [$], input int n);
    int z;
    list.delete();
    z = range(500, 50000);
    for (int i = 0; i < n; i++)
      list.push_back(random_surfel(z));
  endfunction

  // ==========================================================================
  // Band register history
  // ==========================================================================

  typedef struct {
    longint lo;
    longint hi;
    int     value;
  } change_t;

  change_t band_changes [$];
  int      band_base;

  function automatic void band_change(longint lo, longint hi, int value);
    change_t ch;
    ch.lo    = lo;
    ch.hi    = hi;
    ch.value = value;
    band_changes.push_back(ch);
  endfunction

  // Values BAND may hold when a first beat is latched at edge n
  function automatic void band_candidates(longint n, ref int list [$]);
    while (band_changes.size() > 0 && band_changes[0].hi + 200 < n) begin
      band_base = band_changes[0].value;
      void'(band_changes.pop_front());
    end
    list.delete();
    list.push_back(band_base);
    foreach (band_changes[i]) begin
      if (n > band_changes[i].hi) begin
        list.delete();
        list.push_back(band_changes[i].value);
      end else if (n >= band_changes[i].lo) begin
        bit seen;
        seen = 0;
        foreach (list[j])
          if (list[j] == band_changes[i].value)
            seen = 1;
        if (!seen)
          list.push_back(band_changes[i].value);
      end
    end
    while (list.size() > 3)
      void'(list.pop_front());
  endfunction

  // ==========================================================================
  // Core-domain predictor
  // ==========================================================================

  typedef enum int {SCHED, WAIT} mode_t;
  typedef enum int {K_CORE, K_PGOOD, K_ISO, K_LOST, K_ISO_RESET} kind_t;

  typedef struct {
    longint       f;
    int           k;
    int           ncand;
    int           mask;
    bit           abortable;
    longint       abort_until;
    logic [127:0] pix [3][64];
  } flush_t;

  typedef struct {
    int     what;
    longint edge_at;
    int     value;
  } event_t;

  localparam int EV_ISO       = 0;
  localparam int EV_LOST_CLR  = 1;
  localparam int EV_ISO_RESET = 2;

  mode_t       mode;
  longint      next_ok;
  longint      zero_from;
  longint      out_check_from;
  bit          armed;
  kind_t       rise_kind;
  longint      rise_base;
  longint      rise_lo;
  longint      rise_hi;
  int          rise_latency [int];
  longint      mode_change;
  longint      status_change;

  bit          core_in_reset;
  longint      core_low_edge;
  longint      core_since;
  bit          pgood_level;
  longint      pgood_since;
  bit          iso_core;
  longint      iso_since;
  bit          iso_by_reset;
  bit          rail_lost;
  longint      lost_since;

  bit          discarding;
  accum_tile_t acc [3];
  int          acc_band [3];
  int          ncand;
  flush_t      flush_queue [$];
  event_t      events [$];

  longint      tiles_done;
  longint      tlast_cycles [$];
  longint      count_reset_edge;
  longint      discarded;
  longint      pixels_seen;

  function automatic void clear_accumulators();
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < 64; p++)
        acc[i][p] = accum_clear();
    ncand = 1;
  endfunction

  function automatic void set_mode(mode_t next);
    if (mode != next) begin
      mode        = next;
      mode_change = cyc;
      status_change = cyc;
    end
  endfunction

  // Screen tile in progress is lost: nothing may leave after the zero edge.
  function automatic void abort_at(longint zero_edge);
    if (mode == SCHED || zero_edge < zero_from)
      zero_from = zero_edge;
    set_mode(WAIT);
    armed      = 0;
    discarding = 1;
    clear_accumulators();
    foreach (flush_queue[i]) begin
      if (!flush_queue[i].abortable || flush_queue[i].abort_until > zero_from + 1) begin
        flush_queue[i].abortable   = 1;
        flush_queue[i].abort_until = zero_from + 1;
      end
    end
  endfunction

  function automatic void core_reset_seen(longint a);
    core_in_reset    = 1;
    core_low_edge    = a;
    rail_lost        = 0;
    lost_since       = a;
    status_change    = a;
    count_reset_edge = a;
    tlast_cycles.delete();
    abort_at(a + 3);
  endfunction

  function automatic void pgood_fell(longint a);
    pgood_level   = 0;
    pgood_since   = a;
    status_change = a;
    if (!iso_core && !core_in_reset) begin
      rail_lost  = 1;
      lost_since = a;
      abort_at(a + 8);
    end
  endfunction

  function automatic void process_events();
    int keep [$];
    for (int i = 0; i < events.size(); i++) begin
      if (events[i].edge_at > cyc)
        continue;
      keep.push_back(i);
      case (events[i].what)
        EV_ISO: begin
          status_change = events[i].edge_at;
          if (events[i].value == 1 && !iso_core) begin
            iso_core = 1;
            abort_at(events[i].edge_at + 5);
          end else if (events[i].value == 0 && iso_core) begin
            iso_core     = 0;
            iso_by_reset = 0;
            iso_since    = events[i].edge_at;
          end
        end
        EV_ISO_RESET: begin
          if (iso_core) begin
            iso_core      = 0;
            iso_by_reset  = 1;
            iso_since     = events[i].edge_at;
            status_change = events[i].edge_at + 6;
          end
        end
        EV_LOST_CLR: begin
          // The clear acts at the edge after the write lands and loses to a loss
          // set at that same edge, two edges after the fall was sampled.
          if (rail_lost && !core_in_reset && lost_since + 2 < events[i].edge_at + 1) begin
            rail_lost     = 0;
            lost_since    = events[i].edge_at;
            status_change = events[i].edge_at;
          end
        end
        default: ;
      endcase
    end
    for (int i = keep.size() - 1; i >= 0; i--)
      events.delete(keep[i]);
  endfunction

  // Earliest and latest TREADY rise once the last hold condition clears
  function automatic void arm_rise();
    longint base;
    longint last;
    kind_t  kind;
    base = core_since + 4;
    last = base;
    kind = K_CORE;
    if (pgood_since + 2 > last) begin
      base = pgood_since + 2;
      last = base;
      kind = K_PGOOD;
    end

    // The power-good base already counts two edges past the sampled rise, so a
    // register write that lands at edge e is compared as e + 2.
    if (iso_since + 2 > last) begin
      base = iso_since;
      last = iso_since + 2;
      kind = iso_by_reset ? K_ISO_RESET : K_ISO;
    end
    if (lost_since + 2 > last) begin
      base = lost_since;
      last = lost_since + 2;
      kind = K_LOST;
    end
    armed     = 1;
    rise_kind = kind;
    rise_base = base;
    rise_lo   = base + 8;
    rise_hi   = base + ((kind == K_ISO_RESET) ? 40 : 24);
  endfunction

  function automatic void check_rise();
    int latency;
    latency = int'(cyc - rise_base);
    if (cyc < rise_lo)
      fail($sformatf("TREADY rose %0d cycles after its hold cleared (%s), before the 8 tile reset edges",
                     latency, rise_kind.name()));
    if (rise_kind != K_ISO_RESET) begin
      if (!rise_latency.exists(int'(rise_kind)))
        rise_latency[int'(rise_kind)] = latency;
      else if (rise_latency[int'(rise_kind)] != latency)
        fail($sformatf("TREADY rose %0d cycles after %s, earlier %0d", latency, rise_kind.name(),
                       rise_latency[int'(rise_kind)]));
    end
  endfunction

  // One accepted beat in step
  function automatic void score_beat(logic [255:0] data, logic [3:0] user);
    surfel_t s;
    int      bands [$];
    flush_t  fl;

    if (discarding && !user[USER_FIRST] && !user[USER_EMPTY]) begin
      discarded++;
      return;
    end
    discarding = 0;

    if (user[USER_FIRST] || user[USER_EMPTY]) begin
      band_candidates(cyc, bands);
      for (int i = 1; i < bands.size(); i++)
        acc[i] = acc[0];
      ncand = bands.size();
      foreach (bands[i])
        acc_band[i] = bands[i];
    end

    if (!user[USER_EMPTY]) begin
      s = decode(data);
      // Copy the tile out and back: the simulator loses writes through a ref to
      // an element picked by a variable index.
      for (int i = 0; i < ncand; i++) begin
        accum_tile_t tile;
        tile = acc[i];
        apply_beat(tile, s, user[USER_PASS2], acc_band[i]);
        acc[i] = tile;
      end
    end

    if (is_flush(user)) begin
      fl.f           = cyc + flush_start(user);
      fl.k           = 0;
      fl.ncand       = ncand;
      fl.mask        = (1 << ncand) - 1;
      fl.abortable   = 0;
      fl.abort_until = 0;
      for (int i = 0; i < ncand; i++)
        for (int p = 0; p < 64; p++)
          fl.pix[i][p] = normalize(acc[i][p]);
      flush_queue.push_back(fl);
      clear_accumulators();
    end
  endfunction

  function automatic string pixel_text(logic [127:0] pixel);
    return $sformatf("depth %0d near %0d w %0d n %0d/%0d/%0d rgb %0d/%0d/%0d cov %0d (%h)",
                     pixel[15:0], pixel[31:16], pixel[48:32], $signed(pixel[71:64]),
                     $signed(pixel[79:72]), $signed(pixel[87:80]), pixel[95:88], pixel[103:96],
                     pixel[111:104], pixel[112], pixel);
  endfunction

  // Every cycle: valid, markers and data against the expected flushes
  function automatic void check_pixels();
    bit           tv;
    bit           expected;
    int           k;
    int           hits;

    tv = (m_axis_pix_tvalid === 1'b1);
    if (cyc < out_check_from)
      return;
    if (m_axis_pix_tvalid === 1'bx || m_axis_pix_tvalid === 1'bz)
      fail("m_axis_pix_tvalid unknown");

    while (flush_queue.size() > 0 && flush_queue[0].abortable && cyc > flush_queue[0].abort_until)
      void'(flush_queue.pop_front());

    expected = 0;
    if (flush_queue.size() > 0) begin
      k = flush_queue[0].k;
      if (cyc == flush_queue[0].f + PIXEL_LEAVE + 1 + k)
        expected = 1;
      else if (cyc > flush_queue[0].f + PIXEL_LEAVE + 1 + k) begin
        fail($sformatf("pixel %0d of the flush started at edge %0d never left", k, flush_queue[0].f));
        void'(flush_queue.pop_front());
      end
    end

    if (!expected) begin
      if (tv || m_axis_pix_tuser !== 1'b0 || m_axis_pix_tlast !== 1'b0)
        fail($sformatf("pixel output outside a flush slot: tvalid %b tuser %b tlast %b",
                       m_axis_pix_tvalid, m_axis_pix_tuser, m_axis_pix_tlast));
      return;
    end

    if (!tv) begin
      if (flush_queue[0].abortable) begin
        void'(flush_queue.pop_front());
        return;
      end
      fail($sformatf("pixel %0d missing: tvalid %b, flush started at edge %0d", k, m_axis_pix_tvalid,
                     flush_queue[0].f));
      void'(flush_queue.pop_front());
      return;
    end

    pixels_seen++;
    if (m_axis_pix_tuser !== (k == 0) || m_axis_pix_tlast !== (k == 63))
      fail($sformatf("pixel %0d: tuser %b tlast %b", k, m_axis_pix_tuser, m_axis_pix_tlast));
    hits = 0;
    for (int i = 0; i < flush_queue[0].ncand; i++)
      if (flush_queue[0].mask[i] && m_axis_pix_tdata === flush_queue[0].pix[i][k])
        hits |= 1 << i;
    if (hits == 0) begin
      int first;
      first = 0;
      while (!flush_queue[0].mask[first])
        first++;
      fail($sformatf("pixel %0d (x %0d, y %0d): expected %s, seen %s", k, k % 8, k / 8,
                     pixel_text(flush_queue[0].pix[first][k]), pixel_text(m_axis_pix_tdata)));
    end else
      flush_queue[0].mask = hits;
    flush_queue[0].k++;
    if (flush_queue[0].k == 64) begin
      void'(flush_queue.pop_front());
      tiles_done++;
      tlast_cycles.push_back(cyc);
    end
  endfunction

  function automatic void core_step(bit xfer, logic [255:0] data, logic [3:0] user);
    bit tr;
    tr = (s_axis_surfel_tready === 1'b1);
    process_events();

    if (cyc >= zero_from && s_axis_surfel_tready !== 1'b0 && s_axis_surfel_tready !== 1'b1)
      fail("s_axis_surfel_tready unknown");

    if (mode == WAIT) begin
      if (cyc < zero_from) begin
        if (xfer)
          discarded++;
      end else begin
        if (!armed && !core_in_reset && pgood_level && !iso_core && !rail_lost)
          arm_rise();
        if (armed && (core_in_reset || !pgood_level || iso_core || rail_lost))
          armed = 0;
        if (tr) begin
          if (!armed)
            fail($sformatf("TREADY is 1 while held (reset %0d pgood %0d iso %0d rail_lost %0d)",
                           core_in_reset, pgood_level, iso_core, rail_lost));
          else
            check_rise();
          set_mode(SCHED);
          next_ok = cyc;
        end else if (armed && cyc > rise_hi) begin
          fail($sformatf("TREADY did not rise within %0d cycles of %s", rise_hi - rise_base,
                         rise_kind.name()));
          armed   = 0;
          rise_lo = 0;
        end
        if (mode == WAIT && cyc >= zero_from + 1 && (!armed || cyc < rise_lo - 3)
            && scan_out[31:0] !== '0)
          fail($sformatf("tile scan outputs not clamped: %h", scan_out[31:0]));
      end
    end

    if (mode == SCHED) begin
      if (s_axis_surfel_tready !== (cyc >= next_ok))
        fail($sformatf("TREADY %b, expected %b (next transfer allowed at edge %0d)",
                       s_axis_surfel_tready, cyc >= next_ok, next_ok));
      if (xfer) begin
        score_beat(data, user);
        next_ok = cyc + beat_gap(user);
      end
    end

    if (cyc >= out_check_from)
      check_pixels();
  endfunction

  // ==========================================================================
  // Register model and AXI4-Lite master
  // ==========================================================================

  typedef struct {
    int          kind;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [7:0]  raddr;
    int          w_lag;
    int          b_lag;
    int          r_lag;
    int          id;
  } axi_op_t;

  typedef struct {
    bit          done;
    bit          dropped;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    longint      aw_edge;
    longint      ar_edge;
  } axi_res_t;

  localparam int OP_WRITE = 0;
  localparam int OP_READ  = 1;
  localparam int OP_BOTH  = 2;

  axi_op_t  axi_queue [$];
  axi_res_t axi_results [int];
  int       next_id;

  bit          iso_reg;
  int          band_reg;

  bit          m_busy;
  axi_op_t     m_op;
  int          m_age;
  bit          m_aw_done;
  bit          m_ar_done;
  bit          m_b_done;
  bit          m_r_done;
  int          m_b_wait;
  int          m_r_wait;
  axi_res_t    m_res;

  bit          b_expect;
  logic [1:0]  b_resp_expect;
  bit          r_expect;
  logic [1:0]  r_resp_expect;
  logic [31:0] r_data_expect;
  logic [31:0] r_mask;
  longint      r_lo;
  longint      r_hi;
  bit          r_count;
  int          aw_latency;
  int          ar_latency;

  bit          b_stray;
  bit          r_stray;
  bit          cfg_acted;
  bit          cfg_seen_low;
  longint      cfg_low_edge;
  longint      cfg_high_edge;
  bit          cfg_was_low;

  function automatic bit mapped(logic [7:0] addr);
    return addr[1:0] == 2'b00 && addr < 8'h10;
  endfunction

  function automatic longint tlast_count(longint upto);
    longint n;
    n = 0;
    foreach (tlast_cycles[i])
      if (tlast_cycles[i] <= upto)
        n++;
    return n;
  endfunction

  // Value of a register read at edge e, with the bits that can be judged
  function automatic void expect_read(logic [7:0] addr, longint e);
    r_resp_expect = mapped(addr) ? 2'b00 : 2'b10;
    r_data_expect = '0;
    r_mask        = '1;
    r_count       = 0;
    if (!mapped(addr))
      return;
    case (addr[3:2])
      2'd0: r_data_expect = {31'd0, iso_reg};
      2'd1: r_data_expect = 32'(band_reg);
      2'd2: begin
        r_data_expect = {28'd0, mode != SCHED, rail_lost, mode == SCHED, pgood_level};
        if (e - status_change < 16 || core_in_reset || (mode == WAIT && armed && e >= rise_lo - 8))
          r_mask = 32'hFFFF_FFF0;
      end
      2'd3: begin
        r_count = 1;
        r_lo    = tlast_count(e - 4);
        r_hi    = tlast_cycles.size();
        if (flush_queue.size() > 0 && !flush_queue[0].abortable
            && flush_queue[0].f + PIXEL_LEAVE + 64 <= e + 1)
          r_hi++;
        if (core_in_reset || e - count_reset_edge < 8) begin
          r_count = 0;
          r_mask  = '0;
        end
      end
    endcase
  endfunction

  // A write landing at edge e
  function automatic void land_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb, longint e);
    event_t ev;
    if (!mapped(addr))
      return;
    ev.edge_at = e;
    case (addr[3:2])
      2'd0:
        if (strb[0]) begin
          iso_reg  = data[0];
          ev.what  = EV_ISO;
          ev.value = data[0];
          events.push_back(ev);
        end
      2'd1: begin
        if (strb[0])
          band_reg[7:0] = data[7:0];
        if (strb[1])
          band_reg[11:8] = data[11:8];
        if (strb[1:0] != 0)
          band_change(e, e, band_reg);
      end
      2'd2:
        if (strb[0] && data[2]) begin
          ev.what  = EV_LOST_CLR;
          ev.value = 1;
          events.push_back(ev);
        end
      default: ;
    endcase
  endfunction

  function automatic void cfg_reset_landed(longint e1);
    event_t ev;
    iso_reg    = 0;
    band_reg   = int'(BAND_DEFAULT);
    band_change(e1, e1 + 6, int'(BAND_DEFAULT));
    ev.what    = EV_ISO_RESET;
    ev.edge_at = e1;
    ev.value   = 0;
    events.push_back(ev);
  endfunction

  function automatic void drop_master();
    if (m_busy) begin
      m_res.dropped = 1;
      m_res.done    = 1;
      axi_results[m_op.id] = m_res;
    end
    m_busy   = 0;
    b_expect = 0;
    r_expect = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid  = 0;
    s_axil_arvalid = 0;
    s_axil_bready  = 0;
    s_axil_rready  = 0;
  endfunction

  // One clk_cfg cycle that starts at edge s and ends at edge s + 2
  function automatic void axi_step(longint s);
    longint e;
    bit     zero_window;
    bit     blind;
    bit     aw_hs;
    bit     ar_hs;
    bit     b_hs;
    bit     r_hs;
    e = s + 2;

    blind       = cfg_seen_low && s >= cfg_low_edge && s < cfg_low_edge + 4;
    zero_window = cfg_seen_low && s >= cfg_low_edge + 4 && s <= cfg_high_edge + 4;

    if (cfg_rst_n !== 1'b1 || (cfg_seen_low && s < cfg_high_edge + 6)) begin
      // The response flops start in any state, so stray responses are judged
      // only after the first cfg_rst_n has cleared them.
      if (zero_window)
        cfg_acted = 1;
      if (cfg_acted && s_axil_bvalid === 1'b1 && !b_expect && !b_stray)
        fail("BVALID after cfg_rst_n for a write that had no AWVALID and WVALID in its AWREADY cycle");
      if (cfg_acted && s_axil_rvalid === 1'b1 && !r_expect && !r_stray)
        fail("RVALID after cfg_rst_n for a read that had no ARVALID in its ARREADY cycle");
      b_stray = (s_axil_bvalid === 1'b1);
      r_stray = (s_axil_rvalid === 1'b1);
      drop_master();
      if (zero_window && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite outputs during cfg reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      return;
    end
    b_stray = 0;
    r_stray = 0;
    if (blind)
      return;

    // Start an operation
    if (!m_busy && axi_queue.size() > 0) begin
      m_op      = axi_queue.pop_front();
      m_busy    = 1;
      m_age     = 0;
      m_aw_done = (m_op.kind == OP_READ);
      m_b_done  = (m_op.kind == OP_READ);
      m_ar_done = (m_op.kind == OP_WRITE);
      m_r_done  = (m_op.kind == OP_WRITE);
      m_b_wait  = 0;
      m_r_wait  = 0;
      m_res     = '{default: 0};
    end

    // Drive
    s_axil_awvalid = m_busy && !m_aw_done;
    s_axil_wvalid  = m_busy && !m_aw_done && m_age >= m_op.w_lag;
    s_axil_arvalid = m_busy && !m_ar_done;
    s_axil_bready  = 0;
    s_axil_rready  = 0;
    if (m_busy) begin
      s_axil_awaddr = m_op.addr;
      s_axil_wdata  = m_op.data;
      s_axil_wstrb  = m_op.strb;
      s_axil_araddr = m_op.raddr;
    end
    if (s_axil_bvalid === 1'b1 && m_busy && !m_b_done) begin
      if (m_b_wait >= m_op.b_lag)
        s_axil_bready = 1;
      m_b_wait++;
    end
    if (s_axil_rvalid === 1'b1 && m_busy && !m_r_done) begin
      if (m_r_wait >= m_op.r_lag)
        s_axil_rready = 1;
      m_r_wait++;
    end

    // Channel rules
    if (s_axil_awready !== s_axil_wready)
      fail($sformatf("AWREADY %b and WREADY %b differ", s_axil_awready, s_axil_wready));
    if (s_axil_awready === 1'b1 && (!s_axil_awvalid || !s_axil_wvalid || s_axil_bvalid !== 1'b0))
      fail($sformatf("AWREADY with awvalid %b wvalid %b bvalid %b", s_axil_awvalid, s_axil_wvalid,
                     s_axil_bvalid));
    if (s_axil_arready === 1'b1 && s_axil_rvalid !== 1'b0)
      fail("ARREADY while a read response is pending");
    if (s_axil_bvalid !== b_expect)
      fail($sformatf("BVALID %b, expected %b", s_axil_bvalid, b_expect));
    if (s_axil_bvalid === 1'b1 && s_axil_bresp !== b_resp_expect)
      fail($sformatf("BRESP %b, expected %b", s_axil_bresp, b_resp_expect));
    if (s_axil_rvalid !== r_expect)
      fail($sformatf("RVALID %b, expected %b", s_axil_rvalid, r_expect));
    if (s_axil_rvalid === 1'b1) begin
      if (s_axil_rresp !== r_resp_expect)
        fail($sformatf("RRESP %b, expected %b", s_axil_rresp, r_resp_expect));
      if (r_count) begin
        if (s_axil_rdata < r_lo || s_axil_rdata > r_hi)
          fail($sformatf("TILE_COUNT %0d, expected %0d to %0d", s_axil_rdata, r_lo, r_hi));
      end else if ((s_axil_rdata & r_mask) !== (r_data_expect & r_mask))
        fail($sformatf("read of 0x%h: %h, expected %h (mask %h)", m_op.raddr, s_axil_rdata,
                       r_data_expect, r_mask));
    end

    // Handshakes at edge e
    aw_hs = s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1;
    ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
    b_hs  = s_axil_bvalid === 1'b1 && s_axil_bready;
    r_hs  = s_axil_rvalid === 1'b1 && s_axil_rready;

    if (b_hs) begin
      m_res.bresp = s_axil_bresp;
      m_b_done    = 1;
      b_expect    = 0;
    end
    if (r_hs) begin
      m_res.rresp = s_axil_rresp;
      m_res.rdata = s_axil_rdata;
      m_r_done    = 1;
      r_expect    = 0;
    end
    if (ar_hs) begin
      int latency;
      latency = m_age;
      if (ar_latency < 0)
        ar_latency = latency;
      else if (latency != ar_latency)
        fail($sformatf("read address accepted after %0d cycles, earlier %0d", latency, ar_latency));
      expect_read(m_op.raddr, e);
      r_expect      = 1;
      m_ar_done     = 1;
      m_res.ar_edge = e;
    end
    if (aw_hs) begin
      int latency;
      latency = m_age - m_op.w_lag;
      if (aw_latency < 0)
        aw_latency = latency;
      else if (latency != aw_latency)
        fail($sformatf("write accepted after %0d cycles, earlier %0d", latency, aw_latency));
      b_resp_expect = mapped(m_op.addr) ? 2'b00 : 2'b10;
      b_expect      = 1;
      m_aw_done     = 1;
      m_res.aw_edge = e;
      land_write(m_op.addr, m_op.data, m_op.strb, e);
    end
    if (m_busy) begin
      m_age++;
      if (m_age > 40) begin
        fail($sformatf("AXI4-Lite operation at 0x%h not completed", m_op.kind == OP_READ ? m_op.raddr : m_op.addr));
        drop_master();
      end else if (m_aw_done && m_ar_done && m_b_done && m_r_done) begin
        m_res.done = 1;
        axi_results[m_op.id] = m_res;
        m_busy = 0;
      end
    end
  endfunction

  function automatic int post(int kind, logic [7:0] addr, logic [31:0] data, logic [3:0] strb,
                              logic [7:0] raddr, int w_lag = 0, int b_lag = 0, int r_lag = 0);
    axi_op_t op;
    op.kind  = kind;
    op.addr  = addr;
    op.data  = data;
    op.strb  = strb;
    op.raddr = raddr;
    op.w_lag = w_lag;
    op.b_lag = b_lag;
    op.r_lag = r_lag;
    op.id    = ++next_id;
    axi_queue.push_back(op);
    return op.id;
  endfunction

  task automatic wait_op(int id, output axi_res_t res);
    int guard;
    guard = 0;
    while (!axi_results.exists(id)) begin
      @(tick);
      if (++guard > 2000) begin
        fail("AXI4-Lite operation never finished");
        res = '{default: 0};
        return;
      end
    end
    res = axi_results[id];
    axi_results.delete(id);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int w_lag = 0,
                           int b_lag = 0);
    axi_res_t res;
    wait_op(post(OP_WRITE, addr, data, strb, 8'h00, w_lag, b_lag, 0), res);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data, input int r_lag = 0);
    axi_res_t res;
    wait_op(post(OP_READ, 8'h00, 0, 0, addr, 0, 0, r_lag), res);
    data = res.rdata;
  endtask

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  bit     core_prev;
  bit     pgood_prev;
  bit     cfg_prev;
  longint stall;

  initial begin
    errors          = 0;
    notes           = 0;
    cyc             = 0;
    presenting      = 0;
    idle_left       = 0;
    transfers       = 0;
    last_transfer   = 0;
    band_base       = int'(BAND_DEFAULT);
    mode            = WAIT;
    next_ok         = 0;
    zero_from       = 1 << 30;
    out_check_from  = 1 << 30;
    armed           = 0;
    mode_change     = 0;
    status_change   = 0;
    core_in_reset   = 1;
    core_low_edge   = 0;
    core_since      = 0;
    pgood_level     = 0;
    pgood_since     = 0;
    iso_core        = 0;
    iso_since       = 0;
    iso_by_reset    = 0;
    rail_lost       = 0;
    lost_since      = 0;
    discarding      = 1;
    ncand           = 1;
    tiles_done      = 0;
    count_reset_edge = 0;
    discarded       = 0;
    pixels_seen     = 0;
    next_id         = 0;
    iso_reg         = 0;
    band_reg        = int'(BAND_DEFAULT);
    m_busy          = 0;
    b_expect        = 0;
    r_expect        = 0;
    aw_latency      = -1;
    ar_latency      = -1;
    cfg_seen_low    = 0;
    b_stray         = 0;
    r_stray         = 0;
    cfg_acted       = 0;
    cfg_low_edge    = 0;
    cfg_high_edge   = 1 << 30;
    cfg_was_low     = 0;
    core_prev       = 1;
    pgood_prev      = 0;
    cfg_prev        = 1;
    stall           = 0;
    unknown_from    = 1 << 40;
    unknown_to      = 1 << 40;
    merge_leaks     = 0;
    leaks_seen      = 0;
    clear_accumulators();
  end

  always @(negedge clk_core) begin
    bit           xfer;
    logic [255:0] data;
    logic [3:0]   user;

    cyc = edge_count + 1;

    // Pins seen at the last edge
    if (edge_count > 0) begin
      if (core_prev && !core_rst_sample) begin
        core_reset_seen(edge_count);
        if (out_check_from > edge_count + 4)
          out_check_from = edge_count + 4;
      end
      if (!core_prev && core_rst_sample) begin
        core_in_reset = 0;
        core_since    = edge_count;
        status_change = edge_count;
      end
      core_prev = core_rst_sample;
      if (pgood_prev && !pgood_sample)
        pgood_fell(edge_count);
      if (!pgood_prev && pgood_sample) begin
        pgood_level   = 1;
        pgood_since   = edge_count;
        status_change = edge_count;
      end
      pgood_prev = pgood_sample;
      if (cfg_edge_sample) begin
        if (cfg_prev && !cfg_rst_sample) begin
          cfg_seen_low  = 1;
          cfg_low_edge  = edge_count;
          cfg_high_edge = 1 << 30;
          cfg_reset_landed(edge_count);
        end
        if (!cfg_prev && cfg_rst_sample)
          cfg_high_edge = edge_count;
        cfg_prev = cfg_rst_sample;
      end
    end

    // Register clock cycle
    if (clk_cfg)
      axi_step(edge_count);

    // Surfel beat
    xfer = 0;
    data = s_axis_surfel_tdata;
    user = s_axis_surfel_tuser;
    if (beat_queue.size() > 0) begin
      if (!presenting) begin
        presenting = 1;
        idle_left  = beat_queue[0].idle;
      end
      if (idle_left > 0) begin
        idle_left--;
        s_axis_surfel_tvalid = 0;
        s_axis_surfel_tdata  = {$urandom(), $urandom(), $urandom(), $urandom(),
                                $urandom(), $urandom(), $urandom(), $urandom()};
        s_axis_surfel_tuser  = 4'($urandom());
      end else begin
        s_axis_surfel_tvalid = 1;
        s_axis_surfel_tdata  = beat_queue[0].data;
        s_axis_surfel_tuser  = beat_queue[0].user;
        data = beat_queue[0].data;
        user = beat_queue[0].user;
        xfer = (s_axis_surfel_tready === 1'b1);
      end
    end else
      s_axis_surfel_tvalid = 0;

    if (xfer) begin
      if (beat_queue[0].tag != 0) begin
        tag_cycle[beat_queue[0].tag] = cyc;
        tag_time[beat_queue[0].tag]  = $realtime + period_ns / 2.0;
      end
      void'(beat_queue.pop_front());
      presenting    = 0;
      transfers++;
      last_transfer = cyc;
      stall         = 0;
    end else if (beat_queue.size() > 0 && s_axis_surfel_tvalid) begin
      if (++stall > 4000) begin
        fail("binner stalled: TREADY stayed low");
        stall = 0;
      end
    end

    core_step(xfer, data, user);
    -> tick;
  end

  // ==========================================================================
  // Unknown tile outputs
  // ==========================================================================

  // The extra bench binds a driver into every clamp gate and a watcher into
  // every return merge gate. Between unknown_from and unknown_to the drivers
  // put a new random value on each tile output pin in every cycle, which is
  // how a two-state simulator stands in for a switched-off domain.
  longint unknown_from;
  longint unknown_to;
  int     boundary_pins;
  int     merge_gates;
  int     merge_leaks;
  int     leaks_seen;

  // A clamped tile pixel is zero, and so is its normalization, which reaches
  // TDATA within 10 edges.
  always @(tick) begin
    if (cyc >= unknown_from && cyc < unknown_to && scan_out !== '0)
      fail($sformatf("scan_out %h while the tile pins are unknown", scan_out));
    if (cyc >= unknown_from + 10 && cyc < unknown_to + 10 && m_axis_pix_tdata !== '0)
      fail($sformatf("TDATA %h while the tile pins are unknown", m_axis_pix_tdata));
    if (merge_leaks != leaks_seen) begin
      fail($sformatf("%0d return merge gates took a tile pin value while the tile pins were unknown",
                     merge_leaks - leaks_seen));
      leaks_seen = merge_leaks;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic wait_ready(int limit = 3000);
    int guard;
    guard = 0;
    while (mode != SCHED) begin
      @(tick);
      if (++guard > limit) begin
        fail("tiles never became ready");
        return;
      end
    end
  endtask

  task automatic wait_sent();
    while (beat_queue.size() > 0)
      @(tick);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (beat_queue.size() > 0 || flush_queue.size() > 0 || m_busy || axi_queue.size() > 0) begin
      @(tick);
      if (++guard > 200000) begin
        fail("traffic never drained");
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_pixels(longint count);
    while (pixels_seen < count)
      @(tick);
  endtask

  // Sub-cycle offset that keeps clear of both clock edges
  function automatic real offset_ns();
    real u;
    u = $urandom_range(400, 50) / 1000.0;
    if ($urandom_range(1, 0))
      u = u + 0.5;
    return u * period_ns;
  endfunction

  task automatic pulse_core(real length_ns);
    fork
      begin
        #(offset_ns());
        core_rst_n = 0;
        #(length_ns);
        core_rst_n = 1;
      end
    join_none
  endtask

  task automatic pulse_cfg(real length_ns);
    fork
      begin
        #(offset_ns());
        cfg_rst_n = 0;
        #(length_ns);
        cfg_rst_n = 1;
      end
    join_none
  endtask

  task automatic set_rail(bit level);
    fork
      begin
        #(offset_ns());
        rail_pgood = level;
      end
    join_none
  endtask

  task automatic dip_rail(real length_ns);
    fork
      begin
        #(offset_ns());
        rail_pgood = 0;
        #(length_ns);
        rail_pgood = 1;
      end
    join_none
  endtask

  task automatic boot(bit rail_on);
    core_rst_n           = 0;
    cfg_rst_n            = 0;
    rail_pgood           = rail_on;
    test_mode            = 0;
    scan_en              = 0;
    scan_in              = '0;
    s_axis_surfel_tvalid = 0;
    s_axis_surfel_tdata  = '0;
    s_axis_surfel_tuser  = '0;
    s_axil_awvalid       = 0;
    s_axil_awaddr        = '0;
    s_axil_wvalid        = 0;
    s_axil_wdata         = '0;
    s_axil_wstrb         = '0;
    s_axil_bready        = 0;
    s_axil_arvalid       = 0;
    s_axil_araddr        = '0;
    s_axil_rready        = 0;
    cycles(10 + $urandom_range(3, 0));
    #(offset_ns());
    cfg_rst_n = 1;
    cycles($urandom_range(2, 0));
    #(offset_ns());
    core_rst_n = 1;
    cycles(2);
    if (rail_on)
      wait_ready();
  endtask

  task automatic expect_status(logic [31:0] value);
    logic [31:0] seen;
    reg_read(8'h08, seen);
    if (seen !== value)
      fail($sformatf("STATUS %h, expected %h", seen, value));
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] value, logic [1:0] resp = 2'b00);
    axi_res_t res;
    wait_op(post(OP_READ, 8'h00, 0, 0, addr, 0, 0, $urandom_range(2, 0)), res);
    if (!res.dropped && (res.rdata !== value || res.rresp !== resp))
      fail($sformatf("read of 0x%h: %h resp %b, expected %h resp %b", addr, res.rdata, res.rresp,
                     value, resp));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int          sizes [$];
    surfel_t     list [$];
    int          long_n;
    longint      ideal;
    real         pct;
    longint      span;

    long_n = (2048 / SLOT + 8 > 512) ? 512 : 2048 / SLOT + 8;
    sizes = '{5, 0, 1, 37, 12, 1, 0, 64, 9, long_n, 23, 0, 1, 48, 9, 30, 2, 17, 0, 44, 8, 3};
    reg_write(8'h04, 32'd900);
    cycles(2);
    ideal = 0;
    foreach (sizes[i]) begin
      random_list(list, sizes[i]);
      send_tile(list, 0, (i == 0) ? 100 : (sizes[i] == long_n) ? 200 : 0);
      ideal += tile_cycles(sizes[i]);
    end
    send_empty(0, 300);
    wait_sent();
    void'(post(OP_READ, 0, 0, 0, 8'h0C));
    wait_idle();
    expect_reg(8'h0C, 32'(sizes.size() + 1));

    span = tag_cycle[300] - tag_cycle[100];
    pct  = 100.0 * ideal / span;
    $display("FIGURE throughput_pct %0.2f", pct);
    $display("FIGURE pass2_from_ns %0.1f", tag_time[201]);
    $display("FIGURE pass2_to_ns %0.1f", tag_time[202]);
    $display("FIGURE cycles %0d", span);
    if (tag_cycle[202] - tag_cycle[201] < 2000)
      fail("sustained pass 2 shorter than 2,000 cycles");
    if (pct < 100.0)
      fail($sformatf("throughput %0.2f%%, below 100%%", pct));
  endtask

  task automatic test_back2back();
    surfel_t list [$];
    repeat (3) begin
      random_list(list, range(2, 12));
      list[list.size() - 1] = full_cover(range(1000, 30000));
      send_tile(list);
      random_list(list, range(2, 12));
      list[0] = full_cover(range(1000, 30000));
      send_tile(list);
    end
    for (int i = 0; i < 4; i++) begin
      list.delete();
      list.push_back(full_cover(range(1000, 30000)));
      send_tile(list);
    end
    send_empty();
    send_empty();
    list.delete();
    list.push_back(full_cover(2000));
    send_tile(list);
    send_empty();
    random_list(list, 6);
    list[5] = full_cover(3000);
    send_tile(list, 3);
    random_list(list, 3);
    send_tile(list, 17);
    send_empty(9);
    wait_idle();
  endtask

  task automatic test_power();
    surfel_t list [$];
    logic [31:0] seen;

    // Cold boot with the rail still off
    cycles(20);
    expect_status(32'h8);
    cycles(30);
    set_rail(1);
    wait_ready();
    expect_status(32'h3);
    random_list(list, 10);
    send_tile(list);
    wait_idle();

    // Power-down, then power-up with ISO cleared late
    reg_write(8'h00, 32'h1);
    cycles(20);
    expect_status(32'h9);
    set_rail(0);
    cycles(30);
    expect_status(32'h8);
    set_rail(1);
    cycles(40);
    expect_status(32'h9);
    reg_write(8'h00, 32'h0);
    wait_ready();
    random_list(list, 8);
    send_tile(list);
    wait_idle();

    // Power-down, then power-up with ISO cleared early
    reg_write(8'h00, 32'h1);
    cycles(10);
    set_rail(0);
    cycles(20);
    reg_write(8'h00, 32'h0);
    cycles(30);
    expect_status(32'h8);
    set_rail(1);
    wait_ready();
    random_list(list, 7);
    send_tile(list);
    wait_idle();

    // Power-good falls in the middle of a flush
    for (int round = 0; round < 2; round++) begin
      random_list(list, 20);
      list[19] = full_cover(9000);
      send_tile(list);
      wait_pixels(pixels_seen + 10 + $urandom_range(30, 0));
      set_rail(0);
      cycles(30);
      expect_status(32'hC);
      clear_binner();
      set_rail(1);
      cycles(40);
      expect_status(32'hD);
      reg_write(8'h08, 32'h4);
      wait_ready();
      expect_status(32'h3);
      random_list(list, 4);
      for (int i = 0; i < 4; i++)
        push_beat(encode(list[i], junk()), {1'b0, i == 3, 1'b0, 1'b1});
      random_list(list, 6);
      send_tile(list);
      wait_idle();
    end

    // Short dip in pass 2
    random_list(list, 40);
    list[0] = full_cover(range(100, 400));
    send_tile(list);
    while (beat_queue.size() > 20)
      @(tick);
    dip_rail(3.0);
    cycles(30);
    clear_binner();
    expect_status(32'hD);
    cycles(10);
    reg_write(8'h08, 32'h4);
    wait_ready();
    push_beat(encode(random_surfel(100), junk()), 4'b0001);
    push_beat(encode(random_surfel(100), junk()), 4'b0100);
    random_list(list, 5);
    list[0] = full_cover(range(100, 400));
    send_tile(list);
    wait_idle();
    expect_status(32'h3);

    // Software clear of RAIL_LOST in each cycle around a new loss
    for (int lag = 0; lag < 8; lag++) begin
      void'(post(OP_WRITE, 8'h08, 32'h4, 4'hF, 0));
      cycles(lag);
      dip_rail(3.0);
      cycles(40);
      expect_status(rail_lost ? 32'hD : 32'h3);
      if (rail_lost) begin
        reg_write(8'h08, 32'h4);
        wait_ready();
      end
      wait_idle();
    end
  endtask

  task automatic test_resets();
    surfel_t list [$];
    logic [31:0] seen;

    // core_rst_n alone in pass 2 and in a flush, at its minimum length
    // A near surfel over every pixel leads both lists, so that sums left by the
    // aborted pass 2 would show in every pixel of the next screen tile.
    for (int round = 0; round < 3; round++) begin
      random_list(list, 30);
      list[0] = full_cover(range(100, 400));
      send_tile(list);
      if (round == 1)
        wait_pixels(pixels_seen + 20);
      else
        while (beat_queue.size() > 10 + 5 * round)
          @(tick);
      pulse_core(4.0 * period_ns);
      cycles(2);
      clear_binner();
      cycles(3);
      random_list(list, 6);
      list[0] = full_cover(range(100, 400));
      send_tile(list);
      wait_ready();
      wait_idle();
      expect_reg(8'h0C, 32'd1);
    end

    // cfg_rst_n alone, at every cycle of a short screen tile
    reg_write(8'h04, 32'd2000);
    for (int offset = 0; offset < tile_cycles(4); offset += 2) begin
      random_list(list, 4);
      list[3] = full_cover(range(1000, 20000));
      send_tile(list);
      while (beat_queue.size() == 8)
        @(tick);
      cycles(offset);
      pulse_cfg(8.0 * period_ns);
      cycles(14);
      if (offset % 8 == 0)
        void'(post(OP_READ, 0, 0, 0, 8'h04));
      else
        void'(post(OP_WRITE, 8'h04, 32'(range(0, 4095)), 4'h3, 0));
      wait_sent();
    end
    wait_idle();
    expect_reg(8'h00, 32'h0);

    // Both at their minimum lengths, in traffic
    for (int round = 0; round < 3; round++) begin
      random_list(list, 12);
      send_tile(list);
      cycles(range(10, 90));
      pulse_core(4.0 * period_ns);
      pulse_cfg(8.0 * period_ns);
      cycles(2);
      clear_binner();
      cycles(6);
      random_list(list, 5);
      send_tile(list);
      expect_reg(8'h04, 32'h100);
      wait_ready();
      wait_idle();
    end
  endtask

  task automatic test_crossings();
    surfel_t list [$];
    axi_res_t res;
    int id;

    // cfg_rst_n in each cycle around a register transfer
    for (int kind = 0; kind < 5; kind++) begin
      for (int lag = 0; lag < 12; lag++) begin
        logic [7:0] addr;
        logic [31:0] data;
        int op;
        case (kind)
          0: begin addr = 8'h00; data = 32'h1; op = OP_WRITE; end
          1: begin addr = 8'h04; data = 32'(range(0, 4095)); op = OP_WRITE; end
          2: begin addr = 8'h08; data = 32'h4; op = OP_WRITE; end
          3: begin addr = 8'h08; data = 0; op = OP_READ; end
          default: begin addr = 8'h0C; data = 0; op = OP_READ; end
        endcase
        if (kind == 2) begin
          dip_rail(3.0);
          cycles(20);
        end
        id = post(op, addr, data, 4'hF, addr);
        cycles(lag / 2);
        if (lag % 2)
          #(period_ns / 2.0);
        pulse_cfg(8.0 * period_ns);
        wait_op(id, res);
        cycles(12);
        if (kind == 0)
          reg_write(8'h00, 32'h0);
        if (kind == 2)
          reg_write(8'h08, 32'h4);
        wait_ready();
        random_list(list, range(1, 4));
        send_tile(list);
        id = post(OP_READ, 0, 0, 0, 8'h08);
        wait_idle();
      end
    end

    // core_rst_n in each cycle around a STATUS and TILE_COUNT read
    for (int lag = 0; lag < 6; lag++) begin
      id = post(OP_READ, 0, 0, 0, (lag % 2) ? 8'h0C : 8'h08);
      cycles(lag / 2);
      pulse_core(4.0 * period_ns);
      wait_op(id, res);
      wait_ready();
      random_list(list, 2);
      send_tile(list);
      wait_idle();
      expect_reg(8'h0C, 32'd1);
    end
  endtask

  task automatic test_registers();
    surfel_t list [$];
    logic [31:0] band;
    axi_res_t res;
    int id;
    logic [7:0] unmapped [10] = '{8'h10, 8'h14, 8'h40, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h0E};

    // Reset values
    expect_reg(8'h00, 32'h0);
    expect_reg(8'h04, 32'h100);
    expect_reg(8'h08, 32'h3);
    expect_reg(8'h0C, 32'h0);

    // Write strobes
    band = 32'h100;
    for (int i = 0; i < 10; i++) begin
      logic [31:0] data;
      logic [3:0]  strb;
      data = $urandom();
      strb = 4'($urandom());
      reg_write(8'h04, data, strb, 0, $urandom_range(2, 0));
      if (strb[0]) band[7:0] = data[7:0];
      if (strb[1]) band[11:8] = data[11:8];
      expect_reg(8'h04, band & 32'hFFF);
    end
    reg_write(8'h00, 32'hFFFF_FFFE, 4'hF);
    reg_write(8'h00, 32'hFFFF_FFFF, 4'hE);
    expect_reg(8'h00, 32'h0);
    reg_write(8'h08, 32'hFFFF_FFFF, 4'hF);
    reg_write(8'h0C, 32'hFFFF_FFFF, 4'hF);
    expect_reg(8'h0C, 32'h0);
    expect_reg(8'h08, 32'h3);

    // Unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      logic [7:0] addr;
      addr = unmapped[i];
      expect_reg(addr, 32'h0, 2'b10);
      wait_op(post(OP_WRITE, addr, 32'hFFFF_FFFF, 4'hF, 0), res);
      if (res.bresp !== 2'b10)
        fail($sformatf("write to 0x%h: BRESP %b, expected SLVERR", addr, res.bresp));
    end
    expect_reg(8'h00, 32'h0);
    expect_reg(8'h04, band & 32'hFFF);

    // Address before data, and slow response takers
    reg_write(8'h04, 32'h0ABC, 4'hF, 3, 2);
    expect_reg(8'h04, 32'hABC);
    wait_op(post(OP_READ, 0, 0, 0, 8'h04, 0, 0, 3), res);

    // Read and write of one register in the same cycle
    wait_op(post(OP_BOTH, 8'h04, 32'h0123, 4'hF, 8'h04), res);
    if (res.aw_edge == res.ar_edge && res.rdata !== 32'hABC)
      fail($sformatf("read with a write in the same cycle returned %h, expected the old %h", res.rdata, 32'hABC));
    if (res.aw_edge != res.ar_edge)
      note("read and write of one register were accepted in different cycles");
    wait_op(post(OP_BOTH, 8'h00, 32'h1, 4'hF, 8'h00), res);
    if (res.aw_edge == res.ar_edge && res.rdata !== 32'h0)
      fail($sformatf("CTRL read with its write returned %h", res.rdata));
    cycles(20);
    expect_status(32'h8 | 32'h1);
    reg_write(8'h00, 32'h0);
    wait_ready();

    // Traffic with band writes and reads at random cycles
    for (int t = 0; t < 14; t++) begin
      random_list(list, (t % 5 == 2) ? 0 : range(1, 24));
      send_tile(list);
    end
    while (beat_queue.size() > 0) begin
      cycles(range(3, 40));
      case ($urandom_range(3, 0))
        0, 1: void'(post(OP_WRITE, 8'h04, 32'(range(0, 4095)), 4'h3, 0));
        2: void'(post(OP_READ, 0, 0, 0, 8'h0C));
        default: void'(post(OP_READ, 0, 0, 0, 8'h08));
      endcase
    end
    wait_idle();
    expect_reg(8'h0C, 32'd14);
  endtask

  task automatic test_edges();
    surfel_t list [$];
    surfel_t copy [$];
    logic [31:0] count;

    // Two identical screen tiles straight after reset
    random_list(list, 9);
    list[0] = full_cover(4000);
    copy = list;
    send_tile(list);
    send_tile(copy);

    // Uncovered pixels
    list.delete();
    list.push_back(on_pixel(2, 5, 7000));
    list.push_back(on_pixel(7, 0, 7100));
    send_tile(list);

    // Empty screen tile between two populated ones
    random_list(list, 11);
    send_tile(list);
    send_empty();
    random_list(list, 3);
    send_tile(list);

    // Pass-1 to pass-2 boundary and back-to-back surfels on one pixel
    list.delete();
    for (int i = 0; i < 6; i++)
      list.push_back(on_pixel(3, 3, 12000 + 40 * i));
    list.push_back(on_pixel(3, 3, 11990));
    send_tile(list);
    list.delete();
    list.push_back(on_pixel(4, 6, 300));
    send_tile(list);
    wait_idle();

    // Largest list at near-maximal weights
    reg_write(8'h04, 32'hFFF);
    list.delete();
    list.push_back(extreme(1000, 1));
    for (int i = 1; i < 512; i++)
      list.push_back(extreme(1000 + 4095, 1));
    send_tile(list);
    list.delete();
    for (int i = 0; i < 512; i++)
      list.push_back(extreme(60000 + ((i == 0) ? 0 : 4095), 0));
    list[0].col = '{0, 128, 255};
    send_tile(list);
    wait_idle();
    expect_reg(8'h0C, 32'd10);
  endtask

  task automatic test_boundary();
    surfel_t list [$];

    if (boundary_pins != TILES * (ACC_W + 4) || merge_gates == 0) begin
      fail($sformatf("%0d tile pins and %0d merge gates are bound, expected %0d pins",
                     boundary_pins, merge_gates, TILES * (ACC_W + 4)));
      return;
    end

    // Rail switched off and on behind ISO
    random_list(list, 12);
    send_tile(list);
    wait_idle();
    reg_write(8'h00, 32'h1);
    cycles(20);
    expect_status(32'h9);
    set_rail(0);
    while (pgood_level)
      @(tick);
    unknown_from = cyc + 1;
    cycles(30);
    expect_status(32'h8);
    set_rail(1);
    cycles(40);
    expect_status(32'h9);
    void'(post(OP_WRITE, 8'h00, 32'h0, 4'hF, 0));
    while (iso_core)
      @(tick);

    // The tile reset pin rises after edge iso_since + 8
    unknown_to = iso_since + 9;
    wait_ready();
    random_list(list, 12);
    list[0] = full_cover(range(100, 400));
    send_tile(list);
    wait_idle();

    // Rail lost in a flush, unknown once the clamps hold
    random_list(list, 20);
    list[19] = full_cover(9000);
    send_tile(list);
    wait_pixels(pixels_seen + 10 + $urandom_range(30, 0));
    set_rail(0);
    while (pgood_level)
      @(tick);
    unknown_from = pgood_since + 6;
    unknown_to   = 1 << 40;
    cycles(30);
    expect_status(32'hC);
    clear_binner();
    set_rail(1);
    cycles(40);
    expect_status(32'hD);
    void'(post(OP_WRITE, 8'h08, 32'h4, 4'hF, 0));
    while (rail_lost)
      @(tick);

    // The clear acts one edge after it lands
    unknown_to = lost_since + 10;
    wait_ready();
    random_list(list, 10);
    list[0] = full_cover(range(100, 400));
    send_tile(list);
    wait_idle();
    expect_status(32'h3);
  endtask

  task automatic test_random();
    surfel_t list [$];
    int tiles;
    tiles = 0;
    for (int t = 0; t < 30; t++) begin
      int n;
      case ($urandom_range(5, 0))
        0: n = 0;
        1: n = 1;
        2: n = range(40, 120);
        default: n = range(2, 30);
      endcase
      random_list(list, n);
      if ($urandom_range(3, 0) == 0)
        list[0] = full_cover(range(0, 60000));
      send_tile(list, ($urandom_range(3, 0) == 0) ? range(1, 20) : 0);
      tiles++;
      if ($urandom_range(2, 0) == 0)
        void'(post(OP_WRITE, 8'h04, 32'(range(0, 4095)), 4'h3, 0));
      if ($urandom_range(3, 0) == 0)
        void'(post(OP_READ, 0, 0, 0, 8'h0C));
    end
    wait_idle();
    expect_reg(8'h0C, 32'(tiles));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int     seed;
    real    limit_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    if (table_errors() != 0)
      fail("exponential table differs from its formula");

    boot(test_name != "power");

    case (test_name)
      "workload":  test_workload();
      "back2back": test_back2back();
      "power":     test_power();
      "resets":    test_resets();
      "crossings": test_crossings();
      "registers": test_registers();
      "edges":     test_edges();
      "random":    test_random();
      "boundary":  test_boundary();
      default:     fail({"unknown test ", test_name});
    endcase
    wait_idle();
    cycles(30);

    if (discarded > 0)
      $display("%0d beats discarded", discarded);
    $display("%0d screen tiles, %0d pixels, %0d transfers", tiles_done, pixels_seen, transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0 * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d", cyc);
    $finish;
  end

endmodule
