// Alphorn-MRG testbench

`timescale 1ns / 1ps

module alphorn_mrg_tb;
  import mrg_ref_model::*;

  // Run options
  string test_name = "workload";
  int seed = 1;
  int lanes = 8;
  real period_ns = 0.666667;
  real sns_period_ns = 40.0;
  real sns_phase_ns = 13.579;
  longint max_cycles = 120000;
  longint trace_from = -1;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sns_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;

  // Core ports
  logic [1:0]   hyp_valid = '0;
  wire  [1:0]   hyp_ready;
  logic [47:0]  hyp_data [2];
  logic         cmt_valid = 1'b0;
  wire          cmt_ready;
  logic         cmt_last = 1'b0;
  logic [127:0] cmt_data = '0;
  wire  [1:0]   lst_valid;
  logic [1:0]   lst_ready = '0;
  wire  [415:0] lst_data [2];
  logic         col_valid = 1'b0;
  wire          col_ready;
  logic         col_last = 1'b0;
  logic [63:0]  col_data = '0;

  // AXI4-Lite
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  // Sensor, test and pass-through
  wire          droop_alarm;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  logic         pix_n_valid = 1'b0;
  wire          pix_n_ready;
  logic [255:0] pix_n_data = '0;
  wire          pix_s_valid;
  logic         pix_s_ready = 1'b0;
  wire  [255:0] pix_s_data;

  alphorn_mrg dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .sns_clk       (sns_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .pix_rst_n     (pix_rst_n),
    .hyp0_valid    (hyp_valid[0]),
    .hyp0_ready    (hyp_ready[0]),
    .hyp0_data     (hyp_data[0]),
    .hyp1_valid    (hyp_valid[1]),
    .hyp1_ready    (hyp_ready[1]),
    .hyp1_data     (hyp_data[1]),
    .cmt_valid     (cmt_valid),
    .cmt_ready     (cmt_ready),
    .cmt_last      (cmt_last),
    .cmt_data      (cmt_data),
    .lst0_valid    (lst_valid[0]),
    .lst0_ready    (lst_ready[0]),
    .lst0_data     (lst_data[0]),
    .lst1_valid    (lst_valid[1]),
    .lst1_ready    (lst_ready[1]),
    .lst1_data     (lst_data[1]),
    .col_valid     (col_valid),
    .col_ready     (col_ready),
    .col_last      (col_last),
    .col_data      (col_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .droop_alarm   (droop_alarm),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_n_valid   (pix_n_valid),
    .pix_n_ready   (pix_n_ready),
    .pix_n_data    (pix_n_data),
    .pix_s_valid   (pix_s_valid),
    .pix_s_ready   (pix_s_ready),
    .pix_s_data    (pix_s_data)
  );

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PIC_SIZE = 12'h008;
  localparam logic [11:0] REG_SLICE = 12'h00C;
  localparam logic [11:0] REG_POC_CUR = 12'h010;
  localparam logic [11:0] REG_POC_COL = 12'h014;
  localparam logic [11:0] REG_POC_TARGET = 12'h018;
  localparam logic [11:0] REG_COL_REF_POC = 12'h020;
  localparam logic [11:0] REG_SENSOR_CTRL = 12'h040;
  localparam logic [11:0] REG_SENSOR_STATUS = 12'h044;
  localparam logic [11:0] REG_STATUS = 12'h048;
  localparam logic [11:0] REG_LIST_COUNT = 12'h04C;
  localparam logic [11:0] REG_REBUILD_COUNT = 12'h050;
  localparam logic [11:0] REG_COMMIT_COUNT = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4701;

  // Domains for the reset checks
  localparam int CORE = 0;
  localparam int AXI = 1;
  localparam int PIX = 2;

  // ---------------------------------------------------------------------------
  // Bookkeeping common to every part of the bench

  mrg_model model;
  int errors = 0;
  int messages = 0;
  longint cycle = -1;
  bit axi_edge = 0;
  event sample_ev;
  event drive_ev;
  event tick_ev;

  function void fail(string s);
    errors++;
    if (messages < 40) begin
      $display("ERROR bench: cycle %0d: %s", cycle, s);
    end else if (messages == 40) begin
      $display("ERROR bench: further messages suppressed");
    end
    messages++;
  endfunction

  function automatic bit tracing();
    return trace_from >= 0 && cycle >= trace_from;
  endfunction

  function void note(string s);
    $display("[%0d] %s", cycle, s);
  endfunction

  // Random numbers (xorshift, so both simulators see the same stimulus)
  localparam longint unsigned rng_start = 64'h2545_F491_4F6C_DD1D;
  longint unsigned rng = rng_start;
  bit following;
  string then_name;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo) begin
      return lo;
    end
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D ^ d * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks: axi_clk rises with every second clk edge; sns_clk is free running

  initial begin : core_clock
    real t;
    longint k;
    void'($value$plusargs("period_ns=%f", period_ns));
    k = 0;
    forever begin
      t = 2.0 + k * period_ns;
      #(t - 0.025 - $realtime);
      ->sample_ev;
      #(t - $realtime);
      clk = 1'b1;
      axi_clk = (k % 2 == 0);
      #(t + 0.040 - $realtime);
      ->drive_ev;
      #(t + period_ns / 2.0 - $realtime);
      clk = 1'b0;
      k++;
    end
  end

  longint sns_edges = 0;

  initial begin : sensor_clock
    real t;
    longint k;
    #1;
    k = 0;
    forever begin
      t = sns_phase_ns + k * sns_period_ns;
      #(t - $realtime);
      sns_clk = 1'b1;
      sns_edges++;
      #(t + sns_period_ns / 2.0 - $realtime);
      sns_clk = 1'b0;
      k++;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset tracking: ready and valid outputs are low from the instant a reset pin falls
  // until the domain leaves reset, two or three edges after the pin rises

  int rst_fall[3] = '{default: 0};
  int rst_rise[3] = '{default: 0};
  bit core_reset_pending = 0;

  // First access after a reset: presented from the first cycle, it must be accepted by
  // the fourth domain edge after the pin rose
  longint rise_cycle[4] = '{-1, -1, -1, -1};

  function automatic void first_access(int k, bit presented, bit taken, string name);
    int limit;
    if (rise_cycle[k] < 0) begin
      return;
    end
    limit = (k == AXI) ? 9 : 4;
    if (taken) begin
      rise_cycle[k] = -1;
    end else if (presented && cycle - rise_cycle[k] > limit) begin
      fail($sformatf("%s not accepted %0d cycles after its reset pin rose", name, cycle - rise_cycle[k]));
      rise_cycle[k] = -1;
    end else if (!presented && cycle - rise_cycle[k] > limit) begin
      rise_cycle[k] = -1;
    end
  endfunction

  function automatic bit pin_of(int d);
    case (d)
      CORE: return rst_n;
      AXI: return axi_rst_n;
      default: return pix_rst_n;
    endcase
  endfunction

  function automatic void track_reset(int d);
    if (pin_of(d) !== 1'b1) begin
      rst_fall[d]++;
      rst_rise[d] = 0;
    end else if (rst_fall[d] > 0) begin
      rst_rise[d]++;
      if (rst_rise[d] > 3) begin
        rst_fall[d] = 0;
        rst_rise[d] = 0;
      end
    end
  endfunction

  function automatic bit forced_low(int d);
    if (pin_of(d) !== 1'b1) begin
      return 1;
    end
    return rst_fall[d] >= 2 && rst_rise[d] >= 1 && rst_rise[d] <= 2;
  endfunction

  function automatic bit exempt(int d);
    return rst_fall[d] > 0;
  endfunction

  function automatic void expect_low(string name, logic v, string when);
    if (v !== 1'b0) begin
      fail($sformatf("%s is %b %s", name, v, when));
    end
  endfunction

  // Ready and valid outputs of one domain
  function automatic logic [5:0] ports_of(int d);
    case (d)
      CORE: return {lst_valid, col_ready, cmt_ready, hyp_ready};
      AXI: return {1'b0, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready};
      default: return {4'b0, pix_s_valid, pix_n_ready};
    endcase
  endfunction

  function automatic void expect_closed(int d, string when);
    case (d)
      CORE: begin
        expect_low("hyp0_ready", hyp_ready[0], when);
        expect_low("hyp1_ready", hyp_ready[1], when);
        expect_low("cmt_ready", cmt_ready, when);
        expect_low("col_ready", col_ready, when);
        expect_low("lst0_valid", lst_valid[0], when);
        expect_low("lst1_valid", lst_valid[1], when);
      end
      AXI: begin
        expect_low("s_axi_awready", s_axi_awready, when);
        expect_low("s_axi_wready", s_axi_wready, when);
        expect_low("s_axi_bvalid", s_axi_bvalid, when);
        expect_low("s_axi_arready", s_axi_arready, when);
        expect_low("s_axi_rvalid", s_axi_rvalid, when);
      end
      default: begin
        expect_low("pix_n_ready", pix_n_ready, when);
        expect_low("pix_s_valid", pix_s_valid, when);
      end
    endcase
  endfunction

  // Ready and valid outputs are registered, so they move only at clock edges; inputs are
  // driven 40 ps after the edge, where a combinational path would show. The one exception
  // is a reset pin, which closes its domain's ports the instant it falls.
  realtime last_edge = 0.0;
  int between_edges = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  // Judge a move 1 ps later, when every port gated by the same pin has settled
  task automatic moved_between_edges(int d);
    realtime moved;
    moved = $realtime;
    #0.001;
    if (moved <= 1.0 || moved == last_edge || between_edges >= 5) begin
      return;
    end
    if (pin_of(d) !== 1'b1 && ports_of(d) === '0) begin
      return;
    end
    between_edges++;
    fail($sformatf("a ready or valid output moved between clock edges at %0.3f ns", moved));
  endtask

  always @(hyp_ready or cmt_ready or col_ready or lst_valid) begin
    moved_between_edges(CORE);
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid) begin
    moved_between_edges(AXI);
  end

  always @(pix_n_ready or pix_s_valid) begin
    moved_between_edges(PIX);
  end

  // ---------------------------------------------------------------------------
  // Mode decision side: hypothesis ports, commit port, collocated port

  mrg_hyp hyp_q[2][$];
  mrg_hyp hyp_cur[2];
  int hyp_gap_pct = 0;
  bit md_avoid = 1;
  bit core_enable = 0;
  longint hyps_accepted = 0;
  int serial = 0;

  logic [127:0] cmt_q_data[$];
  bit cmt_q_last[$];
  bit cmt_presenting = 0;
  int cmt_gap_pct = 0;
  longint beats_accepted = 0;
  longint commits_sent = 0;
  longint last_beat_cycle = -1;
  longint cmt_wait_start = -1;
  longint cmt_wait_max = 0;

  // Requests and commit ends that the STATUS checks of test=lifecycle follow
  bit status_watching = 0;
  mrg_hyp status_hyps[$];
  longint status_commit_ends[$];

  int plan_x[$];
  int plan_y[$];
  mrg_colset col_cur;
  int col_set_index = 0;
  int col_record = 0;
  int col_next = 0;
  bit col_presenting = 0;
  bit col_enable = 0;
  int col_gap_pct = 0;
  int col_picture = 0;
  longint set_done_cycle[int];
  longint col_records = 0;
  rec_t col_override[int];

  int tag_pool[$];
  longint tag_ready[1024] = '{default: 0};

  // List sinks
  int lst_ready_pct[2] = '{100, 100};
  bit lst_hold[2] = '{default: 0};
  bit prev_lst_valid[2] = '{default: 0};
  bit prev_lst_taken[2] = '{default: 0};
  logic [415:0] prev_lst_data[2] = '{default: '0};
  longint lst_first[2] = '{default: 0};
  longint lists_port[2] = '{default: 0};
  longint window_start = -1;
  longint window_end = -1;
  longint window_lists = 0;
  longint window_idle[2] = '{default: 0};
  longint window_refused[2] = '{default: 0};

  // Motion for commits
  bit uniform_motion = 0;
  rec_t uniform_rec = '0;
  int intra_pct = 8;

  function automatic void tags_reset();
    tag_pool.delete();
    for (int t = 0; t < 1024; t++) begin
      tag_pool.push_back(t);
      tag_ready[t] = 0;
    end
  endfunction

  // Tags come back a few cycles after their hypothesis ends
  function automatic void recycle_tags();
    int t;
    while (model.ended_tags.size() > 0) begin
      t = model.ended_tags.pop_front();
      tag_ready[t] = cycle + 1;
      tag_pool.push_back(t);
    end
  endfunction

  // A tag is free again once no word of its last hypothesis waits at a list port
  function automatic bit tag_presented(int t);
    for (int p = 0; p < 2; p++) begin
      if (lst_valid[p] === 1'b1 && int'(lst_data[p][9:0]) == t) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic take_tag(output int t);
    forever begin
      for (int i = 0; i < tag_pool.size() && i < 8; i++) begin
        if (tag_ready[tag_pool[i]] <= cycle && !tag_presented(tag_pool[i])) begin
          t = tag_pool[i];
          tag_pool.delete(i);
          return;
        end
      end
      @(tick_ev);
    end
  endtask

  function automatic mrg_hyp make_hyp(int x, int y, int lw, int lh, logic [4:0] avail = 5'h1F);
    mrg_hyp h;
    h = new();
    h.x = x;
    h.y = y;
    h.lw = lw;
    h.lh = lh;
    h.avail = avail;
    h.qt = urange(0, 4);
    h.mtt = urange(0, 3);
    h.serial = serial++;
    h.tag = -1;
    return h;
  endfunction

  // Queue a hypothesis on a port (-1: the shorter queue)
  task automatic send_hyp(mrg_hyp h, int port = -1);
    int t;
    take_tag(t);
    h.tag = t;
    if (port < 0) begin
      port = (hyp_q[0].size() <= hyp_q[1].size()) ? 0 : 1;
    end
    hyp_q[port].push_back(h);
  endtask

  function automatic int queued_hyps();
    return hyp_q[0].size() + hyp_q[1].size();
  endfunction

  function automatic void beat_rect(logic [127:0] b, output int x, output int y, output int w, output int h);
    x = int'(b[16:12]);
    y = int'(b[21:17]);
    w = 1 << int'(b[24:22]);
    h = 1 << int'(b[27:25]);
  endfunction

  // The mode decision never presents a request inside a CU it is about to commit
  function automatic bit hyp_allowed(mrg_hyp h, int p);
    int others;
    int x;
    int y;
    int w;
    int hh;
    others = 0;
    if (hyp_cur[1 - p] != null) begin
      if (hyp_cur[1 - p].region() == h.region()) begin
        others = 1;
      end
    end
    if (model.live_in_region(h.region()) + others >= 16) begin
      return 0;
    end
    if (!md_avoid) begin
      return 1;
    end
    if (cmt_presenting) begin
      if (cmt_data[1:0] == 2'd2) begin
        return 0;
      end
      if (cmt_data[1:0] == 2'd0) begin
        beat_rect(cmt_data, x, y, w, hh);
        if (h.origin_in(x, y, w, hh)) begin
          return 0;
        end
      end
    end
    foreach (cmt_q_data[i]) begin
      if (cmt_q_data[i][1:0] == 2'd2) begin
        return 0;
      end
      if (cmt_q_data[i][1:0] == 2'd0) begin
        beat_rect(cmt_q_data[i], x, y, w, hh);
        if (h.origin_in(x, y, w, hh)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit beat_allowed(logic [127:0] b);
    int x;
    int y;
    int w;
    int h;
    if (!md_avoid) begin
      return 1;
    end
    if (b[1:0] == 2'd2) begin
      return hyp_cur[0] == null && hyp_cur[1] == null;
    end
    if (b[1:0] == 2'd0) begin
      beat_rect(b, x, y, w, h);
      for (int p = 0; p < 2; p++) begin
        if (hyp_cur[p] != null) begin
          if (hyp_cur[p].origin_in(x, y, w, h)) begin
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  // Commit beats
  function automatic logic [127:0] beat_cu(mrg_hyp h, rec_t r);
    logic [127:0] b;
    b = '0;
    b[1:0] = 2'd0;
    b[11:2] = 10'(h.slot);
    b[16:12] = 5'(h.x);
    b[21:17] = 5'(h.y);
    b[24:22] = 3'(h.lw);
    b[27:25] = 3'(h.lh);
    b[127:64] = r;
    return b;
  endfunction

  function automatic logic [127:0] beat_release(mrg_hyp h);
    logic [127:0] b;
    b = '0;
    b[1:0] = 2'd1;
    b[11:2] = 10'(h.slot);
    return b;
  endfunction

  function automatic logic [127:0] beat_ctu_end(int nx, int ny);
    logic [127:0] b;
    b = '0;
    b[1:0] = 2'd2;
    b[32:28] = 5'(nx);
    b[38:33] = 6'(ny);
    return b;
  endfunction

  function automatic void send_commit(logic [127:0] beats[$]);
    foreach (beats[i]) begin
      cmt_q_data.push_back(beats[i]);
      cmt_q_last.push_back(i == beats.size() - 1);
    end
  endfunction

  function automatic bit commit_idle();
    return cmt_q_data.size() == 0 && !cmt_presenting;
  endfunction

  // Motion records for commits
  function automatic rec_t random_motion(int range = 4095, int intra = -1);
    int dir;
    int r0;
    int r1;
    if (intra < 0) begin
      intra = intra_pct;
    end
    if (uniform_motion) begin
      return uniform_rec;
    end
    if (chance(intra)) begin
      return '0;
    end
    dir = model.cfg.slice_b ? urange(1, 3) : 1;
    r0 = urange(0, model.cfg.num_ref_l0 - 1);
    r1 = urange(0, model.cfg.num_ref_l1 - 1);
    return make_rec(dir, urange(-range, range), urange(-range, range), urange(-range, range),
                    urange(-range, range), r0, r1, (dir == 3) ? urange(0, 4) : 0, chance(25));
  endfunction

  // Collocated picture at 8x8 granularity
  function automatic rec_t col_motion(int gx8, int gy8);
    int unsigned h;
    int dir;
    int range;
    if (col_override.exists(gy8 * 1024 + gx8)) begin
      return col_override[gy8 * 1024 + gx8];
    end
    if (gx8 * 8 >= model.cfg.width || gy8 * 8 >= model.cfg.height) begin
      return '0;
    end
    h = mix(seed, col_picture, gx8, gy8);
    if (h % 7 == 0) begin
      return '0;
    end
    dir = 1 + int'((h >> 3) % 3);
    range = ((h >> 6) % 4 == 0) ? 4095 : 96;
    return make_rec(dir, int'(mix(h, 1, 0, 0) % (2 * range + 1)) - range,
                    int'(mix(h, 2, 0, 0) % (2 * range + 1)) - range,
                    int'(mix(h, 3, 0, 0) % (2 * range + 1)) - range,
                    int'(mix(h, 4, 0, 0) % (2 * range + 1)) - range,
                    int'((h >> 9) % 8), int'((h >> 12) % 8), int'((h >> 15) % 5), int'((h >> 18) % 2));
  endfunction

  function automatic mrg_colset make_set(int cx, int cy);
    mrg_colset s;
    s = new();
    for (int y8 = 0; y8 < 16; y8++) begin
      for (int x8 = 0; x8 < 16; x8++) begin
        s.r[y8 * 16 + x8] = col_motion(cx * 16 + x8, cy * 16 + y8);
        s.r[256 + y8 * 16 + x8] = col_motion((cx + 1) * 16 + x8, cy * 16 + y8);
      end
    end
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Pass-through source and sink

  class pix_beat;
    longint serial = 0;
    longint accepted = 0;
    bit empty_ahead = 0;
    bit may_lose = 0;
  endclass

  pix_beat pix_expect[$];
  longint pix_serial = 0;
  bit pix_presenting = 0;
  bit pix_enable = 0;
  int pix_valid_pct = 100;
  int pix_ready_pct = 100;
  longint pix_sent = 0;
  longint pix_received = 0;
  longint pix_lost = 0;
  bit prev_pix_valid = 0;
  bit prev_pix_taken = 0;
  logic [255:0] prev_pix_data = '0;
  longint pix_first = 0;
  longint pix_in_cycles = 0;
  longint pix_out_cycles = 0;

  function automatic logic [255:0] pix_word(longint s);
    logic [255:0] w;
    for (int i = 0; i < 8; i++) begin
      w[32 * i +: 32] = mix(32'(s), 32'(s >> 32), i, 7);
    end
    return w;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  class axi_req;
    bit write = 0;
    logic [11:0] addr = '0;
    logic [31:0] data = '0;
    logic [3:0] strb = '0;
    bit done = 0;
    bit aborted = 0;
    logic [31:0] rdata = '0;
    logic [1:0] resp = '0;
    longint rvalid_seen = -1;
  endclass

  axi_req axi_q[$];
  axi_req axi_cur;
  bit aw_open = 0;
  bit w_open = 0;
  bit b_open = 0;
  bit ar_open = 0;
  bit r_open = 0;
  int axi_ready_pct = 70;
  bit axi_bready_hold = 0;
  bit prev_bvalid = 0;
  bit prev_btaken = 0;
  logic [1:0] prev_bresp = '0;
  bit prev_rvalid = 0;
  bit prev_rtaken = 0;
  logic [33:0] prev_rword = '0;

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    axi_req r;
    r = new();
    r.write = 1;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    axi_q.push_back(r);
    while (!r.done && !r.aborted) begin
      @(tick_ev);
    end
    if (r.done && r.resp !== 2'b00) begin
      fail($sformatf("write to 0x%03h answered %b", addr, r.resp));
    end
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output bit ok);
    axi_req r;
    r = new();
    r.write = 0;
    r.addr = addr;
    axi_q.push_back(r);
    while (!r.done && !r.aborted) begin
      @(tick_ev);
    end
    data = r.rdata;
    ok = r.done;
    if (r.done && r.resp !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered %b", addr, r.resp));
    end
  endtask

  // Read a register and give the first edge at which the bench saw rvalid
  task automatic axi_read_seen(logic [11:0] addr, output logic [31:0] data, output bit ok, output longint seen);
    axi_req r;
    r = new();
    r.write = 0;
    r.addr = addr;
    axi_q.push_back(r);
    while (!r.done && !r.aborted) begin
      @(tick_ev);
    end
    data = r.rdata;
    ok = r.done;
    seen = r.rvalid_seen;
    if (r.done && r.resp !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered %b", addr, r.resp));
    end
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] v;
    bit ok;
    axi_read(addr, v, ok);
    if (!ok) begin
      fail($sformatf("read of 0x%03h aborted", addr));
    end else if ((v & mask) !== (value & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, v, value, mask));
    end
  endtask

  // Poll STATUS until the scale table is ready
  task automatic wait_scale_ready();
    logic [31:0] v;
    bit ok;
    int polls;
    polls = 0;
    do begin
      axi_read(REG_STATUS, v, ok);
      polls++;
      if (polls > 400) begin
        fail("scale table never became ready");
        break;
      end
    end while (v[0] !== 1'b1);
  endtask

  // Load a picture configuration into the core and wait for its scale table
  task automatic load_picture(mrg_config c);
    logic [31:0] reg_pic_size;
    logic [31:0] reg_slice;
    logic [31:0] reg_poc_cur;
    logic [31:0] reg_poc_col;
    logic [31:0] reg_poc_target;
    logic [31:0] reg_colref[8];
    reg_pic_size = {3'd0, 13'(c.height), 3'd0, 13'(c.width)};
    reg_slice = {20'd0, 4'(c.num_ref_l1), 4'(c.num_ref_l0), c.tmvp_enable, c.no_backward_pred,
                 c.col_from_l0, c.slice_b};
    reg_poc_cur = {16'd0, 16'(c.poc_cur)};
    reg_poc_col = {16'd0, 16'(c.poc_col)};
    reg_poc_target = {16'(c.poc_target[1]), 16'(c.poc_target[0])};
    for (int k = 0; k < 8; k++) begin
      reg_colref[k] = {16'(c.poc_colref[1][k]), 16'(c.poc_colref[0][k])};
    end
    axi_write(REG_PIC_SIZE, reg_pic_size);
    axi_write(REG_SLICE, reg_slice);
    axi_write(REG_POC_CUR, reg_poc_cur);
    axi_write(REG_POC_COL, reg_poc_col);
    axi_write(REG_POC_TARGET, reg_poc_target);
    for (int k = 0; k < 8; k++) begin
      axi_write(REG_COL_REF_POC + 12'(4 * k), reg_colref[k]);
    end
    axi_write(REG_CTRL, 32'd1);
    model.load_config(c.copy());
    repeat (40) @(tick_ev);
    wait_scale_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Sampling, just before each rising clk edge

  longint last_progress = 0;

  function automatic void sample_core();
    bit v;
    bit taken;
    int sidx;

    // Commit port; a request accepted at the same edge counts after the beat
    if (cmt_valid) begin
      if (cmt_wait_start < 0) begin
        cmt_wait_start = cycle;
      end
      if (cmt_ready === 1'b1) begin
        if (tracing()) begin
          $display("[%0d] beat kind %0d slot %0d rect %0d,%0d %0dx%0d last %0d", cycle, cmt_data[1:0],
                   cmt_data[11:2], cmt_data[16:12], cmt_data[21:17], 4 << cmt_data[24:22],
                   4 << cmt_data[27:25], cmt_last);
        end
        model.beat_accepted(cmt_data, cmt_last, cycle);
        last_beat_cycle = cycle;
        beats_accepted++;
        if (cmt_last) begin
          commits_sent++;
          if (status_watching) begin
            status_commit_ends.push_back(cycle);
          end
        end
        if (cycle - cmt_wait_start > cmt_wait_max) begin
          cmt_wait_max = cycle - cmt_wait_start;
        end
        cmt_wait_start = -1;
        cmt_presenting = 0;
        last_progress = cycle;
      end
    end

    // Hypothesis ports
    for (int p = 0; p < 2; p++) begin
      if (cycle >= window_start && cycle < window_end) begin
        if (!hyp_valid[p]) begin
          window_idle[p]++;
        end else if (hyp_ready[p] !== 1'b1) begin
          window_refused[p]++;
        end
      end
      if (hyp_valid[p] && hyp_ready[p] === 1'b1) begin
        model.hyp_accepted(hyp_cur[p], p, cycle);
        if (status_watching) begin
          status_hyps.push_back(hyp_cur[p]);
        end
        if (tracing()) begin
          $display("[%0d] hyp%0d %s", cycle, p, hyp_cur[p].describe());
        end
        hyps_accepted++;
        hyp_cur[p] = null;
        last_progress = cycle;
      end
    end

    first_access(CORE, hyp_valid[0], hyp_valid[0] && hyp_ready[0] === 1'b1, "hyp0 request");
    first_access(3, col_valid, col_valid && col_ready === 1'b1, "collocated record");

    // Collocated port: exactly one set ahead of the current CTU
    if (col_valid && col_ready === 1'b1) begin
      if (col_set_index > model.ctu.index + 1) begin
        fail($sformatf("collocated record of set %0d accepted while CTU %0d is current", col_set_index,
                       model.ctu.index));
      end
      col_record++;
      col_records++;
      col_presenting = 0;
      if (col_record == 512) begin
        set_done_cycle[col_set_index] = cycle;
        col_cur = null;
        col_record = 0;
      end
    end

    // List ports
    for (int p = 0; p < 2; p++) begin
      v = lst_valid[p] === 1'b1;
      if (!exempt(CORE) && lst_valid[p] !== 1'b0 && lst_valid[p] !== 1'b1) begin
        fail($sformatf("lst%0d_valid is unknown", p));
      end
      if (prev_lst_valid[p] && !prev_lst_taken[p] && !exempt(CORE)) begin
        if (!v) begin
          fail($sformatf("lst%0d withdrew a list (tag %0d) before it was taken", p, prev_lst_data[p][9:0]));
        end else if (lst_data[p] !== prev_lst_data[p]) begin
          fail($sformatf("lst%0d data changed while waiting for ready", p));
        end
      end
      if (v && (!prev_lst_valid[p] || prev_lst_taken[p])) begin
        lst_first[p] = cycle;
      end
      taken = v && lst_ready[p];
      if (taken) begin
        if (model.by_tag[lst_data[p][9:0]] != null) begin
          sidx = model.by_tag[lst_data[p][9:0]].ctu_index;
          if (!set_done_cycle.exists(sidx) || set_done_cycle[sidx] >= lst_first[p]) begin
            fail($sformatf("list for tag %0d before the collocated set of its CTU was complete",
                           lst_data[p][9:0]));
          end
        end
        if (tracing()) begin
          $display("[%0d] lst%0d tag %0d slot %0d count %0d rebuilt %0d seq %0d (presented from %0d)", cycle, p,
                   lst_data[p][9:0], lst_data[p][19:10], lst_data[p][27:20], lst_data[p][28],
                   lst_data[p][30:29], lst_first[p]);
        end
        model.list_seen(p, lst_data[p], lst_first[p], cycle);
        lists_port[p]++;
        last_progress = cycle;
        if (cycle >= window_start && cycle < window_end) begin
          window_lists++;
        end
      end
      if (v && !lst_ready[p]) begin
        model.note_stall();
      end
      prev_lst_valid[p] = v;
      prev_lst_taken[p] = taken;
      prev_lst_data[p] = lst_data[p];
    end
  endfunction

  function automatic void sample_pix();
    bit v;
    bit taken;
    pix_beat b;

    // South end first, so that a beat leaving in this cycle is not counted ahead
    v = pix_s_valid === 1'b1;
    if (prev_pix_valid && !prev_pix_taken && !exempt(PIX)) begin
      if (!v) begin
        fail("pix_s_valid dropped before the beat was taken");
      end else if (pix_s_data !== prev_pix_data) begin
        fail("pix_s_data changed while waiting for ready");
      end
    end
    if (v && (!prev_pix_valid || prev_pix_taken)) begin
      pix_first = cycle;
    end
    taken = v && pix_s_ready;
    if (taken) begin
      pix_out_cycles++;
      while (pix_expect.size() > 0) begin
        if (!pix_expect[0].may_lose || pix_s_data === pix_word(pix_expect[0].serial)) begin
          break;
        end
        void'(pix_expect.pop_front());
        pix_lost++;
      end
      if (pix_expect.size() == 0) begin
        fail("pass-through delivered a beat that was never sent");
      end else begin
        b = pix_expect.pop_front();
        if (pix_s_data !== pix_word(b.serial)) begin
          fail($sformatf("pass-through beat %0d lost or out of order", b.serial));
        end
        if (pix_first - b.accepted < 2) begin
          fail($sformatf("pass-through beat %0d out after %0d cycles", b.serial, pix_first - b.accepted));
        end
        if (b.empty_ahead && !b.may_lose && pix_first - b.accepted != 2) begin
          fail($sformatf("pass-through beat %0d through an empty path in %0d cycles", b.serial,
                         pix_first - b.accepted));
        end
        pix_received++;
      end
    end
    prev_pix_valid = v;
    prev_pix_taken = taken;
    prev_pix_data = pix_s_data;

    // North end
    first_access(PIX, pix_n_valid, pix_n_valid && pix_n_ready === 1'b1, "pass-through beat");
    if (pix_n_valid && pix_n_ready === 1'b1) begin
      b = new();
      b.serial = pix_serial;
      b.accepted = cycle;
      b.empty_ahead = pix_expect.size() == 0;
      b.may_lose = exempt(PIX);
      pix_expect.push_back(b);
      pix_serial++;
      pix_sent++;
      pix_in_cycles++;
      pix_presenting = 0;
    end
  endfunction

  function automatic void sample_axi();
    bit bv;
    bit rv;
    bv = s_axi_bvalid === 1'b1;
    rv = s_axi_rvalid === 1'b1;
    if (prev_bvalid && !prev_btaken && !exempt(AXI) && (!bv || s_axi_bresp !== prev_bresp)) begin
      fail("bvalid dropped or bresp changed before bready");
    end
    if (prev_rvalid && !prev_rtaken && !exempt(AXI) && (!rv || {s_axi_rresp, s_axi_rdata} !== prev_rword)) begin
      fail("rvalid dropped or rdata changed before rready");
    end
    first_access(AXI, s_axi_arvalid || s_axi_awvalid,
                 (s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_awvalid && s_axi_awready === 1'b1), "AXI access");
    if (bv && !exempt(AXI) && (axi_cur == null || !b_open || aw_open || w_open)) begin
      fail("bvalid high with no write outstanding");
    end
    if (rv && !exempt(AXI) && (axi_cur == null || !r_open || ar_open)) begin
      fail("rvalid high with no read outstanding");
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_open = 0;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      w_open = 0;
    end
    if (bv && s_axi_bready) begin
      if (axi_cur == null || !b_open || aw_open || w_open) begin
        fail("write response without a write");
      end else begin
        axi_cur.resp = s_axi_bresp;
        b_open = 0;
      end
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_open = 0;
    end
    if (rv && axi_cur != null && r_open) begin
      if (axi_cur.rvalid_seen < 0) begin
        axi_cur.rvalid_seen = cycle;
      end
    end
    if (rv && s_axi_rready) begin
      if (axi_cur == null || !r_open || ar_open) begin
        fail("read data without a read");
      end else begin
        axi_cur.rdata = s_axi_rdata;
        axi_cur.resp = s_axi_rresp;
        r_open = 0;
      end
    end
    prev_bvalid = bv;
    prev_btaken = bv && s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = rv;
    prev_rtaken = rv && s_axi_rready;
    prev_rword = {s_axi_rresp, s_axi_rdata};
    if (axi_cur != null && !aw_open && !w_open && !b_open && !ar_open && !r_open) begin
      axi_cur.done = 1;
      axi_cur = null;
    end
  endfunction

  function automatic void sample_all();
    cycle++;
    axi_edge = (cycle % 2 == 0);

    // Reset windows and forced-low outputs
    track_reset(CORE);
    track_reset(PIX);
    if (axi_edge) begin
      track_reset(AXI);
    end
    if (forced_low(CORE)) begin
      expect_closed(CORE, "while its domain is in reset");
    end
    if (forced_low(PIX)) begin
      expect_closed(PIX, "while its domain is in reset");
    end
    if (forced_low(AXI) && (axi_edge || axi_rst_n !== 1'b1)) begin
      expect_closed(AXI, "while its domain is in reset");
    end

    // The core forgets everything once its reset has taken hold
    if (rst_fall[CORE] == 3 && core_reset_pending) begin
      core_reset_pending = 0;
      model.reset();
      set_done_cycle.delete();
      tags_reset();
    end

    sample_core();
    sample_pix();
    if (axi_edge) begin
      sample_axi();
    end
    recycle_tags();

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Driving, just after each rising clk edge

  function automatic void drive_core();
    mrg_hyp h;

    // Hypotheses
    for (int p = 0; p < 2; p++) begin
      if (hyp_cur[p] == null) begin
        hyp_valid[p] = 1'b0;
        if (core_enable && hyp_q[p].size() > 0 && !chance(hyp_gap_pct)) begin
          h = hyp_q[p][0];
          if (hyp_allowed(h, p)) begin
            void'(hyp_q[p].pop_front());
            hyp_cur[p] = h;
            h.presented = 1;
            hyp_valid[p] = 1'b1;
            hyp_data[p] = h.pack();
          end
        end
      end
    end

    // Commit beats
    if (!cmt_presenting) begin
      cmt_valid = 1'b0;
      if (core_enable && cmt_q_data.size() > 0 && !chance(cmt_gap_pct) && beat_allowed(cmt_q_data[0])) begin
        cmt_data = cmt_q_data.pop_front();
        cmt_last = cmt_q_last.pop_front();
        cmt_valid = 1'b1;
        cmt_presenting = 1;
      end
    end

    // Collocated records
    if (!col_presenting) begin
      col_valid = 1'b0;
      if (core_enable && col_enable) begin
        if (col_cur == null && col_next < plan_x.size()) begin
          col_cur = make_set(plan_x[col_next], plan_y[col_next]);
          col_set_index = col_next;
          model.add_set(col_cur);
          col_next++;
          col_record = 0;
        end
        if (col_cur != null && !chance(col_gap_pct)) begin
          col_valid = 1'b1;
          col_data = col_cur.r[col_record];
          col_last = col_record == 511;
          col_presenting = 1;
        end
      end
    end

    // List sinks
    for (int p = 0; p < 2; p++) begin
      lst_ready[p] = !lst_hold[p] && chance(lst_ready_pct[p]);
    end
  endfunction

  function automatic void drive_pix();
    if (!pix_presenting) begin
      pix_n_valid = 1'b0;
      if (pix_enable && chance(pix_valid_pct)) begin
        pix_n_valid = 1'b1;
        pix_n_data = pix_word(pix_serial);
        pix_presenting = 1;
      end
    end
    pix_s_ready = chance(pix_ready_pct);
  endfunction

  function automatic void drive_axi();
    if (axi_rst_n !== 1'b1) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    if (axi_cur == null && axi_q.size() > 0) begin
      axi_cur = axi_q.pop_front();
      if (axi_cur.write) begin
        s_axi_awaddr = axi_cur.addr;
        s_axi_awprot = 3'(urange(0, 7));
        s_axi_wdata = axi_cur.data;
        s_axi_wstrb = axi_cur.strb;
        aw_open = 1;
        w_open = 1;
        b_open = 1;
      end else begin
        s_axi_araddr = axi_cur.addr;
        s_axi_arprot = 3'(urange(0, 7));
        ar_open = 1;
        r_open = 1;
      end
    end
    s_axi_awvalid = aw_open;
    s_axi_wvalid = w_open;
    s_axi_arvalid = ar_open;
    s_axi_bready = (b_open && !axi_bready_hold) ? chance(axi_ready_pct) : 1'b0;
    s_axi_rready = r_open ? chance(axi_ready_pct) : 1'b0;
  endfunction

  function automatic void drive_all();
    drive_core();
    drive_pix();
    if (axi_edge) begin
      drive_axi();
    end
  endfunction

  initial begin : cycle_loop
    forever begin
      @(sample_ev);
      sample_all();
      @(drive_ev);
      drive_all();
      ->tick_ev;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets, each asserted between clock edges

  function automatic void core_flush();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < hyp_q[p].size(); i++) begin
        hyp_q[p][i].ended = 1;
      end
      if (hyp_cur[p] != null) begin
        hyp_cur[p].ended = 1;
      end
      hyp_q[p].delete();
      hyp_cur[p] = null;
      hyp_valid[p] = 1'b0;
    end
    cmt_q_data.delete();
    cmt_q_last.delete();
    cmt_presenting = 0;
    cmt_valid = 1'b0;
    cmt_wait_start = -1;
    col_cur = null;
    col_presenting = 0;
    col_valid = 1'b0;
    col_next = 0;
    col_record = 0;
    plan_x.delete();
    plan_y.delete();
  endfunction

  // Check a domain's ports 5 ps after its reset pin fell and 5 ps before its next edge
  task automatic closed_after_fall(int d, string pin);
    realtime next_edge;
    next_edge = last_edge + period_ns;
    if (d == AXI && axi_clk === 1'b1) begin
      next_edge = next_edge + period_ns;
    end
    #0.005;
    expect_closed(d, $sformatf("5 ps after %s fell", pin));
    #(next_edge - 0.005 - $realtime);
    expect_closed(d, $sformatf("5 ps before the domain's next edge after %s fell", pin));
  endtask

  task automatic pulse_reset(int d, int cycles_low, real fraction = 0.37);
    int k;
    string pin;
    @(tick_ev);
    #(period_ns * fraction);
    pin = (d == CORE) ? "rst_n" : (d == AXI) ? "axi_rst_n" : "pix_rst_n";
    note($sformatf("%s falls %0.0f ps after the edge, %0d of its ready and valid outputs high", pin,
                   1000.0 * ($realtime - last_edge), $countones(ports_of(d))));
    fork
      closed_after_fall(d, pin);
    join_none
    case (d)
      CORE: begin
        rst_n = 1'b0;
        core_enable = 0;
        core_flush();
        core_reset_pending = 1;
      end
      AXI: begin
        axi_rst_n = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        if (axi_cur != null) begin
          axi_cur.aborted = 1;
          axi_cur = null;
        end
        while (axi_q.size() > 0) begin
          axi_q[0].aborted = 1;
          void'(axi_q.pop_front());
        end
        aw_open = 0;
        w_open = 0;
        b_open = 0;
        ar_open = 0;
        r_open = 0;
      end
      default: begin
        pix_rst_n = 1'b0;
        foreach (pix_expect[i]) begin
          pix_expect[i].may_lose = 1;
        end
      end
    endcase
    k = (d == AXI) ? 2 * cycles_low : cycles_low;
    repeat (k) @(tick_ev);
    #(period_ns * (1.0 - fraction) * 0.5);
    case (d)
      CORE: begin
        rst_n = 1'b1;
        core_enable = 1;
        rise_cycle[CORE] = cycle;
        rise_cycle[3] = cycle;
      end
      AXI: begin
        axi_rst_n = 1'b1;
        rise_cycle[AXI] = cycle;
      end
      default: begin
        pix_rst_n = 1'b1;
        rise_cycle[PIX] = cycle;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int n);
    repeat (n) @(tick_ev);
  endtask

  function automatic bit hyps_have_lists(mrg_hyp hs[$]);
    foreach (hs[i]) begin
      if (!hs[i].ended && (!hs[i].accepted || hs[i].lists == 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_lists(mrg_hyp hs[$], int timeout = 8000, string what = "lists");
    longint start;
    start = cycle;
    while (!hyps_have_lists(hs)) begin
      if (cycle - start > timeout) begin
        fail($sformatf("no progress waiting for %s", what));
        foreach (hs[i]) begin
          if (!hs[i].ended && hs[i].lists == 0) begin
            fail($sformatf("  waiting for %s accepted=%0d", hs[i].describe(), hs[i].accepted));
            break;
          end
        end
        finish_run();
      end
      @(tick_ev);
    end
  endtask

  task automatic wait_commits(int timeout = 8000);
    longint start;
    start = cycle;
    while (!commit_idle()) begin
      if (cycle - start > timeout) begin
        fail("commit port stuck");
        finish_run();
      end
      @(tick_ev);
    end
  endtask

  // Every live hypothesis has its lists and rebuilds, and the ports are empty
  function automatic bit core_settled();
    if (queued_hyps() > 0 || hyp_cur[0] != null || hyp_cur[1] != null || !commit_idle()) begin
      return 0;
    end
    foreach (model.live[i]) begin
      if (model.live[i].lists == 0 || model.live[i].pending() > 0) begin
        return 0;
      end
    end
    return lst_valid === 2'b00;
  endfunction

  // Name every live hypothesis whose final list has not come
  function automatic void report_owed();
    int shown;
    shown = 0;
    foreach (model.live[i]) begin
      if (model.owes_final(model.live[i])) begin
        shown++;
        if (shown <= 8) begin
          fail($sformatf("  %s", model.owed(model.live[i])));
        end
      end
    end
    if (shown > 8) begin
      fail($sformatf("  and %0d more live hypotheses without their final list", shown - 8));
    end
  endfunction

  task automatic wait_settled(int quiet = 40, int timeout = 8000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < quiet) begin
      calm = core_settled() ? calm + 1 : 0;
      if (cycle - start > timeout) begin
        fail("core never settled");
        report_owed();
        finish_run();
      end
      @(tick_ev);
    end
  endtask

  // ---------------------------------------------------------------------------
  // CTU sequencing

  function automatic void plan_ctu(int x, int y);
    plan_x.push_back(x);
    plan_y.push_back(y);
  endfunction

  task automatic end_ctu();
    int k;
    logic [127:0] beats[$];
    k = model.ctu.index + 1;
    if (k >= plan_x.size()) begin
      fail("bench: CTU plan too short");
      return;
    end
    wait_commits();
    beats.push_back(beat_ctu_end(plan_x[k], plan_y[k]));
    send_commit(beats);
    wait_commits();
  endtask

  // Commit CUs of live hypotheses (disjoint rectangles), one commit
  task automatic commit_cus(mrg_hyp winners[$], int range = 4095);
    logic [127:0] beats[$];
    foreach (winners[i]) begin
      beats.push_back(beat_cu(winners[i], random_motion(range)));
    end
    send_commit(beats);
  endtask

  // Cover the CTU with the given CUs, get their lists and commit them in order
  task automatic partition_ctu(int style, int per_commit = 4);
    mrg_hyp hs[$];
    mrg_hyp group[$];
    int rx;
    int ry;
    for (int r = 0; r < 64; r++) begin
      rx = r % 8;
      ry = r / 8;
      if (style == 1 && ry == 7 && rx == 7) begin
        for (int j = 0; j < 2; j++) begin
          for (int i = 0; i < 4; i++) begin
            hs.push_back(make_hyp(28 + i, 28 + 2 * j, 0, 1));
          end
        end
      end else if (style == 1 && ry == 7) begin
        for (int i = 0; i < 4; i++) begin
          hs.push_back(make_hyp(4 * rx + i, 28, 0, 2));
        end
      end else if (style == 1 && rx == 7) begin
        for (int i = 0; i < 4; i++) begin
          hs.push_back(make_hyp(28, 4 * ry + i, 2, 0));
        end
      end else begin
        hs.push_back(make_hyp(4 * rx, 4 * ry, 2, 2));
      end
    end
    foreach (hs[i]) begin
      send_hyp(hs[i]);
    end
    wait_lists(hs, 20000, "partition lists");
    foreach (hs[i]) begin
      group.push_back(hs[i]);
      if (group.size() == per_commit || i == hs.size() - 1) begin
        commit_cus(group);
        group.delete();
      end
    end
    wait_commits();
  endtask

  // ---------------------------------------------------------------------------
  // Waves: groups of hypotheses in one 16x16 region, committed together

  class wave_t;
    int region = 0;
    bit quiet = 0;
    bit split = 0;
    longint hold_until = -1;
    mrg_hyp hyps[$];
    mrg_hyp origin8;
    mrg_hyp whole;
    mrg_hyp quarters[$];
  endclass

  // Shapes of a region with their origin at the region's top-left corner
  int origin_lw[8] = '{2, 2, 1, 1, 2, 0, 1, 0};
  int origin_lh[8] = '{2, 1, 2, 1, 0, 2, 0, 1};

  // Waves are sent in reverse raster order of regions. Their CUs keep every neighbour
  // that a commit can write in younger regions, so a commit only ever makes older
  // hypotheses (which already have their lists) depend on it: quiet waves sit at the
  // region's corner and commit its top-left 8x8, other waves keep to the top two rows and
  // commit the top 16x8 or its two 8x8 halves.
  function automatic wave_t make_wave(int region, bit quiet, int size);
    wave_t w;
    mrg_hyp h;
    int x0;
    int y0;
    int lw;
    int lh;
    int x;
    int y;
    w = new();
    w.region = region;
    w.quiet = quiet;
    x0 = 4 * (region % 8);
    y0 = 4 * (region / 8);
    if (quiet) begin
      w.origin8 = make_hyp(x0, y0, 1, 1);
      w.hyps.push_back(w.origin8);
      while (w.hyps.size() < size) begin
        lw = urange(0, 1);
        lh = (lw == 0) ? 1 : urange(0, 1);
        w.hyps.push_back(make_hyp(x0, y0, lw, lh, chance(85) ? 5'h1F : 5'(rnd())));
      end
    end else begin
      w.whole = make_hyp(x0, y0, 2, 1);
      w.hyps.push_back(w.whole);
      if (chance(50)) begin
        for (int q = 0; q < 2; q++) begin
          h = make_hyp(x0 + 2 * q, y0, 1, 1);
          w.quarters.push_back(h);
          w.hyps.push_back(h);
        end
        w.split = chance(50);
      end
      while (w.hyps.size() < size) begin
        lw = urange(0, 2);
        lh = urange(0, 1);
        y = y0 + urange(0, 1);
        if (lw + lh == 0 || (y > y0 && lw == 2)) begin
          continue;
        end
        x = x0 + urange(0, 4 - (1 << lw) - ((y > y0) ? 1 : 0));
        if (y + (1 << lh) > y0 + 3) begin
          continue;
        end
        w.hyps.push_back(make_hyp(x, y, lw, lh, chance(85) ? 5'h1F : 5'(rnd())));
      end
    end
    return w;
  endfunction

  function automatic bit wave_ready(wave_t w);
    foreach (w.hyps[i]) begin
      if (!w.hyps[i].ended && (!w.hyps[i].accepted || w.hyps[i].lists == 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Commit a finished wave; returns 0 to wait while a hypothesis that would depend
  // on it has no list yet, so that no list in flight is made stale
  function automatic bit commit_wave(wave_t w);
    mrg_hyp winners[$];
    logic [127:0] beats[$];
    mrg_hyp h;
    if (w.quiet) begin
      winners.push_back(w.origin8);
    end else if (w.split) begin
      winners = w.quarters;
    end else begin
      winners.push_back(w.whole);
    end
    foreach (model.live[i]) begin
      h = model.live[i];
      if (h.region() != w.region && (h.lists == 0 || h.pending() > 0)) begin
        foreach (winners[k]) begin
          if (h.depends_on(winners[k].x, winners[k].y, winners[k].w(), winners[k].h())) begin
            return 0;
          end
        end
      end
    end
    foreach (winners[i]) begin
      if (winners[i].ended) begin
        return 1;
      end
      beats.push_back(beat_cu(winners[i], random_motion()));
    end
    send_commit(beats);
    return 1;
  endfunction

  int waves_done = 0;
  int hold_pct = 25;
  bit waves_stop = 0;
  int waves_running = 0;

  // Keep up to target waves in flight over the allowed regions until stop_cycle
  task automatic run_waves(longint stop_cycle, int target, int quiet_pct, bit allowed[64],
                           int min_size = 8, int max_size = 16);
    wave_t active[$];
    wave_t w;
    int order[$];
    int next;
    int r;
    bit busy[64];
    bit found;
    last_progress = cycle;
    for (int i = 63; i >= 0; i--) begin
      if (allowed[i]) begin
        order.push_back(i);
      end
    end
    next = 0;
    waves_running++;
    forever begin
      for (int i = active.size() - 1; i >= 0; i--) begin
        // Some waves wait before their commit, so that the next region's commit finds
        // them live and they get rebuilt
        if (wave_ready(active[i]) && active[i].hold_until < 0) begin
          active[i].hold_until = cycle + (chance(hold_pct) ? 60 : 0);
        end
        if (wave_ready(active[i]) && cycle >= active[i].hold_until && cmt_q_data.size() < 8) begin
          if (commit_wave(active[i])) begin
            busy[active[i].region] = 0;
            active.delete(i);
            waves_done++;
          end
        end
      end
      while (cycle < stop_cycle && !waves_stop && active.size() < target && queued_hyps() < 48 && tag_pool.size() > 40) begin
        found = 0;
        for (int k = 0; k < order.size(); k++) begin
          r = order[(next + k) % order.size()];
          if (!busy[r] && model.live_in_region(r) == 0) begin
            next = (next + k + 1) % order.size();
            found = 1;
            break;
          end
        end
        if (!found) begin
          break;
        end
        w = make_wave(r, chance(quiet_pct), urange(min_size, max_size));
        busy[r] = 1;
        active.push_back(w);
        foreach (w.hyps[i]) begin
          send_hyp(w.hyps[i], i % 2);
        end
      end
      if ((cycle >= stop_cycle || waves_stop) && active.size() == 0) begin
        break;
      end
      if (cycle - last_progress > 5000) begin
        fail("no progress in the wave engine");
        finish_run();
      end
      @(tick_ev);
    end
    waves_running--;
  endtask

  // ---------------------------------------------------------------------------
  // Run end

  bit finished = 0;
  string figures[$];

  function automatic void figure(string name, string value);
    figures.push_back($sformatf("FIGURE %s %s", name, value));
  endfunction

  // Runs whose commits do not wait for the lists of their dependants measure no rebuild time
  bit time_rebuilds = 1;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    model.final_check();
    $display("lists %0d (rebuilt %0d; %0d on lst0, %0d on lst1), hypotheses %0d, commits %0d, pass-through beats %0d",
             model.lists_total, model.lists_rebuilt, lists_port[0], lists_port[1], hyps_accepted, commits_sent,
             pix_received);
    $display("longest wait of a commit beat for cmt_ready: %0d cycles, collocated records %0d, sets complete %0d",
             cmt_wait_max, col_records, set_done_cycle.size());
    $display("lists with records newer than their commit count: %0d", model.newer_matches);
    $display("candidates checked: spatial %0d temporal %0d history %0d pairwise %0d zero %0d",
             model.source_count[SRC_SPATIAL], model.source_count[SRC_TEMPORAL],
             model.source_count[SRC_HISTORY], model.source_count[SRC_PAIRWISE], model.source_count[SRC_ZERO]);
    $display("rebuilds timed: %0d uncontended (longest %0d cycles), %0d contended", model.rebuild_samples,
             model.rebuild_max, model.contended_samples);
    if (model.rebuild_samples > 0 && time_rebuilds) begin
      figure("rebuild_cycles", $sformatf("%0d", model.rebuild_max));
    end
    foreach (figures[i]) begin
      $display("%s", figures[i]);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d scoreboard errors", errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  // ---------------------------------------------------------------------------
  // Test utilities

  function automatic mrg_config picture(int width, int height);
    mrg_config c;
    c = new();
    c.width = width;
    c.height = height;
    c.compute_scale();
    return c;
  endfunction

  function automatic void all_regions(output bit allowed[64]);
    foreach (allowed[i]) begin
      allowed[i] = 1;
    end
  endfunction

  // Random CU inside the CTU; large ones have a side of 32 samples or more
  function automatic mrg_hyp random_hyp(int large_pct);
    int lw;
    int lh;
    int x;
    int y;
    do begin
      if (chance(large_pct)) begin
        lw = urange(2, 5);
        lh = urange(2, 5);
        if (lw < 3 && lh < 3) begin
          lw = 3;
        end
      end else begin
        lw = urange(0, 2);
        lh = urange(0, 2);
      end
    end while (lw + lh == 0);
    if (chance(70)) begin
      x = urange(0, 32 / (1 << lw) - 1) * (1 << lw);
      y = urange(0, 32 / (1 << lh) - 1) * (1 << lh);
    end else begin
      x = urange(0, 32 - (1 << lw));
      y = urange(0, 32 - (1 << lh));
    end
    return make_hyp(x, y, lw, lh, chance(80) ? 5'h1F : 5'(rnd()));
  endfunction

  function automatic int queued_in_region(int r);
    int n;
    n = 0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < hyp_q[p].size(); i++) begin
        if (hyp_q[p][i].region() == r) begin
          n++;
        end
      end
      if (hyp_cur[p] != null) begin
        if (hyp_cur[p].region() == r) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  // Send n random hypotheses that keep every region within its 16 slots
  task automatic send_random(int n, int large_pct, ref mrg_hyp hs[$]);
    mrg_hyp h;
    int tries;
    for (int i = 0; i < n; i++) begin
      tries = 0;
      do begin
        h = random_hyp(large_pct);
        tries++;
      end while (model.live_in_region(h.region()) + queued_in_region(h.region()) >= 16 && tries < 50);
      if (tries >= 50) begin
        continue;
      end
      send_hyp(h);
      hs.push_back(h);
    end
  endtask

  function automatic bit rects_overlap(mrg_hyp a, mrg_hyp b);
    return a.x < b.x + b.w() && b.x < a.x + a.w() && a.y < b.y + b.h() && b.y < a.y + a.h();
  endfunction

  // Commit some live CUs with disjoint rectangles, sometimes with releases and
  // reserved beats in the same commit
  task automatic random_commits(int count, int releases);
    mrg_hyp pool[$];
    mrg_hyp winners[$];
    mrg_hyp released[$];
    logic [127:0] beats[$];
    logic [127:0] reserved;
    bit ok;
    foreach (model.live[i]) begin
      if (model.live[i].slot >= 0 && model.live[i].lists > 0) begin
        pool.push_back(model.live[i]);
      end
    end
    pool.shuffle();
    foreach (pool[i]) begin
      if (winners.size() >= count) begin
        break;
      end
      ok = 1;
      foreach (winners[j]) begin
        if (rects_overlap(pool[i], winners[j])) begin
          ok = 0;
        end
      end
      if (ok) begin
        winners.push_back(pool[i]);
      end
    end
    foreach (pool[i]) begin
      if (released.size() >= releases) begin
        break;
      end
      ok = 1;
      foreach (winners[j]) begin
        if (pool[i] == winners[j] || pool[i].origin_in(winners[j].x, winners[j].y, winners[j].w(), winners[j].h())) begin
          ok = 0;
        end
      end
      if (ok) begin
        released.push_back(pool[i]);
      end
    end
    reserved = '0;
    reserved[1:0] = 2'd3;
    reserved[127:64] = 64'(rnd());
    foreach (winners[i]) begin
      beats.push_back(beat_cu(winners[i], random_motion()));
      if (chance(15)) begin
        beats.push_back(reserved);
      end
    end
    if (beats.size() > 0) begin
      if (chance(20)) begin
        beats.push_back(reserved);
      end
      send_commit(beats);
    end
    beats.delete();
    foreach (released[i]) begin
      beats.push_back(beat_release(released[i]));
    end
    if (beats.size() > 0) begin
      send_commit(beats);
    end
    wait_commits();
  endtask

  // ---------------------------------------------------------------------------
  // test=workload: a split-tree search of each CTU, with the winning partition
  // committed in coding order while the search goes on

  // Rectangles are packed as {lh, lw, y, x} in 4-sample units
  function automatic int rect_key(int x, int y, int lw, int lh);
    return x | (y << 5) | (lw << 10) | (lh << 13);
  endfunction

  function automatic void rect_of(int key, output int x, output int y, output int w, output int h);
    x = key & 31;
    y = (key >> 5) & 31;
    w = 1 << ((key >> 10) & 7);
    h = 1 << ((key >> 13) & 7);
  endfunction

  function automatic bit keys_overlap(int a, int b);
    int ax;
    int ay;
    int aw;
    int ah;
    int bx;
    int by;
    int bw;
    int bh;
    rect_of(a, ax, ay, aw, ah);
    rect_of(b, bx, by, bw, bh);
    return ax < bx + bw && bx < ax + aw && ay < by + bh && by < ay + ah;
  endfunction

  // Children of a split in coding order (0 binary horizontal, 1 binary vertical, 2 ternary
  // horizontal, 3 ternary vertical, 4 quad), none where VVC forbids the split. The rules are
  // those of an inter slice: multi-type depth up to 3, no ternary split of a 128-sample side,
  // no binary split that cuts a 64x64 pipeline unit across, quad splits down to 8x8, no 4x4 CU.
  function automatic void split_children(int key, int mtt, int split, ref int children[$]);
    int x;
    int y;
    int w;
    int h;
    int lw;
    int lh;
    rect_of(key, x, y, w, h);
    lw = $clog2(w);
    lh = $clog2(h);
    children.delete();
    case (split)
      0: begin
        if (mtt < 3 && lh >= 1 && !(lw == 5 && lh <= 4) && lw + lh > 1) begin
          children.push_back(rect_key(x, y, lw, lh - 1));
          children.push_back(rect_key(x, y + h / 2, lw, lh - 1));
        end
      end
      1: begin
        if (mtt < 3 && lw >= 1 && !(lh == 5 && lw <= 4) && lw + lh > 1) begin
          children.push_back(rect_key(x, y, lw - 1, lh));
          children.push_back(rect_key(x + w / 2, y, lw - 1, lh));
        end
      end
      2: begin
        if (mtt < 3 && lw <= 4 && lh >= 2 && lh <= 4 && lw + lh > 2) begin
          children.push_back(rect_key(x, y, lw, lh - 2));
          children.push_back(rect_key(x, y + h / 4, lw, lh - 1));
          children.push_back(rect_key(x, y + 3 * h / 4, lw, lh - 2));
        end
      end
      3: begin
        if (mtt < 3 && lh <= 4 && lw >= 2 && lw <= 4 && lw + lh > 2) begin
          children.push_back(rect_key(x, y, lw - 2, lh));
          children.push_back(rect_key(x + w / 4, y, lw - 1, lh));
          children.push_back(rect_key(x + 3 * w / 4, y, lw - 2, lh));
        end
      end
      default: begin
        if (mtt == 0 && lw == lh && lw >= 2) begin
          children.push_back(rect_key(x, y, lw - 1, lh - 1));
          children.push_back(rect_key(x + w / 2, y, lw - 1, lh - 1));
          children.push_back(rect_key(x, y + h / 2, lw - 1, lh - 1));
          children.push_back(rect_key(x + w / 2, y + h / 2, lw - 1, lh - 1));
        end
      end
    endcase
  endfunction

  // A node of the search with the rectangles coded before it
  class tree_node;
    int key;
    int qt;
    int mtt;
    int coded[$];
  endclass

  // Candidate CUs of a CTU in search order, each once with the depths and the coded
  // neighbours of the first path that reaches it
  int tree_key[$];
  int tree_qt[$];
  int tree_mtt[$];
  logic [4:0] tree_avail[$];

  function automatic bit coded_at(int px, int py, int coded[$]);
    int x;
    int y;
    int w;
    int h;
    if (py >= 32) begin
      return 0;
    end
    if (py < 0 || px < 0) begin
      return 1;
    end
    if (px >= 32) begin
      return 0;
    end
    foreach (coded[i]) begin
      rect_of(coded[i], x, y, w, h);
      if (px >= x && px < x + w && py >= y && py < y + h) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Walk the tree depth first as an encoder searches it: the CU itself, then the binary and
  // ternary splits, then the quad split
  function automatic void build_tree();
    tree_node stack[$];
    tree_node n;
    tree_node c;
    bit visited[int];
    bit listed[int];
    int children[$];
    int x;
    int y;
    int w;
    int h;
    int px[5];
    int py[5];
    logic [4:0] avail;
    n = new();
    n.key = rect_key(0, 0, 5, 5);
    stack.push_back(n);
    while (stack.size() > 0) begin
      n = stack.pop_back();
      if (visited.exists(n.key | (n.mtt << 16))) begin
        continue;
      end
      visited[n.key | (n.mtt << 16)] = 1;

      // List the CU on its first visit
      if (!listed.exists(n.key)) begin
        listed[n.key] = 1;
        rect_of(n.key, x, y, w, h);
        px = '{x + w - 1, x - 1, x + w, x - 1, x - 1};
        py = '{y - 1, y + h - 1, y - 1, y + h, y - 1};
        for (int k = 0; k < 5; k++) begin
          avail[k] = coded_at(px[k], py[k], n.coded);
        end
        tree_key.push_back(n.key);
        tree_qt.push_back(n.qt);
        tree_mtt.push_back(n.mtt);
        tree_avail.push_back(avail);
      end

      // Push the splits so that they come off the stack in search order
      for (int split = 4; split >= 0; split--) begin
        split_children(n.key, n.mtt, split, children);
        for (int i = children.size() - 1; i >= 0; i--) begin
          c = new();
          c.key = children[i];
          c.qt = n.qt + ((split == 4) ? 1 : 0);
          c.mtt = (split == 4) ? 0 : n.mtt + 1;
          c.coded = n.coded;
          for (int j = 0; j < i; j++) begin
            c.coded.push_back(children[j]);
          end
          stack.push_back(c);
        end
      end
    end
  endfunction

  // Winning partition of a CTU in coding order, drawn from the same splits; larger nodes
  // are kept whole less often
  function automatic void draw_partition(ref int winners[$]);
    int stack_key[$];
    int stack_mtt[$];
    int key;
    int mtt;
    int x;
    int y;
    int w;
    int h;
    int area;
    int keep_pct;
    int options[$];
    int children[$];
    int split;
    winners.delete();
    stack_key.push_back(rect_key(0, 0, 5, 5));
    stack_mtt.push_back(0);
    while (stack_key.size() > 0) begin
      key = stack_key.pop_back();
      mtt = stack_mtt.pop_back();
      rect_of(key, x, y, w, h);
      area = w * h;
      keep_pct = (area >= 256) ? 4 : (area >= 128) ? 10 : (area >= 64) ? 20 : (area >= 16) ? 35 : (area >= 8) ? 50 : 65;
      options.delete();
      for (int s = 0; s < 5; s++) begin
        split_children(key, mtt, s, children);
        if (children.size() > 0) begin
          options.push_back(s);
        end
      end
      if (options.size() == 0 || chance(keep_pct)) begin
        winners.push_back(key);
        continue;
      end
      split = options[urange(0, options.size() - 1)];
      if (options[options.size() - 1] == 4 && chance(50)) begin
        split = 4;
      end
      split_children(key, mtt, split, children);
      for (int i = children.size() - 1; i >= 0; i--) begin
        stack_key.push_back(children[i]);
        stack_mtt.push_back((split == 4) ? 0 : mtt + 1);
      end
    end
  endfunction

  // State of the CTU being searched
  mrg_hyp search_hyp[$];
  bit search_sent[$];
  bit search_winner[$];
  int search_low = 0;
  int winner_index[$];
  int overlap_start[$];
  int overlap_count[$];
  int overlap_list[$];
  int next_winner = 0;
  int group_size = 0;
  int hold_keys[$];
  bit release_sent[1024];
  int tag_index[1024];
  longint window_sent = 0;
  longint window_spread = 0;
  int search_commits = 0;
  int search_releases = 0;
  bit search_waits_listed = 1;

  function automatic bit spread_cu(mrg_hyp h);
    return h.lw > 2 || h.lh > 2 || (h.x % 4) + h.w() > 4 || (h.y % 4) + h.h() > 4;
  endfunction

  function automatic bit evaluated(mrg_hyp h);
    return h.accepted && h.lists > 0 && h.pending() == 0;
  endfunction

  // New hypotheses for every candidate, the winners and who overlaps each of them
  function automatic void start_search();
    int winners[$];
    int index_of[int];
    mrg_hyp h;
    int x;
    int y;
    int w;
    int hh;
    search_hyp.delete();
    search_sent.delete();
    search_winner.delete();
    foreach (tree_key[i]) begin
      rect_of(tree_key[i], x, y, w, hh);
      h = make_hyp(x, y, $clog2(w), $clog2(hh), tree_avail[i]);
      h.qt = tree_qt[i];
      h.mtt = tree_mtt[i];
      search_hyp.push_back(h);
      search_sent.push_back(0);
      search_winner.push_back(0);
      index_of[tree_key[i]] = i;
    end
    search_low = 0;

    draw_partition(winners);
    winner_index.delete();
    overlap_start.delete();
    overlap_count.delete();
    overlap_list.delete();
    foreach (winners[j]) begin
      winner_index.push_back(index_of[winners[j]]);
      search_winner[index_of[winners[j]]] = 1;
      overlap_start.push_back(overlap_list.size());
      foreach (tree_key[i]) begin
        if (keys_overlap(winners[j], tree_key[i])) begin
          overlap_list.push_back(i);
        end
      end
      overlap_count.push_back(overlap_list.size() - overlap_start[j]);
    end
    next_winner = 0;
    group_size = 0;
    hold_keys.delete();
  endfunction

  // A winner can go once every candidate that overlaps it has been searched
  function automatic bit winner_ready(int j);
    mrg_hyp c;
    int i;
    if (!evaluated(search_hyp[winner_index[j]])) begin
      return 0;
    end
    for (int k = 0; k < overlap_count[j]; k++) begin
      i = overlap_list[overlap_start[j] + k];
      c = search_hyp[i];
      if (!search_sent[i] || (!c.ended && !evaluated(c))) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit ends_in_group(mrg_hyp h);
    int x;
    int y;
    int w;
    int hh;
    foreach (hold_keys[k]) begin
      rect_of(hold_keys[k], x, y, w, hh);
      if (h.x < x + w && x < h.x + h.w() && h.y < y + hh && y < h.y + h.h()) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit depends_on_group(mrg_hyp h);
    int x;
    int y;
    int w;
    int hh;
    foreach (hold_keys[k]) begin
      rect_of(hold_keys[k], x, y, w, hh);
      if (h.depends_on(x, y, w, hh)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The commit waits while a hypothesis that it would make a dependant has no final list yet,
  // so that every rebuild is timed against a list that is already out
  function automatic bit dependants_listed();
    foreach (model.live[i]) begin
      if (!ends_in_group(model.live[i]) && depends_on_group(model.live[i]) && !evaluated(model.live[i])) begin
        return 0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      foreach (hyp_q[p][i]) begin
        if (depends_on_group(hyp_q[p][i])) begin
          return 0;
        end
      end
      if (hyp_cur[p] != null) begin
        if (depends_on_group(hyp_cur[p])) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Commit the next winners in coding order, releasing what overlaps them from outside
  function automatic void search_commit();
    logic [127:0] beats[$];
    mrg_hyp c;
    mrg_hyp w;
    int i;
    if (next_winner >= winner_index.size() || !commit_idle()) begin
      return;
    end
    if (group_size == 0) begin
      if (!winner_ready(next_winner)) begin
        return;
      end
      group_size = 1;
      hold_keys.push_back(tree_key[winner_index[next_winner]]);
      while (group_size < 3 && next_winner + group_size < winner_index.size() && chance(50)) begin
        if (!winner_ready(next_winner + group_size)) begin
          break;
        end
        hold_keys.push_back(tree_key[winner_index[next_winner + group_size]]);
        group_size++;
      end
    end
    if (search_waits_listed && !dependants_listed()) begin
      return;
    end

    // Release beats first, so that no released hypothesis counts as a dependant
    for (int j = next_winner; j < next_winner + group_size; j++) begin
      for (int k = 0; k < overlap_count[j]; k++) begin
        i = overlap_list[overlap_start[j] + k];
        c = search_hyp[i];
        if (c.ended || release_sent[c.tag] || search_winner[i]) begin
          continue;
        end
        if (!origin_in_group(c)) begin
          beats.push_back(beat_release(c));
          release_sent[c.tag] = 1;
          search_releases++;
        end
      end
    end
    for (int j = next_winner; j < next_winner + group_size; j++) begin
      w = search_hyp[winner_index[j]];
      beats.push_back(beat_cu(w, random_motion()));
    end
    send_commit(beats);
    search_commits++;
    next_winner += group_size;
    group_size = 0;
    hold_keys.delete();
  endfunction

  function automatic bit origin_in_group(mrg_hyp h);
    int x;
    int y;
    int w;
    int hh;
    foreach (hold_keys[k]) begin
      rect_of(hold_keys[k], x, y, w, hh);
      if (h.origin_in(x, y, w, hh)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Full regions drop the candidates of theirs that have lost already, eight at a time
  function automatic void release_losers(bit [63:0] full);
    logic [127:0] beats[$];
    mrg_hyp h;
    if (full == '0 || !commit_idle()) begin
      return;
    end
    foreach (model.live[i]) begin
      h = model.live[i];
      if (beats.size() < 8 && full[h.region()] && evaluated(h) && !release_sent[h.tag] &&
          !search_winner[tag_index[h.tag]]) begin
        beats.push_back(beat_release(h));
        release_sent[h.tag] = 1;
        search_releases++;
      end
    end
    if (beats.size() > 0) begin
      send_commit(beats);
    end
  endfunction

  // Send the next candidates in search order, passing over those whose region is full
  task automatic search_send(output bit [63:0] full);
    mrg_hyp h;
    int r;
    full = '0;

    // Mark every full region when the tags run out, so that their losers are released
    if (tag_pool.size() <= 40) begin
      for (int r = 0; r < 64; r++) begin
        full[r] = model.live_in_region(r) + queued_in_region(r) >= 16;
      end
    end

    for (int i = search_low; i < search_hyp.size() && i < search_low + 256; i++) begin
      if (queued_hyps() >= 8 || tag_pool.size() <= 40) begin
        break;
      end
      if (search_sent[i]) begin
        continue;
      end
      h = search_hyp[i];
      r = h.region();
      if (full[r] || model.live_in_region(r) + queued_in_region(r) >= 16) begin
        full[r] = 1;
        continue;
      end
      if (group_size > 0 && depends_on_group(h)) begin
        continue;
      end
      send_hyp(h);
      release_sent[h.tag] = 0;
      tag_index[h.tag] = i;
      search_sent[i] = 1;
      if (cycle >= window_start && cycle < window_end) begin
        window_sent++;
        if (spread_cu(h)) begin
          window_spread++;
        end
      end
    end
    while (search_low < search_hyp.size() && search_sent[search_low]) begin
      search_low++;
    end
  endtask

  // Search one CTU until its last winner is committed or the stop cycle comes
  task automatic search_ctu(longint stop_cycle);
    bit [63:0] full;
    start_search();
    note($sformatf("searching CTU (%0d,%0d): %0d candidates, %0d winners", model.ctu.ctu_x, model.ctu.ctu_y,
                   search_hyp.size(), winner_index.size()));
    last_progress = cycle;
    while (next_winner < winner_index.size() && cycle < stop_cycle) begin
      search_send(full);
      search_commit();
      release_losers(full);
      if (cycle - last_progress > 5000) begin
        fail("no progress in the split-tree search");
        report_owed();
        finish_run();
      end
      @(tick_ev);
    end
  endtask

  task automatic test_workload();
    longint t0;
    real rate;
    load_picture(picture(384, 384));
    for (int k = 0; k < 9; k++) begin
      plan_ctu(k % 3, k / 3);
    end
    col_enable = 1;
    build_tree();

    // Row above, left CTU and history tables
    for (int k = 0; k < 4; k++) begin
      note($sformatf("setting up CTU (%0d,%0d)", plan_x[k], plan_y[k]));
      partition_ctu(1);
      end_ctu();
    end

    // Sustained phase: uniform motion first, varied motion later
    note("sustained phase from CTU (1,1)");
    if (model.ctu.hist.size() != 5) begin
      fail($sformatf("history table holds %0d records at the sustained phase", model.ctu.hist.size()));
    end
    t0 = cycle;
    window_start = t0 + 1000;
    window_end = window_start + 4000;
    uniform_motion = 1;
    uniform_rec = make_rec(3, 37, -12, -90, 5, 0, 0, 2, 0);
    fork
      begin
        while (cycle < window_start + 2000) begin
          @(tick_ev);
        end
        uniform_motion = 0;
        note("varied motion");
      end
    join_none
    while (cycle < window_end + 200 && model.ctu.index + 2 < plan_x.size()) begin
      search_ctu(window_end + 200);
      if (cycle < window_end + 200) begin
        wait_commits();
        end_ctu();
      end
    end
    rate = 100.0 * window_lists / (4000.0 * lanes / 8.0);
    note($sformatf("%0d lists in the 4000-cycle window, %0d commits, %0d releases", window_lists, search_commits,
                   search_releases));
    note($sformatf("requests sent in the window: %0d, %0.1f%% with a side over 16 samples or crossing a region edge",
                   window_sent, 100.0 * window_spread / ((window_sent > 0) ? window_sent : 1)));
    note($sformatf("request ports in the window: idle %0d and %0d cycles, refused %0d and %0d cycles",
                   window_idle[0], window_idle[1], window_refused[0], window_refused[1]));
    figure("list_rate_pct", $sformatf("%0.1f", rate));
    note("snapshot reads per list and row-bus occupancy are internal and not measured at the ports");
    wait_commits();
    wait_settled();
    end_ctu();
    wait_cycles(50);
  endtask

  // ---------------------------------------------------------------------------
  // test=partitions: the split-tree search of test=workload over several CTUs, each with
  // its own drawn partition, and commits that do not wait for the lists of their dependants

  task automatic test_partitions();
    int ctus;
    ctus = 3;
    void'($value$plusargs("ctus=%d", ctus));
    if (!$test$plusargs("max_cycles=")) begin
      max_cycles = 20000 + 16000 * ctus;
    end
    load_picture(picture(384, 384));
    for (int k = 0; k <= ctus; k++) begin
      plan_ctu(k % 3, (k / 3) % 3);
    end
    col_enable = 1;
    build_tree();

    // Let rebuilds overlap the searches of later commits
    search_waits_listed = 0;
    time_rebuilds = 0;

    for (int k = 0; k < ctus; k++) begin
      search_ctu(max_cycles);
      note($sformatf("CTU %0d searched: %0d commits, %0d releases so far", k, search_commits, search_releases));
      wait_commits();
      wait_settled(200, 12000);
      end_ctu();
    end
    wait_cycles(50);
  endtask

  // ---------------------------------------------------------------------------
  // test=random_commits: random requests of every shape, commits and releases of listed
  // hypotheses while the requests go on, list ports always ready

  task automatic test_random_commits();
    mrg_hyp hs[$];
    int rounds;
    int large_pct;
    int most_requests;
    int longest_gap;
    rounds = 240;
    large_pct = 40;
    most_requests = 20;
    longest_gap = 60;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("large_pct=%d", large_pct));
    void'($value$plusargs("most_requests=%d", most_requests));
    void'($value$plusargs("longest_gap=%d", longest_gap));
    if (!following) begin
      load_picture(picture(256, 256));
    end
    for (int k = 0; k <= rounds / 24 + 1; k++) begin
      plan_ctu(k % 2, (k / 2) % 2);
    end
    col_enable = 1;
    time_rebuilds = 0;

    for (int r = 0; r < rounds; r++) begin
      hs.delete();
      send_random(urange(4, most_requests), large_pct, hs);
      wait_cycles(urange(4, longest_gap));
      random_commits(urange(1, 4), urange(0, 4));

      // Check every final list before the CTU ends them
      if (r % 24 == 23) begin
        wait_settled(200, 12000);
        end_ctu();
        note($sformatf("round %0d: %0d lists, %0d commits", r + 1, model.lists_total, commits_sent));
      end
    end
    wait_settled(200, 12000);
    end_ctu();
    wait_cycles(50);
  endtask

  // ---------------------------------------------------------------------------
  // test=rebuild: commits against every lane phase under load, and after all
  // lists of the CTU are out

  mrg_hyp targets[$];

  // Keep background waves away from the directed area
  function automatic void rebuild_regions(int wx[$], int wy[$], int ww[$], int wh[$], output bit allowed[64]);
    int x0;
    int y0;
    int px[5];
    int py[5];
    bit clash;
    for (int r = 0; r < 64; r++) begin
      x0 = 4 * (r % 8);
      y0 = 4 * (r / 8);
      clash = 0;
      foreach (wx[i]) begin
        // Footprint of a wave at the region's origin
        for (int x = x0 - 1; x <= x0 + 4; x++) begin
          if (x >= wx[i] && x < wx[i] + ww[i] && y0 - 1 >= wy[i] && y0 - 1 < wy[i] + wh[i]) begin
            clash = 1;
          end
        end
        for (int y = y0 - 1; y <= y0 + 4; y++) begin
          if (x0 - 1 >= wx[i] && x0 - 1 < wx[i] + ww[i] && y >= wy[i] && y < wy[i] + wh[i]) begin
            clash = 1;
          end
        end
        if (wx[i] >= x0 && wx[i] < x0 + 4 && wy[i] >= y0 && wy[i] < y0 + 4) begin
          clash = 1;
        end
      end
      foreach (targets[i]) begin
        targets[i].positions(px, py);
        for (int k = 0; k < 5; k++) begin
          if (px[k] >= x0 && px[k] < x0 + 2 && py[k] >= y0 && py[k] < y0 + 2) begin
            clash = 1;
          end
        end
        if (targets[i].region() == r) begin
          clash = 1;
        end
      end
      allowed[r] = !clash;
    end
  endfunction

  // Commit a winner next to the target and wait for the target's rebuilt list; the winner
  // was sent earlier so that its own list is normally already out
  task automatic rebuild_once(mrg_hyp target, mrg_hyp w, int phase);
    mrg_hyp one[$];
    logic [127:0] beats[$];
    longint start;
    one.push_back(w);
    wait_lists(one, 8000, "the winner's list");
    if (phase >= 0) begin
      while (cycle % 8 != phase) begin
        @(tick_ev);
      end
    end
    beats.push_back(beat_cu(w, random_motion(2000, 0)));
    send_commit(beats);
    wait_commits();
    start = cycle;
    while (target.pending() > 0) begin
      if (cycle - start > 5000) begin
        fail($sformatf("no rebuild for %s", target.describe()));
        finish_run();
      end
      @(tick_ev);
    end
    if (model.last_contended) begin
      note($sformatf("rebuild of %s after %0d cycles, contended", target.describe(), model.last_latency));
    end else begin
      note($sformatf("rebuild of %s after %0d cycles", target.describe(), model.last_latency));
    end
  endtask

  // A series of commits next to one target, cycling through the winner shapes given;
  // each winner is sent as soon as the previous one of its shape has been committed
  task automatic rebuild_series(mrg_hyp target, int wx[$], int wy[$], int wlw[$], int wlh[$], int count,
                                bit phased, bit idle);
    mrg_hyp winners[$];
    int n;
    n = wx.size();
    for (int k = 0; k < count && k < n; k++) begin
      winners.push_back(make_hyp(wx[k], wy[k], wlw[k], wlh[k]));
      if (!idle) begin
        send_hyp(winners[k]);
      end
    end
    for (int k = 0; k < count; k++) begin
      if (idle) begin
        wait_settled(100);
        send_hyp(winners[k]);
        wait_lists(winners[k:k]);
        wait_settled(60);
      end
      rebuild_once(target, winners[k], phased ? k % 8 : -1);
      if (k + n < count) begin
        winners.push_back(make_hyp(wx[k % n], wy[k % n], wlw[k % n], wlh[k % n]));
        if (!idle) begin
          send_hyp(winners[k + n]);
        end
      end
    end
  endtask

  task automatic test_rebuild();
    mrg_hyp h1;
    mrg_hyp h2;
    mrg_hyp first[$];
    int wx[$];
    int wy[$];
    int wlw[$];
    int wlh[$];
    int ww[$];
    int wh[$];
    bit allowed[64];

    // Two targets with C0 unusable and a bi-predicted C1 that needs scaling
    h1 = make_hyp(24, 30, 1, 1);
    h2 = make_hyp(16, 24, 2, 2);
    targets.push_back(h1);
    targets.push_back(h2);
    col_override[15 * 1024 + 12] = make_rec(3, 301, -77, -1000, 460, 1, 2, 0, 0);
    col_override[14 * 1024 + 10] = '0;
    col_override[13 * 1024 + 9] = make_rec(3, -2222, 999, 17, -4000, 2, 1, 0, 1);

    // Winners next to each target (A1, A1, B1, B2 of h1; A1, B1, B2 of h2)
    wx = '{23, 22, 25, 23, 15, 19, 14};
    wy = '{30, 31, 28, 28, 26, 22, 23};
    wlw = '{0, 1, 0, 0, 0, 0, 1};
    wlh = '{1, 0, 1, 1, 1, 1, 0};
    foreach (wx[i]) begin
      ww.push_back(1 << wlw[i]);
      wh.push_back(1 << wlh[i]);
    end
    rebuild_regions(wx, wy, ww, wh, allowed);

    plan_ctu(0, 0);
    plan_ctu(1, 0);
    col_enable = 1;
    send_hyp(h1);
    send_hyp(h2);
    first.push_back(h1);
    first.push_back(h2);
    wait_lists(first);

    // Full load from quiet waves elsewhere
    fork
      run_waves(64'h7FFF_FFFF_FFFF, 40, 100, allowed, 12, 16);
    join_none
    wait_cycles(600);
    note("commits against every lane phase under load");
    rebuild_series(h1, wx[0:3], wy[0:3], wlw[0:3], wlh[0:3], 16, 1, 0);
    rebuild_series(h2, wx[4:6], wy[4:6], wlw[4:6], wlh[4:6], 6, 1, 0);

    // Every list of the CTU is out before each commit
    waves_stop = 1;
    while (waves_running > 0) begin
      @(tick_ev);
    end
    wait_settled();
    note("commits after all lists are out");
    rebuild_series(h1, wx[0:3], wy[0:3], wlw[0:3], wlh[0:3], 2, 0, 1);
    rebuild_series(h2, wx[4:6], wy[4:6], wlw[4:6], wlh[4:6], 2, 0, 1);
    wait_settled();
    end_ctu();
    wait_cycles(50);
  endtask

  // ---------------------------------------------------------------------------
  // test=passthrough

  task automatic test_passthrough();
    longint in0;
    longint out0;
    longint sent0;
    longint lost0;
    pix_enable = 1;

    // Random back-pressure
    note("random back-pressure");
    pix_valid_pct = 70;
    pix_ready_pct = 60;
    wait_cycles(1500);

    // Full rate
    note("full rate");
    pix_valid_pct = 100;
    pix_ready_pct = 100;
    wait_cycles(10);
    in0 = pix_in_cycles;
    out0 = pix_out_cycles;
    wait_cycles(400);
    if (pix_in_cycles - in0 != 400 || pix_out_cycles - out0 != 400) begin
      fail($sformatf("pass-through moved %0d in and %0d out in 400 cycles at full rate",
                     pix_in_cycles - in0, pix_out_cycles - out0));
    end

    // Bursts of back-pressure
    for (int k = 0; k < 10; k++) begin
      pix_ready_pct = 0;
      wait_cycles(urange(1, 20));
      pix_ready_pct = 100;
      wait_cycles(urange(1, 20));
    end

    // Pass-through reset alone, mid-stream
    note("pix_rst_n alone");
    pix_valid_pct = 85;
    pix_ready_pct = 75;
    wait_cycles(37);
    fork
      axi_expect(REG_ID, ID_VALUE);
    join_none
    pulse_reset(PIX, 6);
    wait_cycles(300);

    // Core reset alone with the south end stalled: the stations keep their beats
    note("rst_n alone with pix_s_ready low");
    pix_valid_pct = 100;
    pix_ready_pct = 0;
    wait_cycles(20);
    sent0 = pix_sent;
    lost0 = pix_lost;
    if (pix_n_ready !== 1'b0) begin
      fail("stations not full after 20 stalled cycles");
    end
    note($sformatf("%0d beats in the stations at the core reset", pix_expect.size()));
    pulse_reset(CORE, 8);
    wait_cycles(12);
    pix_valid_pct = 0;
    pix_enable = 0;
    pix_ready_pct = 100;
    wait_cycles(20);
    if (pix_expect.size() != 0 || pix_lost != lost0) begin
      fail($sformatf("%0d beats missing after a core reset", pix_expect.size() + pix_lost - lost0));
    end
    pix_enable = 1;
    pix_valid_pct = 60;
    pix_ready_pct = 60;
    wait_cycles(200);
    pix_enable = 0;
    pix_ready_pct = 100;
    wait_cycles(20);
    if (pix_expect.size() != 0) begin
      fail("beats left in the pass-through");
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=resets

  bit axi_bg_stop = 0;

  task automatic axi_background();
    logic [31:0] v;
    bit ok;
    while (!axi_bg_stop) begin
      axi_read(REG_ID, v, ok);
      if (ok && v !== ID_VALUE) begin
        fail($sformatf("ID reads 0x%08h during background traffic", v));
      end
      repeat (urange(0, 6)) @(tick_ev);
    end
  endtask

  task automatic check_register_defaults();
    axi_expect(REG_ID, ID_VALUE);
    axi_expect(REG_CTRL, 32'd0);
    axi_expect(REG_PIC_SIZE, {3'd0, 13'd1080, 3'd0, 13'd1920}, 32'h1FFF_1FFF);
    axi_expect(REG_SLICE, 32'h119, 32'hFFF);
    axi_expect(REG_POC_CUR, 32'd8, 32'hFFFF);
    axi_expect(REG_POC_COL, 32'd16, 32'hFFFF);
    axi_expect(REG_POC_TARGET, {16'd12, 16'd4});
    for (int k = 0; k < 8; k++) begin
      axi_expect(REG_COL_REF_POC + 12'(4 * k), {16'(20 + 4 * k), 16'(12 - 4 * k)});
    end
    axi_expect(REG_SENSOR_CTRL, 32'd0, 32'h3F01);
  endtask

  task automatic test_resets();
    longint start;
    mrg_config c;
    bit allowed[64];
    mrg_hyp first[$];
    logic [127:0] beats[$];
    logic [31:0] v;
    bit ok;

    // Non-default picture in the core, traffic in all three domains
    c = picture(1920, 1080);
    c.poc_cur = 21;
    c.poc_target[0] = 13;
    c.poc_target[1] = 30;
    c.num_ref_l0 = 3;
    c.num_ref_l1 = 2;
    c.col_from_l0 = 1;
    c.compute_scale();
    load_picture(c);
    plan_ctu(0, 0);
    plan_ctu(1, 0);
    col_enable = 1;
    lst_ready_pct = '{80, 70};
    pix_enable = 1;
    pix_valid_pct = 80;
    pix_ready_pct = 80;
    all_regions(allowed);
    fork
      axi_background();
      run_waves(64'h7FFF_FFFF_FFFF, 24, 50, allowed, 8, 12);
    join_none
    wait_cycles(500);

    // Pass-through reset alone
    note("pix_rst_n alone");
    pulse_reset(PIX, 5, 0.2);
    wait_cycles(300);

    // AXI reset alone, with the sensor enabled and a trim applied; the core keeps its picture
    note("axi_rst_n alone");
    axi_bg_stop = 1;
    wait_cycles(40);
    axi_write(REG_SENSOR_CTRL, 32'h2A00);
    axi_write(REG_SENSOR_CTRL, 32'h2A01);
    axi_bg_stop = 0;
    fork
      axi_background();
    join_none
    wait_cycles(57);
    pulse_reset(AXI, 6, 0.61);
    axi_bg_stop = 1;
    axi_expect(REG_ID, ID_VALUE);
    check_register_defaults();
    droop_read(v);
    if (v[16] !== 1'b0) begin
      fail($sformatf("SENSOR_STATUS 0x%08h shows a valid code after the AXI reset", v));
    end
    wait_cycles(400);

    // AXI reset while a write response waits for bready
    note("axi_rst_n with a write response pending");
    axi_bready_hold = 1;
    fork
      axi_write(REG_SENSOR_CTRL, 32'h1100);
    join_none
    start = cycle;
    while (s_axi_bvalid !== 1'b1 && cycle - start < 100) begin
      @(tick_ev);
    end
    if (s_axi_bvalid !== 1'b1) begin
      fail("no write response to hold across the AXI reset");
    end
    wait_cycles(6);
    pulse_reset(AXI, 5, 0.3);
    axi_bready_hold = 0;
    wait_cycles(24);
    axi_expect(REG_SENSOR_CTRL, 32'd0, 32'h3F01);
    axi_write(REG_SENSOR_CTRL, 32'h0700);
    axi_expect(REG_SENSOR_CTRL, 32'h0700, 32'h3F01);
    axi_write(REG_SENSOR_CTRL, 32'h0000);
    droop_read(v);
    wait_cycles(100);

    // Core reset alone, with lists, requests and commits in flight
    note("rst_n alone");
    waves_stop = 1;
    wait_cycles(20);
    fork
      begin
        wait_cycles(6);
        axi_read(REG_STATUS, v, ok);
        if (ok && v[1] !== 1'b1) begin
          fail($sformatf("STATUS 0x%08h does not show the core in reset", v));
        end
      end
    join_none
    pulse_reset(CORE, 30);

    // Accesses in the first cycle after the reset: a reserved commit beat, the
    // collocated set and a request; the core is back on the reset picture
    plan_ctu(0, 0);
    plan_ctu(1, 0);
    beats.push_back('0);
    beats[0][1:0] = 2'd3;
    send_commit(beats);
    first.push_back(make_hyp(8, 8, 1, 2));
    send_hyp(first[0]);
    wait_scale_ready();
    while (waves_running > 0) begin
      @(tick_ev);
    end
    wait_lists(first);
    axi_expect(REG_STATUS, 32'd0, 32'h2);
    waves_stop = 0;
    fork
      run_waves(cycle + 700, 24, 50, allowed, 8, 12);
    join_none
    wait_cycles(100);
    while (waves_running > 0) begin
      @(tick_ev);
    end
    pix_enable = 0;
    pix_ready_pct = 100;
    lst_ready_pct = '{100, 100};
    wait_settled();
    if (pix_expect.size() != 0) begin
      fail("beats left in the pass-through");
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=axi_sensor

  int sensor_seed = 1;
  int droop_period = 0;
  int droop_width = 1;
  int lfsr_index[int];
  int sensor_last_index = -1;
  longint sensor_enable_edges = -1;
  int sensor_codes_seen = 0;
  bit droop_expected = 0;
  int droop_left = 0;
  longint droop_checks = 0;

  function automatic logic [9:0] lfsr_next(logic [9:0] s);
    return {s[8:0], s[9] ^ s[6]};
  endfunction

  function automatic void sensor_prepare();
    logic [9:0] s;
    s = 10'(sensor_seed);
    if (s == 0) begin
      s = 1;
    end
    for (int i = 0; i < 1023; i++) begin
      s = lfsr_next(s);
      if (!lfsr_index.exists(int'(s))) begin
        lfsr_index[int'(s)] = i;
      end
    end
  endfunction

  // Every captured code is one the sensor presented, in order
  function automatic void sensor_check(logic [9:0] code);
    int k;
    longint bound;
    if (!lfsr_index.exists(int'(code))) begin
      fail($sformatf("sensor code 0x%03h was never presented", code));
      return;
    end
    k = lfsr_index[int'(code)];
    bound = (sns_edges - sensor_enable_edges) / 8 + 1;
    if (k < sensor_last_index || k > bound) begin
      fail($sformatf("sensor code 0x%03h is code %0d of the sequence, expected %0d to %0d", code, k,
                     sensor_last_index, bound));
    end
    if (k != sensor_last_index) begin
      sensor_codes_seen++;
    end
    sensor_last_index = k;
  endfunction

  // Droop alarm follows the sensor pin without a clock
  initial begin : droop_monitor
    longint edges;
    #2;
    void'($value$plusargs("sensor_droop_period=%d", droop_period));
    void'($value$plusargs("sensor_droop_width=%d", droop_width));
    edges = 0;
    forever begin
      @(posedge sns_clk);
      edges++;
      if (droop_period > 0 && edges % droop_period == 0) begin
        droop_left = droop_width;
      end
      if (droop_left > 0) begin
        droop_expected = 1;
        droop_left--;
      end else begin
        droop_expected = 0;
      end
      #(sns_period_ns / 2.0);
      if (droop_alarm !== droop_expected) begin
        fail($sformatf("droop_alarm %b, sensor droop %b", droop_alarm, droop_expected));
      end
      droop_checks++;
    end
  end

  // Droop status: checked whenever the alarm pin stayed put from 10 ns before the read to its end
  realtime droop_changed = 0.0;
  int droop_status_checks[2] = '{0, 0};

  always @(droop_alarm) begin
    droop_changed = $realtime;
  end

  task automatic droop_read(output logic [31:0] v);
    realtime start;
    logic level;
    bit ok;
    start = $realtime;
    level = droop_alarm;
    axi_read(REG_SENSOR_STATUS, v, ok);
    if (!ok || droop_changed > start - 10.0 || droop_alarm !== level || $isunknown(level)) begin
      return;
    end
    droop_status_checks[level]++;
    if (v[17] !== level) begin
      fail($sformatf("SENSOR_STATUS 0x%08h shows droop %b while the alarm is %b", v, v[17], level));
    end
  endtask

  task automatic test_axi_sensor();
    logic [31:0] v;
    logic [31:0] image[int];
    logic [31:0] mask[int];
    logic [11:0] addrs[$];
    logic [11:0] a;
    logic [31:0] d;
    logic [3:0] s;
    bit ok;
    mrg_config c;
    bit allowed[64];
    longint start;
    bit trim_moved;
    bit disabled_once;

    void'($value$plusargs("sensor_seed=%d", sensor_seed));
    sensor_prepare();

    // Identity, defaults and unmapped addresses
    note("register map");
    check_register_defaults();
    wait_scale_ready();
    axi_expect(REG_STATUS, 32'd1, 32'h07FF_0003);
    axi_expect(REG_SENSOR_STATUS, 32'd0, 32'h1_0000);
    axi_expect(REG_LIST_COUNT, 32'd0);
    axi_expect(REG_REBUILD_COUNT, 32'd0);
    axi_expect(REG_COMMIT_COUNT, 32'd0);
    axi_expect(12'h01C, 32'd0);
    axi_expect(12'h058, 32'd0);
    axi_expect(12'h100, 32'd0);
    axi_expect(12'hFFC, 32'd0);
    axi_write(12'h100, 32'hFFFF_FFFF);
    axi_expect(12'h100, 32'd0);
    axi_write(REG_ID, 32'h1234_5678);
    axi_expect(REG_ID, ID_VALUE);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_expect(REG_CTRL, 32'd0);

    // Strobed writes to every read-write register
    note("strobes");
    image[REG_PIC_SIZE] = {3'd0, 13'd1080, 3'd0, 13'd1920};
    mask[REG_PIC_SIZE] = 32'h1FFF_1FFF;
    image[REG_SLICE] = 32'h119;
    mask[REG_SLICE] = 32'h0000_0FFF;
    image[REG_POC_CUR] = 32'd8;
    mask[REG_POC_CUR] = 32'h0000_FFFF;
    image[REG_POC_COL] = 32'd16;
    mask[REG_POC_COL] = 32'h0000_FFFF;
    image[REG_POC_TARGET] = {16'd12, 16'd4};
    mask[REG_POC_TARGET] = 32'hFFFF_FFFF;
    for (int k = 0; k < 8; k++) begin
      image[REG_COL_REF_POC + 4 * k] = {16'(20 + 4 * k), 16'(12 - 4 * k)};
      mask[REG_COL_REF_POC + 4 * k] = 32'hFFFF_FFFF;
    end
    image[REG_SENSOR_CTRL] = 32'd0;
    mask[REG_SENSOR_CTRL] = 32'h0000_3F00;
    foreach (image[k]) begin
      addrs.push_back(12'(k));
    end
    for (int i = 0; i < 48; i++) begin
      a = addrs[urange(0, addrs.size() - 1)];
      d = rnd();
      s = 4'(urange(0, 15));
      axi_write(a, d, s);
      for (int b = 0; b < 4; b++) begin
        if (s[b]) begin
          image[int'(a)][8 * b +: 8] = d[8 * b +: 8];
        end
      end
      axi_expect(a, image[int'(a)], mask[int'(a)]);
    end
    foreach (image[k]) begin
      axi_expect(12'(k), image[k], mask[k]);
    end
    axi_write(REG_SENSOR_CTRL, 32'd0);

    // Sensor: every captured code is one that the sensor presented
    note("sensor");
    axi_write(REG_SENSOR_CTRL, 32'h1500);
    axi_expect(REG_SENSOR_CTRL, 32'h1500, 32'h3F01);
    sensor_enable_edges = sns_edges;
    axi_write(REG_SENSOR_CTRL, 32'h1501);
    start = cycle;
    while (sensor_codes_seen < 10) begin
      repeat (urange(20, 140)) @(tick_ev);
      droop_read(v);
      if (v[16]) begin
        sensor_check(v[9:0]);
      end
      if (cycle - start > 40000) begin
        fail($sformatf("only %0d sensor codes captured", sensor_codes_seen));
        break;
      end
      if (sensor_codes_seen >= 4 && !trim_moved) begin
        // Trim moves only while the sensor is disabled
        axi_write(REG_SENSOR_CTRL, 32'h0B01);
        axi_expect(REG_SENSOR_CTRL, 32'h0B01, 32'h3F01);
        trim_moved = 1;
      end
      if (sensor_codes_seen >= 7 && !disabled_once) begin
        axi_write(REG_SENSOR_CTRL, 32'h0B00);
        wait_cycles(200);
        axi_write(REG_SENSOR_CTRL, 32'h0B01);
        disabled_once = 1;
      end
    end
    note($sformatf("%0d sensor codes checked, %0d droop samples, droop status read %0d times low and %0d high",
                   sensor_codes_seen, droop_checks, droop_status_checks[0], droop_status_checks[1]));
    if (droop_period > 0 && (droop_status_checks[0] == 0 || droop_status_checks[1] == 0)) begin
      fail("droop status not read at both alarm levels");
    end
    if (droop_period > 0 && droop_checks < 100) begin
      fail("droop alarm hardly checked");
    end

    // Pictures loaded through pic_load; the lists check every scale factor used
    note("pic_load");
    c = picture(768, 512);
    c.slice_b = 0;
    c.num_ref_l0 = 3;
    c.col_from_l0 = 1;
    c.poc_cur = 100;
    c.poc_col = 90;
    c.poc_target[0] = 96;
    for (int k = 0; k < 8; k++) begin
      c.poc_colref[0][k] = 90 - 7 * k + 3;
      c.poc_colref[1][k] = 90 + 50 * k;
    end
    c.poc_colref[0][1] = 90;
    c.compute_scale();
    load_picture(c);
    plan_ctu(0, 0);
    plan_ctu(1, 0);
    plan_ctu(2, 0);
    col_enable = 1;
    all_regions(allowed);
    waves_stop = 0;
    run_waves(cycle + 500, 16, 30, allowed, 8, 12);
    wait_settled();
    end_ctu();
    wait_settled();
    c = picture(768, 512);
    c.slice_b = 1;
    c.no_backward_pred = 1;
    c.num_ref_l0 = 3;
    c.num_ref_l1 = 2;
    c.poc_cur = -40;
    c.poc_col = -60;
    c.poc_target[0] = -44;
    c.poc_target[1] = 200;
    for (int k = 0; k < 8; k++) begin
      c.poc_colref[0][k] = -60 + 5 * k - 200 * (k / 4);
      c.poc_colref[1][k] = -64 - 9 * k;
    end
    c.compute_scale();
    load_picture(c);
    run_waves(cycle + 500, 16, 30, allowed, 8, 12);
    wait_settled();

    // Counters at rest
    note("status and counters");
    axi_expect(REG_LIST_COUNT, 32'(model.lists_total));
    axi_expect(REG_REBUILD_COUNT, 32'(model.lists_rebuilt));
    axi_read(REG_COMMIT_COUNT, v, ok);
    if (v !== 32'(commits_sent) && v !== 32'(model.commits_total)) begin
      fail($sformatf("COMMIT_COUNT %0d; %0d commits sent, %0d with CU beats", v, commits_sent, model.commits_total));
    end else if (v !== 32'(model.commits_total)) begin
      note($sformatf("COMMIT_COUNT counts every commit (%0d), not only those with CU beats (%0d)", v,
                     model.commits_total));
    end
    axi_expect(REG_STATUS, {5'd0, 11'(model.live.size()), 14'd0, 2'b01});

  endtask

  // ---------------------------------------------------------------------------
  // test=ctu_boundary: second CTU row, left column buffer, corner and above line

  task automatic test_ctu_boundary();
    mrg_hyp hs[$];
    mrg_hyp late[$];
    mrg_hyp intra[$];
    mrg_hyp quadrant[$];
    mrg_hyp h;
    logic [127:0] beats[$];
    load_picture(picture(384, 256));
    plan_ctu(0, 0);
    plan_ctu(1, 0);
    plan_ctu(2, 0);
    plan_ctu(0, 1);
    plan_ctu(1, 1);
    plan_ctu(2, 1);
    plan_ctu(0, 0);
    col_enable = 1;

    // First row: narrow CUs along the bottom, some intra
    intra_pct = 25;
    for (int k = 0; k < 3; k++) begin
      note($sformatf("CTU (%0d,%0d)", plan_x[k], plan_y[k]));
      partition_ctu(1);
      end_ctu();
    end

    // CTU n: distinct inter motion in every row of the right column
    note("CTU n = (0,1)");
    intra_pct = 0;
    partition_ctu(1);
    end_ctu();

    // CTU n+1: top row against the above line and corner, left edge against the left column
    note("CTU n+1 = (1,1)");
    for (int x = 0; x < 32; x++) begin
      hs.push_back(make_hyp(x, 0, 0, 1));
    end
    for (int x = 0; x < 32; x += 2) begin
      hs.push_back(make_hyp(x, 0, 1, 0));
    end
    hs.push_back(make_hyp(28, 0, 2, 2));
    hs.push_back(make_hyp(24, 0, 3, 1));
    for (int y = 1; y < 32; y++) begin
      hs.push_back(make_hyp(0, y, 1, 0));
    end
    for (int y = 0; y < 31; y += 3) begin
      hs.push_back(make_hyp(0, y, 0, 1));
    end
    intra.push_back(make_hyp(0, 0, 2, 2));
    quadrant.push_back(make_hyp(16, 0, 4, 4));
    quadrant.push_back(make_hyp(28, 16, 2, 4));
    foreach (intra[i]) begin
      hs.push_back(intra[i]);
    end
    foreach (quadrant[i]) begin
      hs.push_back(quadrant[i]);
    end
    foreach (hs[i]) begin
      send_hyp(hs[i]);
    end
    wait_lists(hs);

    // Intra CU at the top-left, then the top-right quadrant and the right column
    beats.push_back(beat_cu(intra[0], '0));
    send_commit(beats);
    wait_commits();
    commit_cus(quadrant);
    wait_commits();

    // Left edge below the intra CU and bottom-left quadrant: B1 intra, A1 from the left column
    for (int y = 4; y < 32; y++) begin
      if (y % 2 == 0 || y == 31) begin
        late.push_back(make_hyp(0, y, 1, 0));
      end else begin
        late.push_back(make_hyp(0, y, 0, 1));
      end
    end
    for (int y = 4; y < 32; y += 4) begin
      late.push_back(make_hyp(0, y, 2, 2));
      late.push_back(make_hyp(1, y, 1, 2));
    end
    foreach (late[i]) begin
      if (model.live_in_region(late[i].region()) + queued_in_region(late[i].region()) < 16) begin
        send_hyp(late[i]);
      end else begin
        late[i].ended = 1;
      end
    end
    wait_lists(late);
    wait_settled();
    random_commits(6, 4);
    wait_settled();
    end_ctu();

    // CTU (2,1): above-right beyond the picture, left column from (1,1)
    note("CTU (2,1)");
    hs.delete();
    for (int x = 24; x < 32; x++) begin
      hs.push_back(make_hyp(x, 0, 0, 1));
    end
    hs.push_back(make_hyp(16, 0, 4, 3));
    for (int y = 0; y < 32; y += 2) begin
      hs.push_back(make_hyp(0, y, 1, 1));
    end
    foreach (hs[i]) begin
      send_hyp(hs[i]);
    end
    wait_lists(hs);
    wait_settled();
  endtask

  // ---------------------------------------------------------------------------
  // test=collision

  task automatic take_one(int p);
    lst_hold[p] = 0;
    @(tick_ev);
    lst_hold[p] = 1;
    @(tick_ev);
  endtask

  task automatic test_collision();
    mrg_hyp hs[$];
    mrg_hyp a;
    mrg_hyp b;
    mrg_hyp pair[$];
    mrg_hyp w;
    mrg_hyp big;
    mrg_hyp wave1[$];
    mrg_hyp wave2[$];
    mrg_hyp one[$];
    mrg_hyp h;
    wave_t wv;
    logic [127:0] beats[$];
    longint start;
    longint t_sent;
    int x0;
    int y0;
    int y;
    int lh;
    int region;
    bit allowed[64];
    longint accepted0;
    int taken;
    int held;

    plan_ctu(0, 0);
    plan_ctu(1, 0);
    plan_ctu(2, 0);
    plan_ctu(3, 0);
    plan_ctu(4, 0);
    col_enable = 1;

    // Both request ports on one region with one free slot: a released hypothesis
    // whose list still waits at a port keeps its slot until the word is taken
    note("both ports, one free slot");
    lst_hold = '{1, 1};
    for (int i = 0; i < 16; i++) begin
      if (i == 15) begin
        hs.push_back(make_hyp(7, 6, 0, 1));
      end else begin
        hs.push_back(make_hyp(4 + i % 4, 4 + i / 4, (i % 4 == 3) ? 0 : 1, (i / 4 == 3) ? 0 : 1));
      end
      send_hyp(hs[i]);
    end
    start = cycle;
    taken = 0;
    while (taken < 15 && cycle - start < 5000) begin
      for (int p = 0; p < 2; p++) begin
        if (lst_valid[p] === 1'b1 && taken < 15) begin
          take_one(p);
          taken++;
        end
      end
      @(tick_ev);
    end
    while (lst_valid === 2'b00 && cycle - start < 5000) begin
      @(tick_ev);
    end
    held = lst_valid[0] === 1'b1 ? 0 : 1;
    h = model.by_tag[lst_data[held][9:0]];
    a = null;
    foreach (hs[i]) begin
      if (a == null) begin
        if (hs[i] != h && hs[i].lists > 0) begin
          a = hs[i];
        end
      end
    end
    if (h == null || a == null) begin
      fail("could not set up the one-free-slot case");
    end else begin
      model.bind_slot(h, int'(lst_data[held][19:10]));
      beats.push_back(beat_release(h));
      beats.push_back(beat_release(a));
      send_commit(beats);
      wait_commits();
      lst_hold[1 - held] = 0;
      a = make_hyp(4, 4, 1, 1);
      b = make_hyp(5, 4, 0, 1);
      send_hyp(a, 0);
      send_hyp(b, 1);
      wait_cycles(120);
      if (!a.accepted || !b.accepted) begin
        fail("requests for a region with 14 live hypotheses were refused");
      end
      note($sformatf("one free slot: hyp0 request has %0d list(s), hyp1 request %0d, before the held word is taken",
                     a.lists, b.lists));
      lst_hold = '{0, 0};
      pair.push_back(a);
      pair.push_back(b);
      wait_lists(pair, 2000, "both requests after the held word was taken");
    end
    lst_hold = '{0, 0};
    wait_settled();
    beats.delete();
    foreach (model.live[i]) begin
      if (model.live[i].region() == 9) begin
        beats.push_back(beat_release(model.live[i]));
      end
    end
    send_commit(beats);
    wait_commits();
    wait_settled();

    // Two free slots: both requests go in together
    hs.delete();
    for (int i = 0; i < 14; i++) begin
      hs.push_back(make_hyp(8, 4, origin_lw[i % 8], origin_lh[i % 8]));
      send_hyp(hs[i]);
    end
    wait_lists(hs);
    pair.delete();
    pair.push_back(make_hyp(8, 4, 1, 1));
    pair.push_back(make_hyp(8, 4, 1, 0));
    send_hyp(pair[0], 0);
    send_hyp(pair[1], 1);
    wait_lists(pair);
    note($sformatf("two requests for one region accepted %0d cycle(s) apart",
                   pair[1].accept_cycle - pair[0].accept_cycle));
    beats.delete();
    beats.push_back(beat_cu(pair[0], random_motion()));
    send_commit(beats);
    wait_commits();
    wait_settled();

    // Commits around the fill reads of a fresh region context
    note("commits against fill reads");
    for (int d = -4; d <= 44; d += 2) begin
      region = 9 + ((d + 4) / 2) % 6 + 8 * (((d + 4) / 12) % 5);
      x0 = 4 * (region % 8);
      y0 = 4 * (region / 8);
      if ((d + 4) % 24 == 0 && d > -4) begin
        wait_settled();
        end_ctu();
      end
      one.delete();
      w = make_hyp(x0 - 4, y0, 2, 2);
      send_hyp(w);
      one.push_back(w);
      wait_lists(one);
      wait_settled(20);
      wave1.delete();
      wave2.delete();
      wave1.push_back(make_hyp(x0, y0, 0, 2));
      for (int i = 0; i < 7; i++) begin
        y = y0 + urange(0, 3);
        lh = urange(0, 2);
        while (y + (1 << lh) > y0 + 4) begin
          lh--;
        end
        wave1.push_back(make_hyp(x0, y, (lh == 0) ? 1 : 0, lh));
      end
      t_sent = cycle;
      foreach (wave1[i]) begin
        send_hyp(wave1[i], i % 2);
      end
      while (cycle < t_sent + 2 + d) begin
        @(tick_ev);
      end
      beats.delete();
      beats.push_back(beat_cu(w, random_motion(1000, 0)));
      send_commit(beats);
      wait_commits();
      for (int i = 0; i < 6; i++) begin
        h = make_hyp(x0, y0 + i % 4, (i % 4 == 3) ? 1 : 0, (i % 4 == 3) ? 0 : 1);
        wave2.push_back(h);
        send_hyp(h, i % 2);
      end
      wait_lists(wave1);
      wait_lists(wave2);
      wait_settled(10);
      beats.delete();
      beats.push_back(beat_cu(wave1[0], random_motion(1000, 0)));
      send_commit(beats);
      wait_commits();
    end
    wait_settled();

    // A release of a slot whose list waits at the port, and purges behind it
    note("release at the port, purge behind");
    lst_hold = '{1, 1};
    wv = make_wave(37, 0, 16);
    foreach (wv.hyps[i]) begin
      send_hyp(wv.hyps[i], i % 2);
    end
    start = cycle;
    while (lst_valid !== 2'b11 && cycle - start < 2000) begin
      @(tick_ev);
    end
    wait_cycles(80);
    if (lst_valid[0] === 1'b1) begin
      h = model.by_tag[lst_data[0][9:0]];
      if (h == null) begin
        fail("no hypothesis for the list at lst0");
      end else if (!h.ended) begin
        model.bind_slot(h, int'(lst_data[0][19:10]));
        beats.delete();
        beats.push_back(beat_release(h));
        send_commit(beats);
        wait_commits();
      end
    end
    start = cycle;
    while (wv.whole.lists == 0 && !wv.whole.ended && cycle - start < 4000) begin
      take_one(1);
      if (wv.whole.lists == 0) begin
        take_one(0);
      end
    end
    if (!wv.whole.ended && wv.whole.lists > 0) begin
      beats.delete();
      beats.push_back(beat_cu(wv.whole, random_motion()));
      send_commit(beats);
      wait_commits();
    end
    wait_cycles(60);
    lst_hold = '{0, 0};
    wait_settled();

    // List ports held until the commits are accepted
    note("list ports held across commits");
    big = make_hyp(0, 0, 5, 5);
    send_hyp(big);
    one.delete();
    one.push_back(big);
    wait_lists(one);
    lst_hold = '{1, 1};
    hs.delete();
    wv = make_wave(45, 0, 16);
    foreach (wv.hyps[i]) begin
      send_hyp(wv.hyps[i], i % 2);
      hs.push_back(wv.hyps[i]);
    end
    wv = make_wave(54, 1, 16);
    foreach (wv.hyps[i]) begin
      send_hyp(wv.hyps[i], i % 2);
      hs.push_back(wv.hyps[i]);
    end
    wait_cycles(300);
    beats.delete();
    pair.delete();
    for (int p = 0; p < 2; p++) begin
      if (lst_valid[p] === 1'b1) begin
        h = model.by_tag[lst_data[p][9:0]];
        if (h == null) begin
          fail($sformatf("no hypothesis for the list at lst%0d", p));
        end else if (!h.ended) begin
          foreach (pair[i]) begin
            if (h == pair[i] || h.origin_in(pair[i].x, pair[i].y, pair[i].w(), pair[i].h())) begin
              h = null;
              break;
            end
          end
          if (h != null) begin
            model.bind_slot(h, int'(lst_data[p][19:10]));
            pair.push_back(h);
            beats.push_back(beat_cu(h, random_motion()));
            send_commit(beats);
            beats.delete();
          end
        end
      end
    end
    beats.push_back(beat_cu(big, random_motion()));
    send_commit(beats);
    start = cycle;
    while (!commit_idle()) begin
      if (cycle - start > 3000) begin
        fail("commit not accepted while the list ports are held");
        break;
      end
      @(tick_ev);
    end
    note($sformatf("commits taken in %0d cycles with both list ports held", cycle - start));
    end_ctu();
    wait_cycles(40);
    lst_hold = '{0, 0};
    wait_settled();

    // Same-bank requests from both ports at 75% slot occupancy during dispatch
    note("same-bank requests at 75% occupancy");
    hs.delete();
    for (int r = 16; r < 64; r++) begin
      for (int i = 0; i < 16; i++) begin
        h = make_hyp(4 * (r % 8), 4 * (r / 8), origin_lw[i % 8], origin_lh[i % 8]);
        hs.push_back(h);
        send_hyp(h, i % 2);
      end
    end
    wait_lists(hs);
    for (int r = 0; r < 64; r++) begin
      allowed[r] = r < 16;
    end
    accepted0 = hyps_accepted;
    start = cycle;
    run_waves(cycle + 1000, 12, 100, allowed, 12, 16);
    note($sformatf("intake %0d requests in %0d cycles", hyps_accepted - accepted0, cycle - start));
    figure("intake_rate_pct", $sformatf("%0.1f", 100.0 * (hyps_accepted - accepted0) / (2.0 * (cycle - start))));
    wait_settled();
    end_ctu();
    wait_cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // test=ports: every candidate type, large CUs, double-buffered collocated
  // sets, random ready on both list ports

  task automatic ports_ctu(int rounds, int large_pct);
    mrg_hyp hs[$];
    for (int r = 0; r < rounds; r++) begin
      hs.delete();
      send_random(40, large_pct, hs);
      wait_lists(hs);
      random_commits(urange(2, 5), urange(0, 3));
    end
    wait_settled();
  endtask

  // Hold one or both list ports low for long stretches while the traffic goes on
  bit stretches_on = 0;

  task automatic hold_stretches();
    int pick;
    while (stretches_on) begin
      pick = urange(0, 3);
      lst_hold = '{pick[0], pick[1]};
      wait_cycles((pick == 0) ? urange(10, 60) : urange(40, 240));
    end
    lst_hold = '{0, 0};
  endtask

  // Requests, commits with releases and rebuilds while the list ports stall, so that lanes finish
  // lists behind a full skid register and still take jobs
  task automatic held_port_traffic(int rounds);
    mrg_hyp hs[$];
    stretches_on = 1;
    fork
      hold_stretches();
    join_none
    for (int r = 0; r < rounds; r++) begin
      hs.delete();
      send_random(urange(8, 24), 30, hs);
      wait_cycles(urange(20, 120));
      random_commits(urange(1, 4), urange(0, 3));
      if (r % 12 == 11) begin
        end_ctu();
      end
    end
    stretches_on = 0;
    wait_cycles(250);
    wait_settled();
  endtask

  task automatic test_ports();
    mrg_config c;
    mrg_hyp hs[$];
    longint t0;
    md_avoid = 0;
    lst_ready_pct = '{60, 75};
    col_gap_pct = 20;
    hyp_gap_pct = 10;
    cmt_gap_pct = 20;

    for (int k = 0; k < 4; k++) begin
      c = picture(256, 256);
      case (k)
        1: begin
          c.slice_b = 0;
          c.num_ref_l0 = 4;
          c.poc_cur = 40;
          c.poc_col = 32;
          c.poc_target[0] = 36;
          for (int r = 0; r < 8; r++) begin
            c.poc_colref[0][r] = 32 - 3 * r;
            c.poc_colref[1][r] = 33 + 40 * r;
          end
        end
        2: begin
          c.no_backward_pred = 1;
          c.col_from_l0 = 1;
          c.num_ref_l0 = 3;
          c.num_ref_l1 = 4;
          c.poc_cur = -5;
          c.poc_col = -20;
          c.poc_target[0] = -9;
          c.poc_target[1] = 7;
          for (int r = 0; r < 8; r++) begin
            c.poc_colref[0][r] = -20 + 11 * r;
            c.poc_colref[1][r] = 200 - 300 * (r % 2);
          end
        end
        3: begin
          c.tmvp_enable = 0;
          c.num_ref_l0 = 2;
          c.num_ref_l1 = 2;
        end
        default: begin
          c.col_from_l0 = 1;
        end
      endcase
      c.compute_scale();
      if (k > 0) begin
        wait_settled();
      end
      load_picture(c);
      col_picture++;
      note($sformatf("picture %0d", k));
      if (k == 0) begin
        plan_ctu(0, 0);
      end
      plan_ctu(1, 0);
      plan_ctu(0, 1);
      plan_ctu(1, 1);
      plan_ctu(0, 0);
      col_enable = 1;
      for (int j = 0; j < 4; j++) begin
        if (k == 1 && j == 1) begin
          // Hold the next CTU's set part way, so that its requests have to wait
          t0 = cycle;
          while (!(set_done_cycle.exists(model.ctu.index) && col_set_index == model.ctu.index + 1 &&
                   col_cur != null && col_record >= 100)) begin
            if (cycle - t0 > 3000) begin
              fail("could not stop the collocated port inside the next CTU's set");
              finish_run();
            end
            @(tick_ev);
          end
          col_enable = 0;
          ports_ctu(2, 25);
          end_ctu();
          hs.delete();
          send_random(12, 0, hs);
          wait_cycles(300);
          col_enable = 1;
          wait_lists(hs);
          wait_settled();
          continue;
        end
        ports_ctu(2, (j == 1) ? 60 : 25);
        end_ctu();
      end
    end
    wait_settled();

    // Stalled list ports under commits, releases and rebuilds
    note("list ports held low for long stretches under commits and releases");
    for (int k = 1; k <= 8; k++) begin
      plan_ctu(k % 2, (k / 2) % 2);
    end
    held_port_traffic(48);
    for (int s = 0; s < 5; s++) begin
      if (model.source_count[s] == 0) begin
        fail($sformatf("no list had a candidate of source %0d", s));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=directed: held list ports, a commit of 16 CU beats, rebuilds next to an empty region,
  // contexts touched while their work waits and a slot reused while its descriptor write waits

  // Poll STATUS until it shows the live count of the model
  task automatic expect_live(string when);
    logic [31:0] v;
    bit ok;
    int polls;
    for (polls = 0; polls < 16; polls++) begin
      axi_read(REG_STATUS, v, ok);
      if (ok && int'(v[26:16]) == model.live.size()) begin
        break;
      end
      wait_cycles(20);
    end
    if (polls == 16) begin
      fail($sformatf("STATUS shows %0d live hypotheses %s, expected %0d", v[26:16], when, model.live.size()));
    end else begin
      note($sformatf("STATUS shows %0d live hypotheses %s", v[26:16], when));
    end
  endtask

  function automatic bit all_accepted(mrg_hyp hs[$]);
    foreach (hs[i]) begin
      if (!hs[i].accepted) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A 64x128 CU commits while lst0 holds a list in its output and skid registers; the lists of
  // the right half must all arrive
  task automatic held_port_commit();
    mrg_hyp w;
    mrg_hyp one[$];
    mrg_hyp right[$];
    note("64x128 commit against a held lst0");
    w = make_hyp(0, 0, 4, 5);
    one.push_back(w);
    send_hyp(w);
    wait_lists(one);
    wait_settled();
    lst_hold[0] = 1;
    for (int i = 0; i < 16; i++) begin
      right.push_back(make_hyp(18 + 2 * (i % 7), 4 * (i / 7) + (i % 2) * 2, 1, 1));
      send_hyp(right[i]);
    end
    while (!all_accepted(right)) begin
      @(tick_ev);
    end
    wait_cycles(200);
    commit_cus(one);
    wait_commits();
    wait_cycles(40);
    lst_hold[0] = 0;
    wait_lists(right, 3000, "lists of the right half");
    wait_settled();
    end_ctu();
  endtask

  // A CU next to a hypothesis in region 15, whose region above is empty
  task automatic empty_region_rebuild();
    mrg_hyp h;
    mrg_hyp w;
    mrg_hyp both[$];
    note("rebuild of a hypothesis in region 15 with region 7 empty");
    h = make_hyp(28, 4, 2, 2);
    w = make_hyp(24, 8, 2, 2);
    both.push_back(h);
    both.push_back(w);
    send_hyp(h);
    send_hyp(w);
    wait_lists(both);
    wait_settled();
    both.delete();
    both.push_back(w);
    commit_cus(both);
    wait_commits();
    wait_settled(40, 3000);
    if (h.rebuilt_lists == 0) begin
      fail($sformatf("no rebuilt list for %s", h.describe()));
    end
    end_ctu();
  endtask

  // One commit of exactly 16 CU beats; only the last rectangle holds a neighbour of the target
  task automatic sixteen_beats();
    mrg_hyp winners[$];
    mrg_hyp all[$];
    mrg_hyp target;
    note("one commit of 16 CU beats");
    for (int i = 0; i < 15; i++) begin
      winners.push_back(make_hyp(2 * i, 8, 1, 1));
    end
    winners.push_back(make_hyp(0, 2, 1, 1));
    target = make_hyp(2, 4, 1, 1);
    all = winners;
    all.push_back(target);
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    wait_lists(all);
    wait_settled();
    commit_cus(winners);
    wait_commits();
    wait_settled(40, 3000);
    if (target.rebuilt_lists == 0) begin
      fail($sformatf("no rebuilt list for %s after a commit of 16 CU beats", target.describe()));
    end
    end_ctu();
  endtask

  // Hypotheses wait in the snapshot contexts of every lane behind held list ports while the
  // commits touch those contexts; the live count goes past 128 and back
  task automatic touched_contexts();
    longint parity;
    mrg_hyp winners[$];
    mrg_hyp waiting[$];
    mrg_hyp group[$];
    logic [127:0] beats[$];
    int x;
    int y;
    note("commits against contexts whose work waits behind held ports");
    for (int r = 0; r < 64; r++) begin
      if ((r % 8 + r / 8) % 2 == 0) begin
        x = 4 * (r % 8);
        y = 4 * (r / 8);
        winners.push_back(make_hyp(x, y, 1, 1));
        waiting.push_back(make_hyp(x + 2, y, 1, 1));
        waiting.push_back(make_hyp(x, y + 2, 1, 1));
        waiting.push_back(make_hyp(x + 2, y + 2, 1, 1));
        waiting.push_back(make_hyp(x + 2, y, 0, 2));
        waiting.push_back(make_hyp(x, y + 2, 2, 0));
      end
    end
    foreach (winners[i]) begin
      send_hyp(winners[i]);
    end
    wait_lists(winners);
    wait_settled();
    lst_hold = '{1, 1};
    foreach (waiting[i]) begin
      send_hyp(waiting[i]);
    end
    while (!all_accepted(waiting)) begin
      @(tick_ev);
    end
    wait_cycles(300);
    expect_live("with the list ports held");
    foreach (winners[i]) begin
      group.push_back(winners[i]);
      if (group.size() == 4) begin
        commit_cus(group);
        group.delete();
      end
    end
    wait_commits();
    wait_cycles(100);
    expect_live("after the commits");
    lst_hold = '{0, 0};
    wait_lists(waiting, 8000, "lists behind the held ports");
    wait_settled();
    expect_live("once the lists are out");
    foreach (waiting[i]) begin
      beats.push_back(beat_release(waiting[i]));
      if (beats.size() == 8) begin
        send_commit(beats);
        beats.delete();
      end
    end
    wait_commits();
    wait_settled();
    expect_live("after the releases");
    end_ctu();
    wait_cycles(40);
    expect_live("after the CTU end");
    parity = last_beat_cycle % 2;

    // Start the next CTU on an edge of the other parity, since the count restarts there
    while (cycle % 2 == parity) begin
      @(tick_ev);
    end
    end_ctu();
    wait_cycles(40);
    expect_live($sformatf("after CTU ends accepted at edges %0d and %0d", parity, last_beat_cycle % 2));
  endtask

  // A commit with five dependants is followed at once by a one-beat commit whose short CU lies
  // above three of them. That beat waits at the commit port while the dependants are rebuilt, and
  // it covers none of their origins, so every dependant must get its rebuilt list.
  task automatic rebuilds_below_waiting_beat(int lh);
    mrg_hyp a;
    mrg_hyp b;
    mrg_hyp dependants[$];
    mrg_hyp all[$];
    logic [127:0] beats[$];
    note($sformatf("rebuilds queued while a CU beat %0d high waits above them", 4 << lh));
    a = make_hyp(8, 8, 1, 1);
    b = make_hyp(10, 5 - (1 << lh), 1, lh);
    dependants.push_back(make_hyp(10, 8, 0, 0));
    dependants.push_back(make_hyp(10, 9, 0, 0));
    dependants.push_back(make_hyp(10, 10, 0, 0));
    dependants.push_back(make_hyp(8, 10, 0, 0));
    dependants.push_back(make_hyp(9, 10, 0, 0));
    all = dependants;
    all.push_back(a);
    all.push_back(b);
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    wait_lists(all);
    wait_settled();

    // Send both commits back to back
    beats.push_back(beat_cu(a, random_motion()));
    send_commit(beats);
    beats.delete();
    beats.push_back(beat_cu(b, random_motion()));
    send_commit(beats);
    wait_commits();
    wait_settled(40, 3000);
    foreach (dependants[i]) begin
      if (dependants[i].rebuilt_lists == 0) begin
        fail($sformatf("no rebuilt list for %s, below a waiting CU beat", dependants[i].describe()));
      end
    end
    end_ctu();
  endtask

  // Targets in the lower half of the CTU are rebuilt while the next commit writes a 64x64 CU in the
  // same columns above them. The rebuilds read the records below that CU, in all eight field banks,
  // from the motion field, since none of them lies inside its rectangle.
  task automatic rebuild_below_large_write();
    mrg_hyp row;
    mrg_hyp left;
    mrg_hyp square;
    mrg_hyp targets_below[$];
    mrg_hyp all[$];
    mrg_hyp one[$];
    note("rebuilds below a 64x64 CU whose records are being written");
    row = make_hyp(8, 24, 3, 0);
    left = make_hyp(8, 26, 3, 0);
    square = make_hyp(0, 0, 4, 4);
    for (int x = 9; x < 16; x++) begin
      targets_below.push_back(make_hyp(x, 25, 0, 0));
    end
    all = targets_below;
    all.push_back(row);
    all.push_back(left);
    all.push_back(square);
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    wait_lists(all);
    wait_settled();
    one.push_back(row);
    commit_cus(one);
    wait_commits();
    wait_settled();

    // Send the commit that the targets depend on, then the large CU right behind it
    one.delete();
    one.push_back(left);
    commit_cus(one);
    one.delete();
    one.push_back(square);
    commit_cus(one);
    wait_commits();
    wait_settled(40, 3000);
    foreach (targets_below[i]) begin
      if (targets_below[i].rebuilt_lists < 2) begin
        fail($sformatf("%0d rebuilt lists for %s, expected 2", targets_below[i].rebuilt_lists,
                       targets_below[i].describe()));
      end
    end
    end_ctu();
  endtask

  // Searched hypotheses in regions 0 and 1
  int side_lw[4] = '{1, 0, 1, 0};
  int side_lh[4] = '{1, 1, 0, 1};
  int beside_x[7] = '{6, 6, 4, 5, 6, 7, 4};
  int beside_y[7] = '{0, 2, 2, 2, 1, 2, 3};

  // A commit releases slot 5 of a region while the region's lane still works through slots 6 to 13,
  // and the request sent right behind the commit takes slot 5 while the commit's search reads the
  // descriptor banks. Its descriptor waits in the intake's write place for bank 1, and dispatch may
  // take the slot only once the descriptor has been written, so the list must carry the new tag.
  task automatic unwritten_descriptor(int region, int delay, int offset);
    mrg_hyp searched[$];
    mrg_hyp resident[$];
    mrg_hyp burst[$];
    mrg_hyp winner;
    mrg_hyp late;
    mrg_hyp fifth;
    mrg_hyp one[$];
    logic [127:0] beats[$];
    int x0;
    int y0;
    x0 = 4 * (region % 8);
    y0 = 4 * (region / 8);
    note($sformatf("slot 5 of region %0d released %0d cycles into the region's work, requested %0d cycles later",
                   region, delay, offset));

    // Live slots in the two searched regions and slots 0 to 5 of the target region
    for (int i = 0; i < 16; i++) begin
      searched.push_back(make_hyp(2 * (i % 2), 2 * ((i / 2) % 2), side_lw[i / 4], side_lh[i / 4]));
    end
    winner = make_hyp(4, 0, 1, 1);
    searched.push_back(winner);
    for (int i = 0; i < 7; i++) begin
      searched.push_back(make_hyp(beside_x[i], beside_y[i], (i == 6) ? 1 : 0, (i == 6) ? 0 : 1));
    end
    for (int i = 0; i < 6; i++) begin
      resident.push_back(make_hyp(x0 + i % 4, y0 + 2 * (i / 4), 0, 1));
    end
    foreach (searched[i]) begin
      send_hyp(searched[i]);
    end
    foreach (resident[i]) begin
      send_hyp(resident[i]);
    end
    wait_lists(searched);
    wait_lists(resident);
    wait_settled();

    // Slots 6 to 13 keep the region's lane busy
    for (int i = 0; i < 8; i++) begin
      burst.push_back(make_hyp(x0 + 2 * (i % 2), y0 + (i / 2), 1, 0));
      send_hyp(burst[i], i % 2);
    end
    wait_cycles(delay);

    // Release slot 5 with a commit that starts a search, and ask for the slot again
    fifth = null;
    foreach (resident[i]) begin
      if (resident[i].slot % 16 == 5) begin
        fifth = resident[i];
      end
    end
    if (fifth == null) begin
      fail($sformatf("no hypothesis of region %0d holds slot 5", region));
      fifth = resident[5];
    end
    beats.push_back(beat_release(fifth));
    beats.push_back(beat_cu(winner, random_motion()));
    send_commit(beats);
    wait_cycles(offset);
    late = make_hyp(x0 + 2, y0 + 2, 1, 1);
    send_hyp(late, delay % 2);
    one.push_back(late);
    wait_commits();
    wait_lists(burst);
    wait_lists(one, 3000, "the list of slot 5");
    wait_settled(40, 3000);
    end_ctu();
  endtask

  // The newest history record equals A1 from the left CTU while B1 is not coded, so H1 is
  // written before A1 is known and must then give way to it
  task automatic history_equal_to_left(int reps);
    mrg_hyp right;
    mrg_hyp column[$];
    mrg_hyp one[$];
    rec_t motion;
    int k;
    note($sformatf("newest history record equal to A1 across the CTU's left edge, %0d CTUs", reps));

    // Commit the right half last, so that its motion is the newest history record
    right = make_hyp(16, 0, 4, 5);
    send_hyp(right);
    one.push_back(right);
    wait_lists(one);
    wait_settled();
    for (int r = 0; r < reps; r++) begin
      k = model.ctu.index + 1;
      if (k >= plan_x.size() || plan_x[k] != plan_x[k - 1] + 1 || plan_y[k] != plan_y[k - 1]) begin
        fail("bench: the CTU plan has no right neighbour for the history case");
        break;
      end
      motion = random_motion(4095, 0);
      send_commit('{beat_cu(right, motion)});
      wait_commits();
      wait_settled();
      end_ctu();

      // Ask for CUs on the left edge with B1 not coded, and a new right half
      column.delete();
      for (int y = 0; y < 32; y += 4) begin
        column.push_back(make_hyp(0, y, 1, 1, 5'h1E));
        column.push_back(make_hyp(0, y + 2, 1, 1, 5'h1E));
        column.push_back(make_hyp(0, y, 2, 1, 5'h1E));
        column.push_back(make_hyp(0, y, 1, 2, 5'h1E));
        column.push_back(make_hyp(0, y, 2, 2, 5'h1E));
      end
      right = make_hyp(16, 0, 4, 5);
      column.push_back(right);
      foreach (column[i]) begin
        send_hyp(column[i]);
      end
      wait_lists(column);
      wait_settled();
    end
    end_ctu();
  endtask

  task automatic test_directed();
    for (int i = 0; i < 70; i++) begin
      plan_ctu(i % 15, i / 15);
    end
    col_enable = 1;
    intra_pct = 0;
    history_equal_to_left(6);
    held_port_commit();
    empty_region_rebuild();
    sixteen_beats();
    touched_contexts();
    rebuilds_below_waiting_beat(0);
    rebuilds_below_waiting_beat(1);
    rebuild_below_large_write();
    for (int k = 0; k < 40; k++) begin
      unwritten_descriptor(18 + (7 * k) % 38, 70 + k % 20, 2 + k / 20);
    end
    wait_settled();
  endtask

  // ---------------------------------------------------------------------------
  // test=intake: request bursts on both ports into an idle block, first with the list
  // ports held and CUs inside one region each, then with random shapes and ready list ports

  localparam int INTAKE_BURST = 480;

  // CU whose origin lies in region r; small ones stay inside it, large ones have a side of
  // 32 samples or more or cross the region's edge
  function automatic mrg_hyp region_hyp(int r, bit large_cu);
    int x;
    int y;
    int lw;
    int lh;
    if (!large_cu) begin
      do begin
        lw = urange(0, 2);
        lh = urange(0, 2);
      end while (lw + lh == 0);
      x = 4 * (r % 8) + urange(0, 4 - (1 << lw));
      y = 4 * (r / 8) + urange(0, 4 - (1 << lh));
      return make_hyp(x, y, lw, lh);
    end
    x = 4 * (r % 8) + urange(0, 3);
    y = 4 * (r / 8) + urange(0, 3);
    if (chance(50)) begin
      lw = urange(0, 4);
      lh = (lw < 3) ? urange(3, 4) : urange(0, 4);
    end else begin
      lw = urange(1, 2);
      lh = urange(1, 2);
      x = 4 * (r % 8) + urange(4 - (1 << lw) + 1, 3);
    end

    // Keep the CU inside the CTU
    while (x + (1 << lw) > 32) begin
      lw--;
    end
    while (y + (1 << lh) > 32) begin
      lh--;
    end
    if (lw + lh == 0) begin
      lw = 1;
      x = (x > 30) ? 30 : x;
    end
    return make_hyp(x, y, lw, lh);
  endfunction

  // Offer a burst of two requests per region, regions in order, and time it
  task automatic intake_burst(int large_pct, bit hold, output real requests_rate, output real lists_rate,
                              output int requests_edges, input int count = INTAKE_BURST);
    mrg_hyp hs[$];
    mrg_hyp h;
    longint start;
    longint last_accept;
    longint last_list;
    longint accepted0;
    longint lists0;
    longint lists_in;
    int r;
    for (int i = 0; i < count; i++) begin
      r = (i / 2) % 64;
      h = region_hyp(r, chance(large_pct));
      hs.push_back(h);
      send_hyp(h, i % 2);
    end

    // Requests are presented from the next drive, so the first edge that can take them is two on
    start = cycle + 2;
    accepted0 = hyps_accepted;
    lst_hold = '{hold, hold};
    lists0 = lists_port[0] + lists_port[1];
    last_accept = -1;
    while (!hyps_have_lists(hs) || last_accept < 0) begin
      if (cycle - start > 20000) begin
        fail("intake burst never completed");
        finish_run();
      end
      @(tick_ev);
      if (last_accept < 0 && hyps_accepted - accepted0 == count) begin
        last_accept = cycle;
        lst_hold = '{0, 0};
      end
    end
    last_list = cycle;
    lists_in = lists_port[0] + lists_port[1] - lists0;
    requests_edges = int'(last_accept - start + 1);
    requests_rate = real'(count) / real'(requests_edges);
    lists_rate = real'(lists_in) / real'(last_list - start + 1);
  endtask

  task automatic test_intake();
    real requests_rate;
    real lists_rate;
    int edges;
    load_picture(picture(384, 256));
    plan_ctu(0, 0);
    plan_ctu(1, 0);
    plan_ctu(2, 0);
    plan_ctu(0, 1);
    col_enable = 1;

    // Case A: held list ports, CUs inside one region each
    while (!set_done_cycle.exists(0)) begin
      @(tick_ev);
    end
    wait_cycles(20);
    note($sformatf("case A: %0d requests inside one region each, list ports held", INTAKE_BURST));
    intake_burst(0, 1, requests_rate, lists_rate, edges);
    note($sformatf("case A: %0d requests accepted in %0d cycles, %0.2f requests a cycle", INTAKE_BURST, edges,
                   requests_rate));

    // Two a cycle takes 240 edges; 1.9 leaves twelve for the first picks and the registered ready
    if (requests_rate < 1.9) begin
      fail($sformatf("case A: intake took %0.2f requests a cycle, under the 1.9 that two a cycle allows",
                     requests_rate));
    end
    wait_settled();
    end_ctu();

    // Case B: random shapes, ready list ports
    while (!set_done_cycle.exists(model.ctu.index)) begin
      @(tick_ev);
    end
    wait_cycles(20);
    note($sformatf("case B: %0d requests of random shapes, list ports ready", INTAKE_BURST));
    intake_burst(50, 0, requests_rate, lists_rate, edges);
    note($sformatf("case B: %0d requests accepted in %0d cycles, %0.2f requests a cycle, %0.2f lists a cycle",
                   INTAKE_BURST, edges, requests_rate, lists_rate));
    wait_settled();
    end_ctu();

    // Case C: fifteen requests a region, random shapes, ready list ports
    while (!set_done_cycle.exists(model.ctu.index)) begin
      @(tick_ev);
    end
    wait_cycles(20);
    note($sformatf("case C: %0d requests of random shapes, two a region in order, list ports ready",
                   2 * INTAKE_BURST));
    intake_burst(50, 0, requests_rate, lists_rate, edges, 2 * INTAKE_BURST);
    note($sformatf("case C: %0d requests accepted in %0d cycles, %0.2f requests a cycle, %0.2f lists a cycle",
                   2 * INTAKE_BURST, edges, requests_rate, lists_rate));
    figure("intake_requests_per_cycle", $sformatf("%0.3f", requests_rate));

    // Two a cycle takes 480 edges, and 1.9 leaves 25 for the first picks and the registered ready.
    // The shape of a request decides the path of its list, not its slot or descriptor write.
    if (requests_rate < 1.9) begin
      fail($sformatf("case C: intake took %0.2f requests a cycle over %0d requests of random shapes with no search running, under the 1.9 that two a cycle allows",
                     requests_rate, 2 * INTAKE_BURST));
    end
    wait_settled();
    end_ctu();
  endtask

  // ---------------------------------------------------------------------------
  // test=streams: rebuild and large-CU streams, CTU ends during streamed builds, a CTU that
  // ends before its collocated set, a pic_load while lists are in flight, losers at a rebuild's
  // load, requests held at the intake, and commits against waiting snapshot contexts

  string streams_name = "";
  int streams_errors_at = 0;
  string streams_results[$];
  bit streams_capture = 0;
  logic [415:0] streams_words[int];

  function automatic void streams_begin(string name);
    streams_name = name;
    streams_errors_at = errors + model.errors;
    note($sformatf("streams: %s", name));
  endfunction

  function automatic void streams_end();
    int n;
    n = errors + model.errors - streams_errors_at;
    if (n == 0) begin
      streams_results.push_back($sformatf("passed: %s", streams_name));
    end else begin
      streams_results.push_back($sformatf("FAILED (%0d errors): %s", n, streams_name));
    end
    note(streams_results[streams_results.size() - 1]);
  endfunction

  function automatic bit streams_failed();
    return errors + model.errors != streams_errors_at;
  endfunction

  function automatic bit streams_final(mrg_hyp h);
    return h.ended || (h.accepted && h.lists > 0 && h.pending() == 0);
  endfunction

  // Wait for the final lists of the given hypotheses and report those that miss the bound
  task automatic streams_await(mrg_hyp hs[$], int bound, string what, string rule);
    longint start;
    bit done;
    int shown;
    start = cycle;
    forever begin
      done = 1;
      foreach (hs[i]) begin
        if (!streams_final(hs[i])) begin
          done = 0;
        end
      end
      if (done || cycle - start >= bound) begin
        break;
      end
      @(tick_ev);
    end
    shown = 0;
    foreach (hs[i]) begin
      if (!streams_final(hs[i]) && shown < 2) begin
        shown++;
        if (!hs[i].accepted) begin
          fail($sformatf("%s: request %s not accepted within %0d cycles (%s)", what, hs[i].describe(), bound,
                         rule));
        end else if (hs[i].lists == 0) begin
          fail($sformatf("%s: %s, accepted at edge %0d, has no list %0d cycles later (%s)", what,
                         hs[i].describe(), hs[i].accept_cycle, cycle - hs[i].accept_cycle, rule));
        end else begin
          fail($sformatf("%s: %s slot %0d has no rebuilt list for commit %0d after %0d cycles (%s)", what,
                         hs[i].describe(), hs[i].slot, hs[i].event_numbers[hs[i].answered],
                         cycle - hs[i].event_cycles[hs[i].answered], rule));
        end
      end
    end
  endtask

  // Wait until the collocated set of the current CTU is complete
  task automatic streams_set_wait(int bound = 3000);
    longint start;
    start = cycle;
    while (!set_done_cycle.exists(model.ctu.index) && cycle - start < bound) begin
      @(tick_ev);
    end
    if (!set_done_cycle.exists(model.ctu.index)) begin
      fail($sformatf("%s: collocated set of CTU %0d never completed", streams_name, model.ctu.index));
    end
  endtask

  // End every live hypothesis whose slot is known
  task automatic streams_release();
    logic [127:0] beats[$];
    foreach (model.live[i]) begin
      if (model.live[i].slot >= 0) begin
        beats.push_back(beat_release(model.live[i]));
      end
    end
    if (beats.size() > 0) begin
      send_commit(beats);
    end
    wait_commits();
  endtask

  // Core reset, then a fresh plan of CTUs with full-rate collocated sets
  task automatic streams_reset(int ctus);
    pulse_reset(CORE, 8);
    for (int i = 0; i < ctus; i++) begin
      plan_ctu(i % 15, i / 15);
    end
    col_gap_pct = 0;
    streams_set_wait();
  endtask

  // Random request whose origin lies outside a rectangle, in a region with room
  function automatic mrg_hyp streams_outside(int x, int y, int w, int h, int large_pct);
    mrg_hyp c;
    do begin
      c = random_hyp(large_pct);
    end while (c.origin_in(x, y, w, h) || model.live_in_region(c.region()) + queued_in_region(c.region()) >= 14);
    return c;
  endfunction

  // Later requests over the whole CTU must still get their lists
  task automatic streams_lanes_work(string what);
    mrg_hyp hs[$];
    for (int i = 0; i < 2 * lanes; i++) begin
      hs.push_back(make_hyp(4 * ((3 * i) % 8), 4 * ((5 * i + i / 8) % 8), urange(0, 2), urange(1, 2)));
    end
    for (int i = 0; i < 4; i++) begin
      hs.push_back(make_hyp(8 * i + 1, 8 * (i % 2) + 2, 2, 3));
    end
    foreach (hs[i]) begin
      send_hyp(hs[i], i % 2);
    end
    streams_await(hs, 600, what,
                  "Which list is final, the final list is always delivered unless the hypothesis ends first");
  endtask

  // Two streamed dependants of a 64x64 winner, with large-CU streams requested around them
  task automatic streams_dropped_rebuild(int trials);
    mrg_hyp w;
    mrg_hyp h1;
    mrg_hyp h2;
    mrg_hyp one[$];
    logic [127:0] beats[$];
    int lead;
    streams_begin("rebuild streams with large-CU streams on the same row");
    for (int t = 0; t < trials; t++) begin
      w = make_hyp(16, 0, 4, 4);
      one.delete();
      one.push_back(w);
      send_hyp(w, 0);
      streams_await(one, 400, $sformatf("trial %0d, winner", t), "Which list is final");
      if (!streams_final(w)) begin
        break;
      end

      // Send the dependants, then six requests within five cycles
      h1 = make_hyp(14, 7, 1, 0);
      h2 = make_hyp(15, 15, 0, 1);
      send_hyp(h1, 0);
      send_hyp(h2, 1);
      lead = 3 + t % 7;
      for (int k = 0; k < lead + 2; k++) begin
        if (k < 6) begin
          send_hyp(streams_outside(16, 0, 16, 16, 60), k % 2);
        end
        @(tick_ev);
      end
      beats.delete();
      beats.push_back(beat_cu(w, random_motion()));
      send_commit(beats);
      wait_commits();
      note($sformatf("trial %0d: commit of %s accepted %0d cycles after the dependants' requests", t, w.describe(),
                     last_beat_cycle - h2.accept_cycle));
      streams_await(model.live, 800, $sformatf("trial %0d", t),
                    "Which list is final, the final list is always delivered unless the hypothesis ends first");
      if (streams_failed()) begin
        break;
      end
      streams_release();
    end
    streams_lanes_work("later requests");
    streams_end();
  endtask

  // Partition of a rectangle by quad and binary splits down to 8x8, in coding order; splitting
  // stops after 40 CUs to keep a round short
  function automatic void streams_split(int x, int y, int lw, int lh, int depth, ref mrg_hyp leaves[$]);
    if ((lw <= 1 && lh <= 1) || leaves.size() >= 40 || (depth > 0 && chance(30))) begin
      leaves.push_back(make_hyp(x, y, lw, lh));
    end else if (lw == lh && (depth == 0 || chance(60))) begin
      streams_split(x, y, lw - 1, lh - 1, depth + 1, leaves);
      streams_split(x + (1 << (lw - 1)), y, lw - 1, lh - 1, depth + 1, leaves);
      streams_split(x, y + (1 << (lh - 1)), lw - 1, lh - 1, depth + 1, leaves);
      streams_split(x + (1 << (lw - 1)), y + (1 << (lh - 1)), lw - 1, lh - 1, depth + 1, leaves);
    end else if (lw >= 2 && (lw > lh || lh < 2 || chance(50))) begin
      streams_split(x, y, lw - 1, lh, depth + 1, leaves);
      streams_split(x + (1 << (lw - 1)), y, lw - 1, lh, depth + 1, leaves);
    end else begin
      streams_split(x, y, lw, lh - 1, depth + 1, leaves);
      streams_split(x, y + (1 << (lh - 1)), lw, lh - 1, depth + 1, leaves);
    end
  endfunction

  // Large or region-crossing CU whose origin lies inside the given CU
  function automatic mrg_hyp streams_large_in(mrg_hyp cu);
    int lw;
    int lh;
    int x;
    int y;
    lw = urange(1, 4);
    lh = (lw < 3) ? urange(3, 4) : urange(1, 4);
    x = cu.x + urange(0, cu.w() - 1);
    y = cu.y + urange(0, cu.h() - 1);
    if (x + (1 << lw) > 32 || y + (1 << lh) > 32) begin
      return null;
    end
    return make_hyp(x, y, lw, lh);
  endfunction

  // CUs of a partition committed back to back, with listed 4x8 hypotheses inside them
  task automatic streams_shared_lane(int rounds);
    mrg_hyp leaves[$];
    mrg_hyp inner[$];
    mrg_hyp all[$];
    mrg_hyp group[$];
    mrg_hyp h;
    int planned[64];
    int fixed_x[10] = '{0, 8, 0, 8, 16, 24, 0, 0, 16, 24};
    int fixed_y[10] = '{0, 0, 8, 8, 0, 0, 16, 24, 16, 16};
    int fixed_lw[10] = '{3, 3, 3, 3, 3, 3, 4, 4, 3, 3};
    int fixed_lh[10] = '{3, 3, 3, 3, 4, 4, 3, 3, 3, 3};
    int committed;
    int size;
    int x;
    int y;
    bit clear;
    streams_begin("back-to-back commits of a partition, rebuild and large-CU streams into the lanes");
    for (int r = 0; r < rounds; r++) begin
      leaves.delete();
      inner.delete();
      all.delete();
      planned = '{default: 0};

      // Round 0 holds CU (0,24) 64x32 with a 4x8 at (16,28) beside it
      if (r == 0) begin
        for (int i = 0; i < 10; i++) begin
          leaves.push_back(make_hyp(fixed_x[i], fixed_y[i], fixed_lw[i], fixed_lh[i]));
        end
        leaves.push_back(make_hyp(16, 24, 3, 3));
        leaves.push_back(make_hyp(24, 24, 3, 3));
        inner.push_back(make_hyp(16, 28, 0, 1));
        planned[inner[0].region()]++;
      end else begin
        streams_split(0, 0, 5, 5, 0, leaves);
      end
      foreach (leaves[i]) begin
        planned[leaves[i].region()]++;
      end

      // Two listed 4x8 hypotheses inside each CU where the region has room
      foreach (leaves[i]) begin
        for (int k = 0; k < 2; k++) begin
          x = leaves[i].x + urange(0, leaves[i].w() - 1);
          y = leaves[i].y + urange(0, leaves[i].h() - 2);
          h = make_hyp(x, y, 0, 1);
          if (planned[h.region()] < 14) begin
            planned[h.region()]++;
            inner.push_back(h);
          end
        end
      end
      all = leaves;
      foreach (inner[i]) begin
        all.push_back(inner[i]);
      end
      foreach (all[i]) begin
        send_hyp(all[i]);
      end
      streams_await(all, 3000, $sformatf("round %0d, first lists", r), "Which list is final");
      if (streams_failed()) begin
        break;
      end

      // Commit three quarters of the CUs back to back, one to four beats a commit
      committed = (3 * leaves.size() + 3) / 4;
      group.delete();
      size = urange(1, 4);
      for (int i = 0; i < committed; i++) begin
        group.push_back(leaves[i]);
        if (group.size() == size || i == committed - 1) begin
          commit_cus(group);
          group.delete();
          size = urange(1, 4);
        end
      end

      // Request large CUs in the part left open while the commits are taken
      while (!commit_idle()) begin
        h = streams_large_in(leaves[urange(committed, leaves.size() - 1)]);
        if (h != null) begin
          clear = planned[h.region()] < 16;
          for (int i = 0; i < committed; i++) begin
            if (rects_overlap(h, leaves[i])) begin
              clear = 0;
            end
          end
          if (clear) begin
            planned[h.region()]++;
            send_hyp(h);
          end
        end
        wait_cycles(4);
      end
      note($sformatf("round %0d: %0d CUs, %0d of them committed, %0d 4x8 hypotheses, %0d live", r, leaves.size(),
                     committed, inner.size(), model.live.size()));
      streams_await(model.live, 3000, $sformatf("round %0d", r),
                    "Which list is final, the final list is always delivered unless the hypothesis ends first");
      end_ctu();
      if (streams_failed()) begin
        break;
      end
    end
    streams_set_wait();
    streams_lanes_work("later requests");
    streams_end();
  endtask

  // Requests of a new CTU, each to get its first list within a bound of its set's completion
  task automatic streams_probe(int rep);
    mrg_hyp hs[$];
    hs.push_back(make_hyp(2, 16, 1, 1));
    hs.push_back(make_hyp(12, 20, 1, 0));
    hs.push_back(make_hyp(20, 24, 0, 1));
    hs.push_back(make_hyp(28, 28, 2, 2));
    hs.push_back(make_hyp(16, 16, 3, 3));
    foreach (hs[i]) begin
      send_hyp(hs[i], i % 2);
    end
    streams_set_wait();
    streams_await(hs, 400, $sformatf("repetition %0d, request of the new CTU", rep),
                  {"Which list is final and Hypothesis ports: requests leave their buffer when their region",
                   " has a free slot"});
  endtask

  // A CTU end while the rebuild of a 32x32 dependant streams into its lane
  task automatic streams_ctu_end_rebuild(int reps);
    mrg_hyp h;
    mrg_hyp v;
    mrg_hyp both[$];
    logic [127:0] beats[$];
    longint beat_edge;
    int gap;
    streams_begin($sformatf("CTU end during a streamed rebuild, %0d times", reps));
    for (int rep = 0; rep < reps; rep++) begin
      streams_set_wait();
      h = make_hyp(8, 8, 3, 3);
      v = make_hyp(8, 4, 3, 2);
      both.delete();
      both.push_back(h);
      both.push_back(v);
      send_hyp(h, 0);
      send_hyp(v, 1);
      streams_await(both, 400, $sformatf("repetition %0d, H and V", rep), "Which list is final");
      if (streams_failed()) begin
        break;
      end
      beats.delete();
      beats.push_back(beat_cu(v, random_motion()));
      send_commit(beats);
      wait_commits();
      beat_edge = last_beat_cycle;

      // Present the CTU end so that it can be taken 9 to 14 cycles after V's beat
      gap = 9 + rep % 6;
      while (cycle < beat_edge + gap - 2) begin
        @(tick_ev);
      end
      end_ctu();
      note($sformatf("repetition %0d: CTU end taken %0d cycles after V's beat", rep, last_beat_cycle - beat_edge));
      streams_probe(rep);
      if (streams_failed()) begin
        break;
      end
    end
    streams_end();
  endtask

  // A CTU end 12 to 16 cycles after a lone large-CU request
  task automatic streams_ctu_end_large(int reps);
    mrg_hyp lone;
    int gap;
    streams_begin($sformatf("CTU end during a large-CU stream, %0d times", reps));
    for (int rep = 0; rep < reps; rep++) begin
      streams_set_wait();
      lone = make_hyp(8, 8, 3, 3);
      send_hyp(lone, 0);
      while (!lone.accepted) begin
        @(tick_ev);
      end
      gap = 12 + rep % 5;
      while (cycle < lone.accept_cycle + gap - 2) begin
        @(tick_ev);
      end
      end_ctu();
      note($sformatf("repetition %0d: CTU end taken %0d cycles after the large-CU request", rep,
                     last_beat_cycle - lone.accept_cycle));
      streams_probe(rep);
      if (streams_failed()) begin
        break;
      end
    end
    streams_end();
  endtask

  // After a core reset CTU 0 ends before its set is complete; CTU 2's requests come before set 2
  task automatic streams_late_set();
    mrg_hyp second[$];
    mrg_hyp third[$];
    logic [127:0] beats[$];
    mrg_ctu c;
    mrg_colset kept;
    rec_t got[6];
    rec_t exp[6];
    int src[6];
    bit early;
    bit mixed;
    string dispatch_rule;
    dispatch_rule = "Collocated port: while the current CTU's set is not complete, the block dispatches no hypothesis";
    streams_begin("CTU ended before its collocated set was complete");
    pulse_reset(CORE, 8);
    plan_ctu(0, 0);
    plan_ctu(1, 0);
    col_gap_pct = 50;
    wait_cycles(40);

    // End CTU 0, which has no hypotheses, while set 0 still arrives
    beats.push_back(beat_ctu_end(1, 0));
    send_commit(beats);
    wait_commits();
    if (set_done_cycle.exists(0)) begin
      fail($sformatf("%s: set 0 was complete before CTU 0 ended, so the case did not run", streams_name));
    end
    note($sformatf("CTU 0 ended at edge %0d with %0d records of set 0 sent", last_beat_cycle, col_record));

    // Run CTU 1 once set 1 is complete
    for (int i = 0; i < 4; i++) begin
      second.push_back(make_hyp(8 * i, 4 * i, 2, 2));
      send_hyp(second[i], i % 2);
    end
    streams_set_wait();
    streams_await(second, 400, "CTU 1", "Which list is final");
    beats.delete();
    beats.push_back(beat_ctu_end(2, 0));
    send_commit(beats);
    wait_commits();
    note($sformatf("CTU 1 ended at edge %0d", last_beat_cycle));

    // Request CTU 2's hypotheses before set 2 is sent
    streams_words.delete();
    streams_capture = 1;
    fork
      while (streams_capture) begin
        @(sample_ev);
        for (int p = 0; p < 2; p++) begin
          if (lst_valid[p] === 1'b1 && lst_ready[p]) begin
            streams_words[int'(lst_data[p][9:0])] = lst_data[p];
          end
        end
      end
    join_none
    for (int i = 0; i < 8; i++) begin
      third.push_back(make_hyp(4 * ((3 * i) % 8), 4 * i, 2, 2));
      send_hyp(third[i], i % 2);
    end
    wait_cycles(200);
    foreach (third[i]) begin
      if (third[i].lists > 0) begin
        fail($sformatf("%s: CTU 2 list for %s presented at edge %0d, before set 2 was sent (%s)", streams_name,
                       third[i].describe(), third[i].rank_valid[0], dispatch_rule));
        break;
      end
    end

    // Send set 2 and check that the lists come after its col_last and are built from it
    col_gap_pct = 0;
    plan_ctu(2, 0);
    plan_ctu(3, 0);
    streams_set_wait(1500);
    streams_await(third, 400, "CTU 2", "Which list is final");
    streams_capture = 0;
    c = model.ctu;
    early = 0;
    mixed = 0;
    foreach (third[i]) begin
      if (third[i].lists == 0) begin
        continue;
      end
      if (!early && set_done_cycle.exists(2) && third[i].rank_valid[0] <= set_done_cycle[2]) begin
        early = 1;
        fail($sformatf("%s: CTU 2 list for %s presented at edge %0d, set 2's col_last at edge %0d (%s)", streams_name,
                       third[i].describe(), third[i].rank_valid[0], set_done_cycle[2], dispatch_rule));
      end
      if (!streams_words.exists(third[i].tag) || c.index != 2 || !model.sets.exists(0)) begin
        fail($sformatf("%s: the list of %s was not captured", streams_name, third[i].describe()));
        continue;
      end
      for (int k = 0; k < 6; k++) begin
        got[k] = streams_words[third[i].tag][32 + 64 * k +: 64];
      end
      c.build(third[i], model.commits, exp, src);
      if (!mixed && got != exp) begin
        mixed = 1;
        kept = c.col;
        c.col = model.sets[0];
        c.build(third[i], model.commits, exp, src);
        c.col = kept;
        fail($sformatf("%s: the list of %s in CTU 2 is not built from set 2%s (%s)", streams_name,
                       third[i].describe(), (got == exp) ? " but from set 0" : "",
                       "Collocated port: each later set goes into the other half"));
      end
    end
    end_ctu();
    streams_end();
  endtask

  // Write the core-facing picture registers that differ between the two configurations
  task automatic streams_write_picture(mrg_config c);
    axi_write(REG_SLICE, {20'd0, 4'(c.num_ref_l1), 4'(c.num_ref_l0), c.tmvp_enable, c.no_backward_pred,
                          c.col_from_l0, c.slice_b});
    axi_write(REG_POC_CUR, {16'd0, 16'(c.poc_cur)});
    axi_write(REG_POC_COL, {16'd0, 16'(c.poc_col)});
    axi_write(REG_POC_TARGET, {16'(c.poc_target[1]), 16'(c.poc_target[0])});
  endtask

  // Four requests, then a pic_load 0 to 60 cycles later; every list follows one configuration
  task automatic streams_pic_load();
    mrg_config reset_cfg;
    mrg_config other_cfg;
    mrg_config next;
    mrg_hyp hs[$];
    bit other;
    streams_begin("pic_load while lists are in flight");
    pulse_reset(CORE, 8);
    plan_ctu(0, 0);
    plan_ctu(1, 0);
    col_gap_pct = 0;
    streams_set_wait();

    // The reset configuration and one with other POCs and reference counts; the size and the
    // collocated reference POCs keep their reset values in both
    reset_cfg = new();
    other_cfg = new();
    other_cfg.poc_cur = 29;
    other_cfg.poc_col = 13;
    other_cfg.poc_target[0] = 21;
    other_cfg.poc_target[1] = 37;
    other_cfg.num_ref_l0 = 4;
    other_cfg.num_ref_l1 = 3;
    other_cfg.compute_scale();
    other = 0;
    for (int delay = 0; delay <= 60; delay += 6) begin
      next = other ? reset_cfg : other_cfg;
      streams_write_picture(next);
      hs.delete();
      for (int i = 0; i < 4; i++) begin
        hs.push_back(make_hyp(urange(0, 3) * 8 + (i % 2), urange(0, 7) * 4, 1 + i % 2, 1 + (i / 2),
                              (i < 2) ? 5'h1F : 5'h00));
        send_hyp(hs[i], i % 2);
      end
      wait_cycles(delay);
      model.prior_cfg = model.cfg;
      model.load_config(next.copy());
      axi_write(REG_CTRL, 32'd1);
      other = !other;
      streams_await(hs, 600, $sformatf("pic_load %0d cycles after the requests", delay), "Which list is final");
      wait_scale_ready();
      note($sformatf("pic_load %0d cycles after the requests: %0d lists so far under the old configuration",
                     delay, model.prior_matches));
      streams_release();
      model.prior_cfg = null;
    end
    streams_end();
  endtask

  // +streams_case=N runs case N alone, after the reset that it starts from
  task automatic test_streams();
    int only;
    only = -1;
    void'($value$plusargs("streams_case=%d", only));
    for (int i = 0; i < 8; i++) begin
      plan_ctu(i % 15, i / 15);
    end
    col_enable = 1;
    intra_pct = 0;
    streams_set_wait();
    if (only < 0 || only == 0) begin
      streams_dropped_rebuild(16);
    end
    if (only < 0 || only == 1) begin
      streams_reset(8);
      streams_shared_lane(5);
    end
    if (only < 0 || only == 2) begin
      streams_reset(lanes + 4);
      streams_ctu_end_rebuild(lanes + 1);
    end
    if (only < 0 || only == 3) begin
      streams_reset(lanes + 4);
      streams_ctu_end_large(lanes + 1);
    end
    if (only < 0 || only == 4) begin
      streams_late_set();
    end
    if (only < 0 || only == 5) begin
      streams_pic_load();
    end

    // Losers at a rebuild's load and requests held at the intake, then commits against waiting
    // contexts, each from a core reset
    if (only < 0 || only == 6) begin
      streams_reset(60);
      kill_edges_cases();
    end
    if (only < 0 || only == 7) begin
      streams_reset(60);
      contexts_cases();
    end
    foreach (streams_results[i]) begin
      $display("streams %s", streams_results[i]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=lifecycle: losers and released dependants against the list ports, a request between
  // the beats of one commit, a hypothesis live for more than 256 searches, idle rebuild time

  string lifecycle_case = "";
  int lifecycle_errors_at = 0;
  string lifecycle_results[$];

  function automatic int lifecycle_error_count();
    return errors + model.errors;
  endfunction

  function automatic void lifecycle_begin(string name);
    lifecycle_case = name;
    lifecycle_errors_at = lifecycle_error_count();
    note($sformatf("case %s", name));
  endfunction

  function automatic void lifecycle_end();
    int n;
    string verdict;
    n = lifecycle_error_count() - lifecycle_errors_at;
    verdict = (n == 0) ? "pass" : $sformatf("FAIL, %0d errors", n);
    lifecycle_results.push_back($sformatf("%s: %s", lifecycle_case, verdict));
    note($sformatf("case %s: %s", lifecycle_case, verdict));
  endfunction

  // Flag a list word that enters an output register at or after the edge that ended its
  // hypothesis. The word seen first before edge c entered the register at edge c - 1.
  task automatic watch_ended_lists();
    mrg_hyp hy;
    int slot;
    forever begin
      @(tick_ev);
      for (int p = 0; p < 2; p++) begin
        if (!prev_lst_valid[p] || lst_first[p] != cycle) begin
          continue;
        end
        hy = model.by_tag[prev_lst_data[p][9:0]];
        slot = int'(prev_lst_data[p][19:10]);
        if (hy == null) begin
          continue;
        end
        if (hy.ended && hy.end_cycle < cycle && (hy.slot < 0 || hy.slot == slot)) begin
          fail($sformatf("%s: %s slot %0d: list (rebuilt %0d, build %0d) entered the lst%0d output register at edge %0d, after the %s beat at edge %0d ended it; no list may be offered for a hypothesis ended at or before that edge",
                         lifecycle_case, hy.describe(), slot, prev_lst_data[p][28], prev_lst_data[p][30:29], p,
                         cycle - 1, hy.end_reason, hy.end_cycle));
        end
      end
    end
  endtask

  // Queue one beat of a commit that may continue
  function automatic void queue_commit_beat(logic [127:0] b, bit last);
    cmt_q_data.push_back(b);
    cmt_q_last.push_back(last);
  endfunction

  // Wait for lists without ending the run, so that the later cases still run
  task automatic await_lists(mrg_hyp hs[$], int timeout, output bit ok);
    longint start;
    start = cycle;
    ok = 1;
    while (!hyps_have_lists(hs)) begin
      if (cycle - start > timeout) begin
        ok = 0;
        return;
      end
      @(tick_ev);
    end
  endtask

  // Wait for the final list of a hypothesis: a list and a rebuild for each dependence
  task automatic await_final_list(mrg_hyp h, int timeout, output bit ok);
    longint start;
    start = cycle;
    ok = 1;
    while (!h.ended && (h.lists == 0 || h.pending() > 0)) begin
      if (cycle - start > timeout) begin
        ok = 0;
        return;
      end
      @(tick_ev);
    end
  endtask

  // Losers ended at or before status_searched_upto[k] have left the count from edge
  // status_searched_at[k] on
  longint status_searched_upto[$];
  longint status_searched_at[$];
  int status_reads = 0;
  int status_misses = 0;

  // Follow the requests and commits of a case from here on
  function automatic void status_watch_start();
    status_hyps = model.live;
    status_commit_ends.delete();
    status_searched_upto.delete();
    status_searched_at.delete();
    status_reads = 0;
    status_misses = 0;
    status_watching = 1;
  endfunction

  function automatic void status_watch_stop();
    status_watching = 0;
    status_hyps.delete();
    status_commit_ends.delete();
    note($sformatf("%0d STATUS reads, %0d outside their bounds", status_reads, status_misses));
  endfunction

  // A search shown to be done by a later one
  function automatic bit status_searched(longint ended, longint rise);
    foreach (status_searched_upto[k]) begin
      if (ended <= status_searched_upto[k] && status_searched_at[k] <= rise - 5) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A commit whose last beat was accepted between the end and the rise
  function automatic bit status_commit_closed(longint ended, longint rise);
    foreach (status_commit_ends[k]) begin
      if (status_commit_ends[k] >= ended && status_commit_ends[k] <= rise) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Bounds on the live count of a STATUS read whose rvalid rose at edge rise, which shows every
  // event 5 or more cycles before the rise. A slot counts from its allocation, which a list shows,
  // until one cycle after its slot operation: 6 cycles after an end by name, and for a loser only
  // once its commit's search, which starts at the commit's last beat, has read its group.
  function automatic void status_bounds(longint rise, output int least, output int most);
    mrg_hyp h;
    bit named;
    bit listed;
    least = 0;
    most = 0;
    foreach (status_hyps[i]) begin
      h = status_hyps[i];
      if (h.accept_cycle > rise) begin
        continue;
      end
      named = h.end_reason == "winner" || h.end_reason == "released";
      listed = h.rank_valid.size() > 0 && h.rank_valid[0] <= rise - 5;
      if (!h.ended || (named && h.end_cycle > rise - 11) || (!named && !status_searched(h.end_cycle, rise))) begin
        most++;
      end
      if (listed && (!h.ended || h.end_cycle > rise ||
                     (h.end_reason == "loser" && !status_commit_closed(h.end_cycle, rise)))) begin
        least++;
      end
    end
  endfunction

  // Read STATUS once and hold its live count to its bounds
  task automatic status_read(string when, output int shown, output int least, output int most);
    logic [31:0] v;
    bit ok;
    longint seen;
    longint rise;
    shown = -1;
    least = 0;
    most = 0;
    axi_read_seen(REG_STATUS, v, ok, seen);
    if (!ok || seen < 0) begin
      fail($sformatf("%s: STATUS read aborted", lifecycle_case));
      return;
    end

    // rvalid rises at the AXI edge two clk edges before the bench first sees it
    rise = seen - 2;
    shown = int'(v[26:16]);
    status_bounds(rise, least, most);
    status_reads++;
    if (shown >= least && shown <= most) begin
      return;
    end
    status_misses++;
    if (status_misses <= 4) begin
      fail($sformatf("%s: STATUS [26:16] shows %0d live hypotheses %s in a read whose rvalid rose at edge %0d, expected %0d to %0d; a slot counts from its allocation until one cycle after the slot operation that ends it, 6 cycles after an end by name, and a loser stays counted until its commit's search, which starts at the commit's last beat, has read its group",
                     lifecycle_case, shown, when, rise, least, most));
    end
  endtask

  // Read STATUS until the given edge
  task automatic status_poll(string when, longint stop_edge);
    int shown;
    int least;
    int most;
    while (cycle < stop_edge) begin
      status_read(when, shown, least, most);
    end
  endtask

  // Origin of a 4x4 CU that no live or queued hypothesis holds
  function automatic void free_origin(output int x, output int y);
    bit [1023:0] used;
    used = '0;
    foreach (model.live[i]) begin
      used[32 * model.live[i].y + model.live[i].x] = 1;
    end
    for (int p = 0; p < 2; p++) begin
      foreach (hyp_q[p][i]) begin
        used[32 * hyp_q[p][i].y + hyp_q[p][i].x] = 1;
      end
    end
    for (y = 31; y >= 0; y--) begin
      for (x = 31; x >= 0; x--) begin
        if (!used[32 * y + x] && model.live_in_region((y / 4) * 8 + x / 4) < 15) begin
          return;
        end
      end
    end
  endfunction

  // Commit a lone 4x4 CU and request another at its origin after the beat. The probe's search
  // starts only once the earlier searches and their slot operations are done, and the request
  // leaves its input buffer only after that start, so when the request is listed every earlier
  // loser has left the count, and the reads after it must be exact.
  task automatic status_after_searches(string when);
    mrg_hyp probe;
    mrg_hyp behind;
    mrg_hyp one[$];
    bit ok;
    int x;
    int y;
    int shown;
    int least;
    int most;
    free_origin(x, y);
    probe = make_hyp(x, y, 0, 0);
    one.push_back(probe);
    send_hyp(probe);
    await_lists(one, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no list for the probe %s", lifecycle_case, probe.describe()));
      return;
    end
    commit_cus(one);
    wait_commits();

    // Request behind the probe's beat and wait for its list
    behind = make_hyp(x, y, 0, 0);
    one.delete();
    one.push_back(behind);
    send_hyp(behind);
    await_lists(one, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no list for %s, requested after the probe's beat", lifecycle_case, behind.describe()));
      return;
    end
    status_searched_upto.push_back(probe.end_cycle - 1);
    status_searched_at.push_back(behind.rank_valid[0] - 1);
    while (cycle < probe.end_cycle + 12) begin
      @(tick_ev);
    end

    // Read the settled count
    for (int k = 0; k < 3; k++) begin
      status_read(when, shown, least, most);
    end
    if (least != most) begin
      fail($sformatf("%s: bench: STATUS bounds %0d to %0d after the searches, where one count was expected",
                     lifecycle_case, least, most));
    end
    note($sformatf("STATUS shows %0d live hypotheses %s, once the probe's request is listed at edge %0d (expected %0d)",
                   shown, when, behind.rank_valid[0] - 1, least));
  endtask

  // A CU of the whole CTU commits while a burst of requests is being listed
  task automatic losers_of_whole_ctu(int delay);
    mrg_hyp w;
    mrg_hyp crossing;
    mrg_hyp one[$];
    mrg_hyp burst[$];
    logic [127:0] beats[$];
    bit ok;
    longint beat_edge;
    w = make_hyp(0, 0, 5, 5);
    one.push_back(w);
    send_hyp(w);
    await_lists(one, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no list for the 128x128 winner", lifecycle_case));
      return;
    end
    wait_cycles(20);

    // Send a burst over the CTU, with a streamed 8x32 CU among the first requests
    crossing = make_hyp(12, 21, 1, 3);
    send_random(2, 30, burst);
    send_hyp(crossing);
    burst.push_back(crossing);
    send_random(38, 30, burst);
    status_poll("during the burst", cycle + delay);

    // Drop the requests not yet presented, as the CU covers them all
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < hyp_q[p].size(); i++) begin
        hyp_q[p][i].ended = 1;
        tag_pool.push_back(hyp_q[p][i].tag);
        tag_ready[hyp_q[p][i].tag] = cycle;
      end
      hyp_q[p].delete();
    end
    beats.push_back(beat_cu(w, random_motion()));
    send_commit(beats);
    wait_commits();
    beat_edge = last_beat_cycle;
    note($sformatf("128x128 beat at edge %0d, %0d requests accepted, %0d of them listed", beat_edge,
                   count_accepted(burst), count_listed(burst)));
    status_poll("after the 128x128 beat", beat_edge + 60);
    status_after_searches("after the 128x128 commit");
    wait_cycles(20);
  endtask

  function automatic int count_accepted(mrg_hyp hs[$]);
    int n;
    n = 0;
    foreach (hs[i]) begin
      n += hs[i].accepted;
    end
    return n;
  endfunction

  function automatic int count_listed(mrg_hyp hs[$]);
    int n;
    n = 0;
    foreach (hs[i]) begin
      n += (hs[i].lists > 0);
    end
    return n;
  endfunction

  // The first beat of a two-beat commit ends listed and unlisted losers, and the last
  // beat follows 64 cycles later with the losers' upper neighbours in its rectangle. The listed
  // losers already depend on an earlier commit of the same rectangle.
  task automatic losers_before_last_beat();
    mrg_hyp first;
    mrg_hyp second;
    mrg_hyp earlier;
    mrg_hyp listed[$];
    mrg_hyp waiting[$];
    mrg_hyp others[$];
    mrg_hyp all[$];
    mrg_hyp one[$];
    bit ok;
    longint beat_edge;
    earlier = make_hyp(8, 4, 3, 2);
    first = make_hyp(8, 8, 3, 3);
    for (int i = 0; i < 4; i++) begin
      listed.push_back(make_hyp(8 + i, 8, 0, 1));
    end
    others.push_back(make_hyp(8, 16, 1, 1));
    others.push_back(make_hyp(20, 20, 1, 1));
    others.push_back(make_hyp(24, 2, 1, 1));
    all = listed;
    all.push_back(first);
    all.push_back(earlier);
    foreach (others[i]) begin
      all.push_back(others[i]);
    end
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    await_lists(all, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(20);

    // Commit above the losers first and wait for their rebuilt lists
    one.push_back(earlier);
    commit_cus(one);
    wait_commits();
    second = make_hyp(8, 4, 3, 2);
    one.delete();
    one.push_back(second);
    send_hyp(second);
    await_lists(one, 3000, ok);
    foreach (listed[i]) begin
      await_final_list(listed[i], 400, ok);
    end
    await_final_list(first, 400, ok);
    wait_cycles(20);

    // Hold the list ports so that more losers wait unlisted
    lst_hold = '{1, 1};
    for (int i = 0; i < 4; i++) begin
      waiting.push_back(make_hyp(8 + i, 12, 0, 1));
      waiting.push_back(make_hyp(12 + 2 * (i % 2), 12 + 2 * (i / 2), 1, 1));
    end
    foreach (waiting[i]) begin
      send_hyp(waiting[i]);
    end
    while (!all_accepted(waiting)) begin
      @(tick_ev);
    end
    wait_cycles(30);

    // Send the first beat, open the ports and read STATUS until the last beat
    queue_commit_beat(beat_cu(first, random_motion()), 0);
    wait_commits();
    beat_edge = last_beat_cycle;
    wait_cycles(2);
    lst_hold = '{0, 0};
    note($sformatf("first beat at edge %0d ends %0d listed and %0d unlisted losers", beat_edge, listed.size(),
                   waiting.size() - count_listed(waiting)));
    status_poll("between the beats", beat_edge + 60);
    while (cycle < beat_edge + 63) begin
      @(tick_ev);
    end
    queue_commit_beat(beat_cu(second, random_motion()), 1);
    wait_commits();
    note($sformatf("last beat at edge %0d", last_beat_cycle));
    status_poll("after the last beat", last_beat_cycle + 40);
    status_after_searches("after the two-beat commit");
    wait_cycles(20);
  endtask

  // Dependants of a 128x4 CU are released, one a cycle, while the search runs
  task automatic released_dependants(int delay, bit one_commit);
    mrg_hyp v;
    mrg_hyp dependants[$];
    mrg_hyp all[$];
    mrg_hyp one[$];
    logic [127:0] beats[$];
    bit ok;
    longint beat_edge;
    v = make_hyp(0, 8, 5, 0);
    for (int i = 0; i < 16; i++) begin
      dependants.push_back(make_hyp(2 * i, 9, i % 2, 1));
    end
    all = dependants;
    all.push_back(v);
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    await_lists(all, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(40);
    one.push_back(v);
    commit_cus(one);
    wait_commits();
    beat_edge = last_beat_cycle;

    // Release every other dependant from the given edge on
    while (cycle < beat_edge + delay - 1) begin
      @(tick_ev);
    end
    for (int i = delay % 2; i < dependants.size(); i += 2) begin
      if (one_commit) begin
        beats.push_back(beat_release(dependants[i]));
      end else begin
        queue_commit_beat(beat_release(dependants[i]), 1);
      end
    end
    if (one_commit) begin
      send_commit(beats);
    end
    wait_commits();
    note($sformatf("beat at edge %0d, releases from edge %0d to %0d", beat_edge, beat_edge + delay, last_beat_cycle));
    foreach (dependants[i]) begin
      await_final_list(dependants[i], 400, ok);
      if (!ok) begin
        fail($sformatf("%s: no rebuilt list for %s, a dependant that was not released", lifecycle_case,
                       dependants[i].describe()));
      end
    end
    wait_cycles(20);
  endtask

  // Release every live hypothesis that has a slot
  task automatic release_all_live();
    logic [127:0] beats[$];
    foreach (model.live[i]) begin
      if (model.live[i].slot >= 0) begin
        beats.push_back(beat_release(model.live[i]));
      end
    end
    if (beats.size() > 0) begin
      send_commit(beats);
    end
    wait_commits();
    wait_cycles(20);
  endtask

  // A request accepted between two beats of one commit, inside the first rectangle
  task automatic request_between_beats(int request_delay, int beat_delay);
    mrg_hyp first;
    mrg_hyp second;
    mrg_hyp h;
    mrg_hyp both[$];
    bit ok;
    longint beat_edge;
    first = make_hyp(8, 4, 3, 2);
    second = make_hyp(24, 24, 2, 2);
    both.push_back(first);
    both.push_back(second);
    send_hyp(first);
    send_hyp(second);
    await_lists(both, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(30);
    queue_commit_beat(beat_cu(first, random_motion()), 0);
    wait_commits();
    beat_edge = last_beat_cycle;
    h = make_hyp(9, 5, 0, 1);
    while (cycle < beat_edge + request_delay - 1) begin
      @(tick_ev);
    end
    send_hyp(h, 0);
    while (cycle < beat_edge + beat_delay - 1) begin
      @(tick_ev);
    end
    queue_commit_beat(beat_cu(second, random_motion()), 1);
    wait_commits();
    note($sformatf("first beat at edge %0d, request at edge %0d, last beat at edge %0d", beat_edge,
                   h.accept_cycle, last_beat_cycle));
    if (h.accept_cycle <= beat_edge || h.accept_cycle >= last_beat_cycle) begin
      fail($sformatf("%s: bench: request not accepted between the beats", lifecycle_case));
    end
    await_final_list(h, 400, ok);
    if (!ok) begin
      fail($sformatf("%s: %s, accepted at edge %0d between beats at edges %0d and %0d of one commit, got %0d lists and no final list; a beat affects only hypotheses live at its edge",
                     lifecycle_case, h.describe(), h.accept_cycle, beat_edge, last_beat_cycle, h.lists));
      end_ctu();
    end else begin
      release_all_live();
    end
  endtask

  // Two CU beats of one commit wait in the commit queue behind a 32x128 CU's writes, and a request
  // at the second beat's origin comes in behind them. Its neighbours lie outside every rectangle.
  task automatic request_behind_queued_beat(int request_delay, int lh);
    mrg_hyp tall;
    mrg_hyp square;
    mrg_hyp last;
    mrg_hyp h;
    mrg_hyp listed[$];
    mrg_hyp one[$];
    bit ok;
    longint first_edge;
    tall = make_hyp(0, 0, 3, 5);
    square = make_hyp(16, 8, 3, 3);
    last = make_hyp(24, 24, 2, 2);
    listed.push_back(tall);
    listed.push_back(square);
    listed.push_back(last);
    foreach (listed[i]) begin
      send_hyp(listed[i]);
    end
    await_lists(listed, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(30);

    // Send the first two beats back to back, the request, and the last beat at edge 44
    queue_commit_beat(beat_cu(tall, random_motion()), 0);
    queue_commit_beat(beat_cu(square, random_motion()), 0);
    while (cmt_q_data.size() > 0 || cmt_presenting) begin
      @(tick_ev);
    end
    first_edge = tall.end_cycle;
    h = make_hyp(16, 8, 3, lh);
    while (cycle < first_edge + request_delay - 2) begin
      @(tick_ev);
    end
    send_hyp(h, 0);
    while (cycle < first_edge + 42) begin
      @(tick_ev);
    end
    queue_commit_beat(beat_cu(last, random_motion()), 1);
    wait_commits();
    note($sformatf("beats at edges %0d and %0d, %s accepted at edge %0d, last beat at edge %0d", first_edge,
                   first_edge + 1, h.describe(), h.accept_cycle, last_beat_cycle));
    if (square.end_cycle != first_edge + 1 || h.accept_cycle <= square.end_cycle ||
        h.accept_cycle >= last_beat_cycle) begin
      fail($sformatf("%s: bench: beats or request not accepted at the planned edges", lifecycle_case));
    end

    // Expect its first list
    one.push_back(h);
    await_lists(one, 600, ok);
    if (!ok) begin
      fail($sformatf("%s: %s, accepted at edge %0d after the CU beat at its origin (edge %0d) and before the commit's last beat (edge %0d), got no list in 600 cycles; a request accepted between two beats of one commit can lose only to beats accepted after it",
                     lifecycle_case, h.describe(), h.accept_cycle, square.end_cycle, last_beat_cycle));
    end
    end_ctu();
  endtask

  // Commits of one to four 32x32 CUs back to back over listed 4x8 CUs, which all lose, while
  // STATUS is read without pause
  task automatic losers_of_back_to_back_commits();
    mrg_hyp winners[$];
    mrg_hyp narrow[$];
    mrg_hyp all[$];
    int cells[$];
    int n;
    int reads;
    int misses;
    int shown;
    int least;
    int most;
    bit ok;
    longint first_edge;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        winners.push_back(make_hyp(8 * i, 8 * j, 3, 3));
      end
    end
    for (int r = 0; r < 64; r++) begin
      cells.delete();
      for (int c = 0; c < 8; c++) begin
        cells.push_back(c);
      end
      cells.shuffle();
      for (int k = 0; k < 4; k++) begin
        narrow.push_back(make_hyp(4 * (r % 8) + cells[k] % 4, 4 * (r / 8) + 2 * (cells[k] / 4), 0, 1));
      end
    end
    all = winners;
    foreach (narrow[i]) begin
      all.push_back(narrow[i]);
    end
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    await_lists(all, 4000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(30);

    // Queue every commit at once and read STATUS from before the first beat
    winners.shuffle();
    n = 0;
    foreach (winners[i]) begin
      if (n == 0) begin
        n = urange(1, 4);
      end
      n--;
      queue_commit_beat(beat_cu(winners[i], random_motion()), n == 0 || i == winners.size() - 1);
    end
    first_edge = cycle;
    reads = status_reads;
    misses = status_misses;
    while (!commit_idle() || cycle < last_beat_cycle + 40) begin
      status_read("during the commits", shown, least, most);
    end
    note($sformatf("%0d CU beats from edge %0d to %0d end %0d losers, %0d live; %0d STATUS reads, %0d outside their bounds",
                   winners.size(), first_edge, last_beat_cycle, narrow.size(), model.live.size(),
                   status_reads - reads, status_misses - misses));
    if (model.live.size() != 0) begin
      fail($sformatf("%s: bench: %0d hypotheses still live after the commits", lifecycle_case, model.live.size()));
    end
    status_after_searches("after the commits");
    wait_cycles(20);
  endtask

  // Rebuild time with nothing else in the block
  task automatic idle_rebuild(mrg_hyp h, int vx, int vy, int vlw, int vlh, int phase);
    mrg_hyp v;
    mrg_hyp one[$];
    bit ok;
    longint beat_edge;
    longint entered;
    v = make_hyp(vx, vy, vlw, vlh);
    one.push_back(v);
    send_hyp(v);
    await_lists(one, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no list for %s", lifecycle_case, v.describe()));
      return;
    end
    wait_cycles(60);
    while (cycle % 8 != phase) begin
      @(tick_ev);
    end
    commit_cus(one);
    wait_commits();
    beat_edge = last_beat_cycle;
    await_final_list(h, 400, ok);
    if (!ok) begin
      fail($sformatf("%s: no rebuilt list for %s after the beat at edge %0d", lifecycle_case, h.describe(), beat_edge));
      return;
    end
    entered = h.rank_valid[$] - 1;
    note($sformatf("%s rebuilt: beat at edge %0d, list in the output register at edge %0d, %0d cycles",
                   h.describe(), beat_edge, entered, entered - beat_edge));
    if (entered - beat_edge > 20) begin
      fail($sformatf("%s: rebuilt list of %s entered the output register %0d cycles after the beat at edge %0d with nothing else running; an idle rebuild takes at most 20",
                     lifecycle_case, h.describe(), entered - beat_edge, beat_edge));
    end
  endtask

  task automatic idle_rebuilds(int hx, int hy, int hlw, int hlh, int vx, int vy, int vlw, int vlh);
    mrg_hyp h;
    mrg_hyp one[$];
    bit ok;
    h = make_hyp(hx, hy, hlw, hlh);
    one.push_back(h);
    send_hyp(h);
    await_lists(one, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no list for %s", lifecycle_case, h.describe()));
      return;
    end
    for (int phase = 0; phase < 8; phase += 3) begin
      idle_rebuild(h, vx, vy, vlw, vlh, phase);
    end
  endtask

  // Commit a 64x4 CU over a dozen loser groups that the search reads ahead of the dependant's,
  // and return the cycles from its beat to the dependant's rebuilt list. The releases follow
  // the beat back to back.
  task automatic rebuild_behind_losers(mrg_hyp d, mrg_hyp releases[$], output int cycles);
    mrg_hyp w;
    mrg_hyp group[$];
    logic [127:0] beats[$];
    longint beat_edge;
    longint entered;
    bit ok;
    cycles = -1;

    // Send the winner and three shapes at each origin that it covers
    w = make_hyp(0, 0, 4, 0);
    group.push_back(w);
    for (int x = 0; x < 16; x++) begin
      group.push_back(make_hyp(x, 0, 0, 0));
      group.push_back(make_hyp(x, 0, 0, 1));
      group.push_back(make_hyp(x, 0, 1, 1));
    end
    foreach (group[i]) begin
      send_hyp(group[i]);
    end
    await_lists(group, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(40);

    // Queue the beat and the releases on the same lane phase every time
    while (cycle % 8 != 0) begin
      @(tick_ev);
    end
    beats.push_back(beat_cu(w, random_motion()));
    send_commit(beats);
    foreach (releases[i]) begin
      queue_commit_beat(beat_release(releases[i]), 1);
    end
    wait_commits();
    beat_edge = d.event_cycles[$];
    await_final_list(d, 600, ok);
    if (!ok) begin
      fail($sformatf("%s: no rebuilt list for %s after the beat at edge %0d", lifecycle_case, d.describe(), beat_edge));
      return;
    end
    entered = d.rank_valid[$] - 1;
    cycles = int'(entered - beat_edge);
    note($sformatf("%s rebuilt: beat at edge %0d, %0d releases after it, list in the output register at edge %0d, %0d cycles",
                   d.describe(), beat_edge, releases.size(), entered, cycles));
  endtask

  // The same commit without and with a release beat in every cycle of its search. Releases may
  // delay the rebuild by at most two cycles.
  task automatic rebuild_under_releases();
    mrg_hyp d;
    mrg_hyp first[$];
    mrg_hyp none[$];
    mrg_hyp fillers[$];
    int quiet;
    int loaded;
    bit ok;

    // Place the dependant right of the CU and the hypotheses to release in the bottom two rows
    d = make_hyp(16, 0, 0, 0);
    first.push_back(d);
    send_hyp(d);
    for (int r = 6; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        for (int k = 0; k < 3; k++) begin
          fillers.push_back(make_hyp(4 * c + k, 4 * r + k, 0, 0));
        end
      end
    end
    foreach (fillers[i]) begin
      send_hyp(fillers[i]);
    end
    first = {first, fillers};
    await_lists(first, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end

    // Measure the quiet rebuild, then the one under releases
    rebuild_behind_losers(d, none, quiet);
    rebuild_behind_losers(d, fillers, loaded);
    if (quiet < 0 || loaded < 0) begin
      return;
    end
    if (loaded > quiet + 2) begin
      fail($sformatf("%s: rebuilt list of %s took %0d cycles with %0d release beats behind the CU beat and %0d without; release beats during a search may delay its rebuilds by at most 2 cycles",
                     lifecycle_case, d.describe(), loaded, fillers.size(), quiet));
    end
  endtask

  // Report a hypothesis whose final list did not come
  task automatic expect_final(mrg_hyp h, int commits);
    bit ok;
    await_final_list(h, 400, ok);
    if (!ok) begin
      fail($sformatf("%s: %s, live since edge %0d through %0d commits, has build %0d of its %0d dependences (last commit %0d), so its final list never came; every live hypothesis with a neighbour in a commit gets a rebuilt list",
                     lifecycle_case, h.describe(), h.accept_cycle, commits, h.answered, h.event_numbers.size(),
                     h.event_numbers[$]));
    end
  endtask

  // Two hypotheses through 300 one-beat commits. Each commit holds a neighbour of one of
  // them, so a search that skips both is seen wherever the search count wraps.
  task automatic long_lived_dependants();
    mrg_hyp h;
    mrg_hyp beside;
    mrg_hyp winners[$];
    mrg_hyp pair[$];
    mrg_hyp one[$];
    logic [127:0] beats[$];
    int side;
    bit ok;
    h = make_hyp(8, 8, 3, 3);
    beside = make_hyp(20, 8, 1, 1);
    pair.push_back(h);
    pair.push_back(beside);
    send_hyp(h);
    send_hyp(beside);
    await_lists(pair, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end

    // Choose the winners: 32x16 above and 16x32 left of H in turn, every fifth above the other
    side = 0;
    for (int k = 1; k <= 300; k++) begin
      if (k % 5 == 3) begin
        winners.push_back(make_hyp(20, 4, 3, 2));
      end else if (side == 0) begin
        winners.push_back(make_hyp(8, 4, 3, 2));
        side = 1;
      end else begin
        winners.push_back(make_hyp(4, 8, 2, 3));
        side = 0;
      end
    end

    // Request the next winner, of another shape, while the current one commits
    send_hyp(winners[0]);
    for (int k = 0; k < 300; k++) begin
      one.delete();
      one.push_back(winners[k]);
      await_lists(one, 3000, ok);
      if (!ok) begin
        fail($sformatf("%s: no list for winner %0d, %s", lifecycle_case, k + 1, winners[k].describe()));
        return;
      end
      if (k < 299) begin
        send_hyp(winners[k + 1]);
      end
      beats.delete();
      beats.push_back(beat_cu(winners[k], random_motion()));
      send_commit(beats);
      wait_commits();
      if (k % 50 == 49) begin
        note($sformatf("%0d commits, rebuilt lists for %0d of %0d and %0d of %0d dependences", k + 1, h.answered,
                       h.event_numbers.size(), beside.answered, beside.event_numbers.size()));
      end
    end
    expect_final(h, 300);
    expect_final(beside, 300);
  endtask

  // Requests inside and beside a CU of 4 << size samples at (0,0): one inside it unless it is
  // 4x4, and one right of it and one below it, each a column or row away, so that neither depends
  // on the CU and its first list is its only one
  function automatic void entry_requests(int size, ref mrg_hyp sent[$], ref mrg_hyp beside[$]);
    int reach;
    reach = 1 << size;
    sent.delete();
    beside.delete();
    if (size > 0) begin
      sent.push_back(make_hyp(reach - 1, reach - 1, 0, 0));
    end
    beside.push_back(make_hyp(reach + 1, 0, 0, 0));
    beside.push_back(make_hyp(0, reach + 1, 0, 0));
    sent = {sent, beside};
  endfunction

  // Release the given hypotheses in one commit
  task automatic release_all(mrg_hyp hs[$]);
    logic [127:0] beats[$];
    foreach (hs[i]) begin
      if (!hs[i].ended) begin
        beats.push_back(beat_release(hs[i]));
      end
    end
    if (beats.size() > 0) begin
      send_commit(beats);
    end
    wait_commits();
    wait_cycles(20);
  endtask

  // The CU's beat lands at each edge around the first lists of the requests inside and beside it,
  // and so meets each list as it enters a port register, or the skid register behind a held word.
  // The sweep is centred on the first-list time of the same requests without a beat. A list of
  // the loser must be dropped, and the lists of the two others must come.
  task automatic beat_at_list_entry(int size, bit held);
    mrg_hyp w;
    mrg_hyp filler;
    mrg_hyp beside[$];
    mrg_hyp sent[$];
    mrg_hyp one[$];
    logic [127:0] beats[$];
    string port_state;
    bit ok;
    int reach;
    int listed;
    int first;
    reach = 1 << size;
    listed = 0;
    port_state = held ? " behind held ports" : "";

    // Time the first lists without a beat, once the CTU's collocated set is in
    while (!set_done_cycle.exists(model.ctu.index)) begin
      @(tick_ev);
    end
    entry_requests(size, sent, beside);
    foreach (sent[i]) begin
      send_hyp(sent[i], i % 2);
    end
    await_lists(sent, 600, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    first = 1000;
    foreach (sent[i]) begin
      if (sent[i].rank_valid[0] - sent[0].accept_cycle < first) begin
        first = int'(sent[i].rank_valid[0] - sent[0].accept_cycle);
      end
    end
    release_all(sent);

    for (int d = first - 12; d < first + 6; d++) begin
      w = make_hyp(0, 0, size, size);
      one.delete();
      one.push_back(w);
      send_hyp(w);
      await_lists(one, 3000, ok);
      if (!ok) begin
        fail($sformatf("%s: no list for %s", lifecycle_case, w.describe()));
        return;
      end
      wait_cycles(10);

      // Hold the ports behind a presented word
      filler = null;
      if (held) begin
        lst_hold = '{1, 1};
        filler = make_hyp(28, 4 * (d % 8), 0, 0);
        send_hyp(filler);
        while (!filler.accepted || lst_valid === 2'b00) begin
          @(tick_ev);
        end
      end

      // Send the requests and the beat d edges after the first is accepted
      entry_requests(size, sent, beside);
      foreach (sent[i]) begin
        send_hyp(sent[i], i % 2);
      end
      while (!sent[0].accepted) begin
        @(tick_ev);
      end
      while (cycle < sent[0].accept_cycle + d - 2) begin
        @(tick_ev);
      end
      while (!all_accepted(sent)) begin
        @(tick_ev);
      end
      beats.delete();
      beats.push_back(beat_cu(w, random_motion()));
      send_commit(beats);
      wait_commits();
      wait_cycles(10);
      lst_hold = '{0, 0};

      // Expect the lists beside the rectangle
      await_lists(beside, 400, ok);
      if (!ok) begin
        foreach (beside[i]) begin
          if (beside[i].lists == 0) begin
            fail($sformatf("%s: %s got no list after the %0dx%0d CU beat at (0,0), edge %0d, beside it; a CU beat ends only the named hypothesis and those whose origin lies inside its rectangle",
                           lifecycle_case, beside[i].describe(), 4 * reach, 4 * reach, w.end_cycle));
          end
        end
        end_ctu();
        return;
      end
      if (size > 0) begin
        listed += sent[0].lists > 0;
      end
      if (filler != null) begin
        beside.push_back(filler);
      end
      release_all(beside);
    end
    note($sformatf("%0dx%0d CU beats%s from %0d to %0d edges after the requests, first lists %0d edges after them: %0d of 18 losers listed before the beat",
                   4 * reach, 4 * reach, port_state, first - 12, first + 5, first, listed));
  endtask

  // A release beat waits behind a 32x128 CU's field writes while the rebuild of the hypothesis
  // that it names is already in a lane. The lists of that hypothesis are killed while the beat
  // waits, so none may enter an output register from a few cycles into the wait until the beat
  // is taken. The beat starts to wait at a different point of the rebuild for each delay, from
  // delay 5 on, because a beat that starts to wait in the cycle that loads the rebuild register
  // (delay 4) does not stop that rebuild. That list is allowed at the ports, since the hypothesis
  // is live until its beat is taken.
  task automatic release_waiting_over_rebuild(int delay);
    mrg_hyp h;
    mrg_hyp left;
    mrg_hyp tall;
    mrg_hyp other;
    mrg_hyp all[$];
    mrg_hyp one[$];
    longint commit_edge;
    longint wait_start;
    longint entered;
    bit ok;
    h = make_hyp(20, 4, 0, 0);
    left = make_hyp(16, 4, 2, 0);
    tall = make_hyp(0, 0, 3, 5);
    other = make_hyp(28, 28, 0, 0);
    all.push_back(h);
    all.push_back(left);
    all.push_back(tall);
    all.push_back(other);
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    await_lists(all, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(30);

    // Commit the CU left of H, then fill the commit queue behind the tall CU
    one.push_back(left);
    commit_cus(one);
    wait_commits();
    commit_edge = left.end_cycle;
    while (cycle < commit_edge + delay - 3) begin
      @(tick_ev);
    end
    one.delete();
    one.push_back(tall);
    commit_cus(one);
    queue_commit_beat(beat_release(other), 1);
    queue_commit_beat(beat_release(h), 1);

    // Find the first cycle in which the release waits
    wait_start = -1;
    while (!h.ended) begin
      if (wait_start < 0 && cmt_valid && cmt_data[1:0] == 2'd1 && int'(cmt_data[11:2]) == h.slot &&
          cmt_ready !== 1'b1) begin
        wait_start = cycle;
      end
      @(tick_ev);
    end
    wait_cycles(40);
    note($sformatf("%s: left CU beat at edge %0d, release waits from edge %0d to %0d, %0d lists",
                   h.describe(), commit_edge, wait_start, h.end_cycle, h.lists));
    if (h.event_numbers.size() == 0) begin
      fail($sformatf("%s: bench: %s is no dependant of the CU left of it", lifecycle_case, h.describe()));
    end
    if (wait_start < 0) begin
      fail($sformatf("%s: bench: the release of %s never waited", lifecycle_case, h.describe()));
      return;
    end
    foreach (h.rank_valid[i]) begin
      entered = h.rank_valid[i] - 1;
      if (entered >= wait_start + 6 && entered < h.end_cycle) begin
        fail($sformatf("%s: list of %s entered an output register at edge %0d while the release beat naming it had waited at the commit port since edge %0d (taken at edge %0d); the lists of a hypothesis that a waiting beat will end are killed while it waits",
                       lifecycle_case, h.describe(), entered, wait_start, h.end_cycle));
      end
    end
  endtask

  // Region 9 holds 16 live hypotheses. The first beat of a two-beat commit ends the left half,
  // whose slots stay taken until the search, so six requests sent after it wait in the input
  // buffers when the search starts. The last beat covers the right half, so the three requests
  // there lose, and the three in the left half stay and get lists. These sit at the region's
  // corner, so that they do not depend on the commit.
  task automatic requests_waiting_at_search();
    mrg_hyp left;
    mrg_hyp right;
    mrg_hyp region[$];
    mrg_hyp staying[$];
    mrg_hyp losing[$];
    bit ok;
    left = make_hyp(4, 4, 1, 2);
    right = make_hyp(6, 4, 1, 2);
    region.push_back(left);
    region.push_back(right);
    for (int i = 0; i < 16; i++) begin
      if (i != 0 && i != 2) begin
        region.push_back(make_hyp(4 + i % 4, 4 + i / 4, 0, 0));
      end
    end
    foreach (region[i]) begin
      send_hyp(region[i]);
    end
    await_lists(region, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(20);

    // End the left half, then send the requests
    queue_commit_beat(beat_cu(left, random_motion()), 0);
    wait_commits();
    staying.push_back(make_hyp(4, 4, 1, 0));
    staying.push_back(make_hyp(4, 4, 0, 1));
    staying.push_back(make_hyp(4, 4, 0, 0));
    for (int i = 0; i < 3; i++) begin
      losing.push_back(make_hyp(6, 4 + i, 1, 0));
      send_hyp(staying[i], 0);
      send_hyp(losing[i], 1);
    end
    while (!all_accepted(staying) || !all_accepted(losing)) begin
      @(tick_ev);
    end
    wait_cycles(10);
    queue_commit_beat(beat_cu(right, random_motion()), 1);
    wait_commits();
    note($sformatf("beats at edges %0d and %0d, six requests accepted between them", left.end_cycle, right.end_cycle));

    // Expect lists for the left three only; the model flags a list of a loser
    await_lists(staying, 600, ok);
    foreach (staying[i]) begin
      if (staying[i].lists == 0) begin
        fail($sformatf("%s: %s, accepted at edge %0d after the CU beat over its origin (edge %0d) and waiting in an input buffer when the search started, got no list; a request loses only to beats accepted after it",
                       lifecycle_case, staying[i].describe(), staying[i].accept_cycle, left.end_cycle));
      end
    end
    wait_cycles(60);
    end_ctu();
  endtask

  // The first list of a dependant waits in a held port register while its rebuild is built. The
  // ports open and a release beat ends it after that word is taken and before the rebuilt list is
  // out, which must then never come.
  task automatic release_between_lists(int delay);
    mrg_hyp h;
    mrg_hyp left;
    mrg_hyp one[$];
    logic [127:0] beats[$];
    longint commit_edge;
    bit ok;
    h = make_hyp(20, 4, 0, 0);
    left = make_hyp(16, 4, 2, 0);
    one.push_back(left);
    send_hyp(left);
    await_lists(one, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no list for %s", lifecycle_case, left.describe()));
      return;
    end
    wait_cycles(10);

    // Hold the ports until the first list of H is presented
    lst_hold = '{1, 1};
    send_hyp(h);
    while (lst_valid === 2'b00) begin
      @(tick_ev);
    end
    wait_cycles(4);
    commit_cus(one);
    wait_commits();
    commit_edge = left.end_cycle;
    while (cycle < commit_edge + delay - 1) begin
      @(tick_ev);
    end
    lst_hold = '{0, 0};
    while (h.lists == 0) begin
      @(tick_ev);
    end

    // Release H
    wait_cycles(1);
    beats.push_back(beat_release(h));
    send_commit(beats);
    wait_commits();
    wait_cycles(40);
    note($sformatf("%s: left CU beat at edge %0d, ports open at edge %0d, first list at edge %0d, released at edge %0d, %0d lists",
                   h.describe(), commit_edge, commit_edge + delay, h.rank_valid[0], h.end_cycle, h.lists));
    if (h.event_numbers.size() == 0) begin
      fail($sformatf("%s: bench: %s is no dependant of the CU left of it", lifecycle_case, h.describe()));
    end
  endtask

  task automatic test_lifecycle();
    for (int i = 0; i < 60; i++) begin
      plan_ctu(i % 15, i / 15);
    end
    col_enable = 1;
    intra_pct = 0;
    fork
      watch_ended_lists();
    join_none

    lifecycle_begin("losers of a burst under a 128x128 CU");
    status_watch_start();
    for (int k = 0; k < 6; k++) begin
      losers_of_whole_ctu(10 + 10 * k);
    end
    status_watch_stop();
    lifecycle_end();
    end_ctu();

    lifecycle_begin("losers of the first beat of a two-beat commit");
    status_watch_start();
    losers_before_last_beat();
    status_watch_stop();
    lifecycle_end();
    end_ctu();

    lifecycle_begin("dependants released during their search");
    for (int k = 0; k < 6; k++) begin
      released_dependants(3 + 2 * k, k % 2);
      release_all_live();
    end
    lifecycle_end();
    end_ctu();

    lifecycle_begin("request between two beats of one commit");
    request_between_beats(1, 4);
    request_between_beats(2, 8);
    request_between_beats(3, 15);
    lifecycle_end();
    end_ctu();

    lifecycle_begin("STATUS through back-to-back commits over 4x8 losers");
    for (int k = 0; k < 2; k++) begin
      status_watch_start();
      losers_of_back_to_back_commits();
      status_watch_stop();
      end_ctu();
    end
    lifecycle_end();

    lifecycle_begin("request at the origin of a CU beat waiting in the commit queue");
    for (int k = 0; k < 6; k++) begin
      request_behind_queued_beat(3 + (k / 2) * 3 + (k / 4), 1 + k % 2);
    end
    lifecycle_end();

    lifecycle_begin("CU beat as first lists enter a port or skid register");
    for (int k = 0; k < 10; k++) begin
      beat_at_list_entry(k % 5, 0);
    end
    beat_at_list_entry(1, 1);
    beat_at_list_entry(3, 1);
    lifecycle_end();
    end_ctu();

    lifecycle_begin("release beat waiting while its hypothesis is rebuilt");
    for (int delay = 5; delay < 20; delay++) begin
      release_waiting_over_rebuild(delay);
    end
    lifecycle_end();
    end_ctu();

    lifecycle_begin("requests in the input buffers at the search start");
    for (int k = 0; k < 4; k++) begin
      requests_waiting_at_search();
    end
    lifecycle_end();

    lifecycle_begin("release between the first and the rebuilt list of a dependant");
    for (int k = 0; k < 24; k++) begin
      release_between_lists(4 + k % 12);
    end
    lifecycle_end();
    end_ctu();

    lifecycle_begin("idle rebuild of a 64x64 CU");
    idle_rebuilds(11, 7, 4, 4, 10, 22, 2, 1);
    lifecycle_end();
    end_ctu();

    lifecycle_begin("idle rebuild of a 4x8 CU");
    idle_rebuilds(11, 15, 0, 1, 10, 16, 2, 2);
    lifecycle_end();
    end_ctu();

    lifecycle_begin("rebuild behind losers while release beats arrive");
    rebuild_under_releases();
    lifecycle_end();
    end_ctu();

    lifecycle_begin("dependants live for 300 searches");
    long_lived_dependants();
    lifecycle_end();
    end_ctu();

    foreach (lifecycle_results[i]) begin
      note(lifecycle_results[i]);
    end
  endtask

  // A CU beat of a two-beat commit covers the dependants of the previous commit while their
  // rebuilds are being issued. The beat lands on a different rebuild for each delay, and the
  // last beat follows 60 cycles later, so a rebuild that escapes the beat reaches the ports.
  task automatic beat_over_rebuilds(int delay);
    mrg_hyp w;
    mrg_hyp covering;
    mrg_hyp later;
    mrg_hyp dependants[$];
    mrg_hyp all[$];
    mrg_hyp one[$];
    bit ok;
    longint beat_edge;
    w = make_hyp(0, 8, 5, 0);
    covering = make_hyp(0, 9, 5, 0);
    later = make_hyp(24, 24, 2, 2);
    for (int i = 0; i < 16; i++) begin
      dependants.push_back(make_hyp(2 * i, 9, i % 2, 1));
    end
    all = dependants;
    all.push_back(w);
    all.push_back(covering);
    all.push_back(later);
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    await_lists(all, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(40);

    // Commit the row above, then cover the rebuilt row with the first beat of the next commit
    one.push_back(w);
    commit_cus(one);
    wait_commits();
    beat_edge = last_beat_cycle;
    while (cycle < beat_edge + delay - 1) begin
      @(tick_ev);
    end
    queue_commit_beat(beat_cu(covering, random_motion()), 0);
    wait_commits();
    note($sformatf("row beat at edge %0d, covering beat at edge %0d, %0d of %0d dependants rebuilt before it",
                   beat_edge, last_beat_cycle, count_rebuilt(dependants), dependants.size()));
    while (cycle < last_beat_cycle + 59) begin
      @(tick_ev);
    end
    queue_commit_beat(beat_cu(later, random_motion()), 1);
    wait_commits();
    wait_cycles(40);
    release_all_live();
  endtask

  function automatic int count_rebuilt(mrg_hyp hs[$]);
    int n;
    n = 0;
    foreach (hs[i]) begin
      n += (hs[i].answered > 0);
    end
    return n;
  endfunction

  // The first beat of a two-beat commit ends its CU and fifteen losers that fill the region with
  // it. The losers' slots stay taken until the search of the last beat, so all but the first of
  // the requests that the bench then sends into that region still wait at the intake when the
  // search starts. They can lose only to the last beat.
  task automatic requests_before_last_beat(int gap);
    mrg_hyp first;
    mrg_hyp second;
    mrg_hyp all[$];
    mrg_hyp requests[$];
    bit ok;
    longint beat_edge;
    first = make_hyp(8, 4, 2, 2);
    second = make_hyp(24, 24, 2, 2);
    all.push_back(first);
    all.push_back(second);

    // Fill the region of the first CU with losers
    for (int i = 0; i < 15; i++) begin
      if (i < 8) begin
        all.push_back(make_hyp(8 + i % 4, 4 + 2 * (i / 4), 0, 1));
      end else begin
        all.push_back(make_hyp(8 + 2 * (i % 2), 4 + (i - 8) / 2, 1, 0));
      end
    end
    foreach (all[i]) begin
      send_hyp(all[i]);
    end
    await_lists(all, 3000, ok);
    if (!ok) begin
      fail($sformatf("%s: no first lists", lifecycle_case));
      return;
    end
    wait_cycles(30);
    queue_commit_beat(beat_cu(first, random_motion()), 0);
    wait_commits();
    beat_edge = last_beat_cycle;

    // Fill both intake queues with requests in the first CU
    for (int i = 0; i < 6; i++) begin
      requests.push_back(make_hyp(9 + i % 3, 5 + i / 3, 0, 1));
      send_hyp(requests[i], i % 2);
    end
    while (!all_accepted(requests)) begin
      @(tick_ev);
    end
    wait_cycles(gap);
    queue_commit_beat(beat_cu(second, random_motion()), 1);
    wait_commits();
    note($sformatf("first beat at edge %0d, requests from edge %0d to %0d, last beat at edge %0d", beat_edge,
                   requests[0].accept_cycle, requests[$].accept_cycle, last_beat_cycle));

    // Expect a final list for every request
    foreach (requests[i]) begin
      if (requests[i].accept_cycle <= beat_edge || requests[i].accept_cycle >= last_beat_cycle) begin
        fail($sformatf("%s: bench: %s not accepted between the beats", lifecycle_case, requests[i].describe()));
      end
      await_final_list(requests[i], 400, ok);
      if (!ok) begin
        fail($sformatf("%s: %s, accepted at edge %0d between beats at edges %0d and %0d of one commit, got %0d lists and no final list; it can lose only to beats accepted after it",
                       lifecycle_case, requests[i].describe(), requests[i].accept_cycle, beat_edge, last_beat_cycle,
                       requests[i].lists));
      end
    end
    release_all_live();
  endtask

  task automatic kill_edges_cases();
    fork
      watch_ended_lists();
    join_none

    lifecycle_begin("CU beat at the load of a rebuild of a covered dependant");
    for (int delay = 4; delay < 40; delay++) begin
      beat_over_rebuilds(delay);
      end_ctu();
    end
    lifecycle_end();

    lifecycle_begin("requests at the intake when the search of their commit starts");
    for (int gap = 0; gap < 40; gap += 13) begin
      requests_before_last_beat(gap);
      end_ctu();
    end
    lifecycle_end();

    foreach (lifecycle_results[i]) begin
      note(lifecycle_results[i]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Commits against the snapshot contexts of every lane, requests that read a touched context
  // afterwards, and the list rate of each port (run in test=streams)

  // A 4x4 CU in region r at an offset inside it
  function automatic mrg_hyp region_cu(int r, int dx, int dy);
    return make_hyp(4 * (r % 8) + dx, 4 * (r / 8) + dy, 0, 0);
  endfunction

  function automatic bit depends_on_any(mrg_hyp h, mrg_hyp winners[$]);
    foreach (winners[i]) begin
      if (h.depends_on(winners[i].x, winners[i].y, 1, 1) || h.origin_in(winners[i].x, winners[i].y, 1, 1)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Every context of every lane holds a region whose lists wait behind the held ports when a 4x4 CU
  // at the region's corner commits. A request sent after that commit reads the CU's record as its
  // left neighbour, so its first list must show the record however its region's context was kept.
  task automatic touched_then_read(int regions, int per_region);
    mrg_hyp winners[$];
    mrg_hyp waiting[$];
    mrg_hyp probes[$];
    mrg_hyp group[$];
    mrg_hyp h;
    int picked[$];
    int offsets[8][2] = '{'{2, 2}, '{3, 2}, '{2, 3}, '{3, 3}, '{2, 0}, '{3, 0}, '{0, 2}, '{0, 3}};
    note($sformatf("commits against %0d regions whose contexts wait behind held ports", regions));

    // Pick the regions and their corner CUs
    for (int k = 0; k < regions; k++) begin
      picked.push_back((5 * k + urange(0, 4)) % 64);
    end
    picked.sort();
    for (int k = picked.size() - 1; k > 0; k--) begin
      if (picked[k] == picked[k - 1]) begin
        picked.delete(k);
      end
    end
    foreach (picked[k]) begin
      winners.push_back(region_cu(picked[k], 0, 0));
    end

    // Send the corner CUs first, for their slots
    foreach (winners[i]) begin
      send_hyp(winners[i]);
    end
    wait_lists(winners, 8000, "lists of the corner CUs");
    wait_settled();

    // Fill every context with waiting work
    lst_hold = '{1, 1};
    foreach (picked[k]) begin
      for (int j = 0; j < per_region; j++) begin
        h = region_cu(picked[k], offsets[j % 8][0], offsets[j % 8][1]);
        if (!depends_on_any(h, winners)) begin
          waiting.push_back(h);
          send_hyp(h);
        end
      end
    end
    while (!all_accepted(waiting)) begin
      @(tick_ev);
    end
    wait_cycles(600);

    // Commit the corners, four CU beats a commit
    foreach (winners[i]) begin
      group.push_back(winners[i]);
      if (group.size() == 4 || i == winners.size() - 1) begin
        commit_cus(group);
        group.delete();
      end
    end
    wait_commits();
    wait_cycles(30);

    // Read the new records through the contexts
    foreach (picked[k]) begin
      probes.push_back(region_cu(picked[k], 1, 0));
      send_hyp(probes[k]);
    end
    while (!all_accepted(probes)) begin
      @(tick_ev);
    end
    wait_cycles(20);
    lst_hold = '{0, 0};
    wait_lists(probes, 8000, "lists of the requests after the commits");
    wait_lists(waiting, 8000, "lists behind the held ports");
    wait_settled();
    end_ctu();
  endtask

  // Requests of 16 4x4 CUs in each of the given regions keep every lane busy, and each port must
  // show that all of its LANES/2 lanes build lists
  task automatic port_rates(int regions);
    mrg_hyp all[$];
    longint start;
    longint stop;
    longint lists0[2];
    real rate[2];
    real bound;
    note($sformatf("list rate of each port for %0d regions of 16 requests", regions));
    while (!set_done_cycle.exists(model.ctu.index)) begin
      @(tick_ev);
    end
    wait_cycles(20);
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < regions; k++) begin
        all.push_back(region_cu((3 * k) % 64, i % 4, i / 4));
        send_hyp(all[$], k % 2);
      end
    end

    // Measure from the last request taken to the point where three quarters of the lists are out,
    // before the last regions leave lanes idle
    while (!all_accepted(all)) begin
      @(tick_ev);
    end
    start = cycle;
    lists0 = lists_port;
    while (count_listed(all) < 3 * all.size() / 4) begin
      if (cycle - start > 8000) begin
        fail("port rate burst never completed");
        finish_run();
      end
      @(tick_ev);
    end
    stop = cycle;
    for (int p = 0; p < 2; p++) begin
      rate[p] = real'(lists_port[p] - lists0[p]) / real'(stop - start);
      figure($sformatf("port%0d_list_rate", p), $sformatf("%0.3f", rate[p]));
    end
    note($sformatf("%0d lists in %0d cycles: %0.3f on lst0, %0.3f on lst1",
                   lists_port[0] + lists_port[1] - lists0[0] - lists0[1], stop - start, rate[0], rate[1]));

    // A lane finishes at most one list every 8 cycles, so a port that carries more than its lanes
    // less one can give has every one of its lanes building
    bound = real'(lanes / 2 - 1) / 8.0;
    for (int p = 0; p < 2; p++) begin
      if (rate[p] <= bound) begin
        fail($sformatf("lst%0d carried %0.3f lists a cycle, no more than the %0.3f that all but one of its lanes give",
                       p, rate[p], bound));
      end
    end
    wait_settled();
    end_ctu();
  endtask

  task automatic contexts_cases();
    for (int k = 0; k < 3; k++) begin
      touched_then_read(24, 6);
    end
    port_rates(24);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("trace_from=%d", trace_from));
    rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    model = new();
    tags_reset();
    hyp_data[0] = '0;
    hyp_data[1] = '0;
    if (test_name == "axi_sensor") begin
      sns_period_ns = 40.0371;
    end
    $display("test %s, seed %0d, clk period %0.6f ns, %0d lanes", test_name, seed, period_ns, lanes);

    // Power-on reset, all three domains
    repeat (10) @(tick_ev);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    pix_rst_n = 1'b1;
    @(tick_ev);
    #(period_ns * 0.29);
    axi_rst_n = 1'b1;
    repeat (4) @(tick_ev);
    core_enable = 1;

    run_test(test_name);

    // A second test in the same run, from the CTU where the first one ended
    if ($value$plusargs("then=%s", then_name)) begin
      follow_with(then_name);
    end
    finish_run();
  end

  // Run one test by name
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "partitions": test_partitions();
      "random_commits": test_random_commits();
      "rebuild": test_rebuild();
      "passthrough": test_passthrough();
      "resets": test_resets();
      "axi_sensor": test_axi_sensor();
      "ctu_boundary": test_ctu_boundary();
      "collision": test_collision();
      "ports": test_ports();
      "directed": test_directed();
      "intake": test_intake();
      "streams": test_streams();
      "lifecycle": test_lifecycle();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Start a second test where the first one ended. The first test's rebuild figure is given
  // here, and the second one's rebuilds are not timed, so that the run keeps the first test's
  // figure. The CTU plan is cut after the current CTU, and the random draws restart from
  // +then_seed so that the second test's traffic does not depend on the first one's length.
  task automatic follow_with(string name);
    int then_seed;
    then_seed = seed;
    void'($value$plusargs("then_seed=%d", then_seed));
    note($sformatf("test %s follows, seed %0d", name, then_seed));
    if (model.rebuild_samples > 0 && time_rebuilds) begin
      figure("rebuild_cycles", $sformatf("%0d", model.rebuild_max));
    end
    time_rebuilds = 0;
    while (plan_x.size() > model.ctu.index + 1) begin
      void'(plan_x.pop_back());
      void'(plan_y.pop_back());
    end
    rng = rng_start ^ (64'(then_seed) * 64'h9E37_79B9_7F4A_7C15);
    following = 1;
    run_test(name);
  endtask

endmodule
