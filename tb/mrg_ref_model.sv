// Merge list reference model

`timescale 1ns / 1ps

package mrg_ref_model;

  typedef logic [63:0] rec_t;

  // Record fields
  function automatic int rec_mv(rec_t r, int k);
    logic signed [12:0] v;
    v = r[13*k +: 13];
    return int'(v);
  endfunction

  function automatic int rec_ref(rec_t r, int l);
    return (l == 0) ? int'(r[54:52]) : int'(r[57:55]);
  endfunction

  function automatic int rec_dir(rec_t r);
    return int'(r[59:58]);
  endfunction

  function automatic rec_t make_rec(int dir, int mv0x, int mv0y, int mv1x, int mv1y,
                                    int ref0, int ref1, int bcw, int hpel);
    rec_t r;
    r = '0;
    if (dir == 0) begin
      return r;
    end
    r[59:58] = 2'(dir);
    if (dir & 1) begin
      r[12:0] = 13'(mv0x);
      r[25:13] = 13'(mv0y);
      r[54:52] = 3'(ref0);
    end
    if (dir & 2) begin
      r[38:26] = 13'(mv1x);
      r[51:39] = 13'(mv1y);
      r[57:55] = 3'(ref1);
    end
    r[62:60] = 3'(bcw);
    r[63] = 1'(hpel);
    return r;
  endfunction

  function automatic bit same_motion(rec_t a, rec_t b);
    return a[59:0] == b[59:0];
  endfunction

  function automatic int clip(int lo, int hi, int v);
    if (v < lo) return lo;
    if (v > hi) return hi;
    return v;
  endfunction

  function automatic int iabs(int v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int sext16(logic [15:0] v);
    logic signed [15:0] s;
    s = v;
    return int'(s);
  endfunction

  function automatic string rec_str(rec_t r);
    if (r[59:58] == 0 && r == '0) begin
      return "unavail";
    end
    return $sformatf("d%0d L0(%0d,%0d r%0d) L1(%0d,%0d r%0d) bcw%0d hp%0d",
                     rec_dir(r), rec_mv(r, 0), rec_mv(r, 1), rec_ref(r, 0),
                     rec_mv(r, 2), rec_mv(r, 3), rec_ref(r, 1), r[62:60], r[63]);
  endfunction

  // Candidate sources, for coverage and messages
  localparam int SRC_SPATIAL = 0;
  localparam int SRC_TEMPORAL = 1;
  localparam int SRC_HISTORY = 2;
  localparam int SRC_PAIRWISE = 3;
  localparam int SRC_ZERO = 4;

  // Commit beat kinds
  localparam int KIND_CU = 0;
  localparam int KIND_RELEASE = 1;
  localparam int KIND_CTU_END = 2;
  localparam int KIND_RESERVED = 3;

  // Picture configuration as the core holds it
  class mrg_config;
    int width = 1920;
    int height = 1080;
    bit slice_b = 1;
    bit col_from_l0 = 0;
    bit no_backward_pred = 0;
    bit tmvp_enable = 1;
    int num_ref_l0 = 1;
    int num_ref_l1 = 1;
    int poc_cur = 8;
    int poc_col = 16;
    int poc_target[2] = '{default: 0};
    int poc_colref[2][8];
    int scale[32] = '{default: 0};

    function new();
      poc_target[0] = 4;
      poc_target[1] = 12;
      for (int k = 0; k < 8; k++) begin
        poc_colref[0][k] = 12 - 4 * k;
        poc_colref[1][k] = 20 + 4 * k;
      end
      compute_scale();
    endfunction

    // Decode the register images
    function void load(logic [31:0] pic_size, logic [31:0] slice, logic [31:0] cur,
                       logic [31:0] col, logic [31:0] target, logic [31:0] colref[8]);
      width = int'(pic_size[12:0]);
      height = int'(pic_size[28:16]);
      slice_b = slice[0];
      col_from_l0 = slice[1];
      no_backward_pred = slice[2];
      tmvp_enable = slice[3];
      num_ref_l0 = int'(slice[7:4]);
      num_ref_l1 = int'(slice[11:8]);
      poc_cur = sext16(cur[15:0]);
      poc_col = sext16(col[15:0]);
      poc_target[0] = sext16(target[15:0]);
      poc_target[1] = sext16(target[31:16]);
      for (int k = 0; k < 8; k++) begin
        poc_colref[0][k] = sext16(colref[k][15:0]);
        poc_colref[1][k] = sext16(colref[k][31:16]);
      end
      compute_scale();
    endfunction

    // Scale factor table, index X*16 + L*8 + r
    function void compute_scale();
      int tb;
      int td;
      int tx;
      for (int x = 0; x < 2; x++) begin
        for (int l = 0; l < 2; l++) begin
          for (int r = 0; r < 8; r++) begin
            tb = clip(-128, 127, poc_cur - poc_target[x]);
            td = clip(-128, 127, poc_col - poc_colref[l][r]);
            if (td == 0) begin
              scale[x * 16 + l * 8 + r] = 256;
            end else begin
              tx = (16384 + (iabs(td) >> 1)) / td;
              scale[x * 16 + l * 8 + r] = clip(-4096, 4095, (tb * tx + 32) >>> 6);
            end
          end
        end
      end
    endfunction

    function mrg_config copy();
      mrg_config c;
      c = new();
      c.width = width;
      c.height = height;
      c.slice_b = slice_b;
      c.col_from_l0 = col_from_l0;
      c.no_backward_pred = no_backward_pred;
      c.tmvp_enable = tmvp_enable;
      c.num_ref_l0 = num_ref_l0;
      c.num_ref_l1 = num_ref_l1;
      c.poc_cur = poc_cur;
      c.poc_col = poc_col;
      c.poc_target = poc_target;
      c.poc_colref = poc_colref;
      c.compute_scale();
      return c;
    endfunction
  endclass

  // One collocated set (current CTU, then the CTU to its right)
  class mrg_colset;
    rec_t r[512] = '{default: '0};
  endclass

  // Hypothesis with its bench-side history
  class mrg_hyp;
    int tag = 0;
    int x = 0;
    int y = 0;
    int lw = 0;
    int lh = 0;
    int qt = 0;
    int mtt = 0;
    logic [4:0] avail = '0;

    int serial = 0;
    bit presented = 0;
    bit accepted = 0;
    bit ended = 0;
    longint accept_cycle = 0;
    longint end_cycle = 0;
    string end_reason;
    int slot = -1;
    int port = -1;
    int ctu_index = 0;
    int accept_commits = 0;
    int initial_lists = 0;
    int rebuilt_lists = 0;
    int lists = 0;
    int first_seq = -1;
    int newest_count = -1;
    int event_numbers[$];
    longint event_cycles[$];
    int answered = 0;
    int ranks[$];
    longint rank_valid[$];
    int rank_port[$];

    function int w();
      return 1 << lw;
    endfunction

    function int h();
      return 1 << lh;
    endfunction

    function int region();
      return (y >> 2) * 8 + (x >> 2);
    endfunction

    function logic [47:0] pack();
      logic [47:0] d;
      d = '0;
      d[9:0] = 10'(tag);
      d[14:10] = 5'(x);
      d[19:15] = 5'(y);
      d[22:20] = 3'(lw);
      d[25:23] = 3'(lh);
      d[28:26] = 3'(qt);
      d[31:29] = 3'(mtt);
      d[36:32] = avail;
      return d;
    endfunction

    // Dependences still waiting for their rebuilt list
    function int pending();
      return ended ? 0 : event_numbers.size() - answered;
    endfunction

    function bit origin_in(int rx, int ry, int rw, int rh);
      return x >= rx && x < rx + rw && y >= ry && y < ry + rh;
    endfunction

    // Five spatial positions, order B1, A1, B0, A0, B2
    function void positions(output int px[5], output int py[5]);
      px[0] = x + w() - 1;
      py[0] = y - 1;
      px[1] = x - 1;
      py[1] = y + h() - 1;
      px[2] = x + w();
      py[2] = y - 1;
      px[3] = x - 1;
      py[3] = y + h();
      px[4] = x - 1;
      py[4] = y - 1;
    endfunction

    function bit depends_on(int rx, int ry, int rw, int rh);
      int px[5];
      int py[5];
      positions(px, py);
      for (int k = 0; k < 5; k++) begin
        if (px[k] >= rx && px[k] < rx + rw && py[k] >= ry && py[k] < ry + rh) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string describe();
      return $sformatf("tag %0d (%0dx%0d at %0d,%0d avail %b)", tag, 4 * w(), 4 * h(), x, y, avail);
    endfunction
  endclass

  // Committed motion as one CTU's lists see it
  class mrg_ctu;
    int index = 0;
    int ctu_x = 0;
    int ctu_y = 0;
    int first_commit = 0;
    mrg_config cfg;
    rec_t above[1024] = '{default: '0};
    bit above_known[1024] = '{default: 0};
    rec_t left[32] = '{default: '0};
    bit left_known = 0;
    rec_t corner = '0;
    bit corner_known = 0;
    rec_t hist[$];
    mrg_colset col;
    int field_n[1024][$];
    rec_t field_r[1024][$];
    int unknown_reads = 0;

    function void write(int px, int py, int n, rec_t r);
      field_n[py * 32 + px].push_back(n);
      field_r[py * 32 + px].push_back(r);
    endfunction

    function rec_t field(int px, int py, int n);
      int k;
      k = py * 32 + px;
      for (int i = field_n[k].size() - 1; i >= 0; i--) begin
        if (field_n[k][i] <= n) begin
          return field_r[k][i];
        end
      end
      return '0;
    endfunction

    function rec_t field_latest(int px, int py);
      int k;
      k = py * 32 + px;
      if (field_r[k].size() == 0) begin
        return '0;
      end
      return field_r[k][field_r[k].size() - 1];
    endfunction

    function bit in_picture(int px, int py);
      int gx;
      int gy;
      gx = ctu_x * 128 + 4 * px;
      gy = ctu_y * 128 + 4 * py;
      return gx >= 0 && gx < cfg.width && gy >= 0 && gy < cfg.height;
    endfunction

    // Record seen at a neighbour position after n commits
    function rec_t read(int px, int py, int n);
      int column;
      if (px >= 0 && px < 32 && py >= 0 && py < 32) begin
        return field(px, py, n);
      end
      if (py >= 32 || (px >= 32 && py >= 0)) begin
        return '0;
      end
      if (py == -1 && px >= 0) begin
        column = ctu_x * 32 + px;
        if (column >= 1024) begin
          return '0;
        end
        if (!above_known[column] && in_picture(px, py)) begin
          unknown_reads++;
        end
        return above[column];
      end
      if (px == -1 && py >= 0) begin
        if (!left_known && in_picture(px, py)) begin
          unknown_reads++;
        end
        return left[py];
      end
      if (!corner_known && in_picture(px, py)) begin
        unknown_reads++;
      end
      return corner;
    endfunction

    function rec_t col_at(int cx, int cy);
      if (col == null) begin
        unknown_reads++;
        return '0;
      end
      if (cx >= 16) begin
        return col.r[256 + cy * 16 + cx - 16];
      end
      return col.r[cy * 16 + cx];
    endfunction

    static function int scale_mv(int f, int m);
      longint p;
      longint s;
      p = longint'(f) * longint'(m);
      s = ((p < 0 ? -p : p) + 127) >>> 8;
      if (p < 0) begin
        s = -s;
      end
      return clip(-4096, 4095, int'(s));
    endfunction

    static function int average(int a, int b);
      int s;
      s = a + b;
      if (s >= 0) begin
        return s >>> 1;
      end
      return (s + 1) >>> 1;
    endfunction

    // Temporal candidate; returns 0 when there is none
    function bit temporal(mrg_hyp hy, output rec_t t);
      int w;
      int h;
      bit c0_ok;
      rec_t c0;
      rec_t c1;
      rec_t colrec;
      int d;
      int lcol;
      int colref;
      int f;
      int mv[2][2];
      t = '0;
      w = hy.w();
      h = hy.h();
      if (!cfg.tmvp_enable || w * h <= 2) begin
        return 0;
      end
      c0_ok = (hy.y + h < 32) && (ctu_x * 128 + 4 * (hy.x + w) < cfg.width) &&
              (ctu_y * 128 + 4 * (hy.y + h) < cfg.height);
      c0 = '0;
      if (c0_ok) begin
        c0 = col_at((hy.x + w) >> 1, (hy.y + h) >> 1);
      end
      c1 = col_at((hy.x + (w >> 1)) >> 1, (hy.y + (h >> 1)) >> 1);
      if (c0_ok && rec_dir(c0) != 0) begin
        colrec = c0;
      end else if (rec_dir(c1) != 0) begin
        colrec = c1;
      end else begin
        return 0;
      end
      d = rec_dir(colrec);
      mv = '{'{0, 0}, '{0, 0}};
      for (int x = 0; x < (cfg.slice_b ? 2 : 1); x++) begin
        if (d == 1) begin
          lcol = 0;
        end else if (d == 2) begin
          lcol = 1;
        end else if (cfg.no_backward_pred) begin
          lcol = x;
        end else begin
          lcol = cfg.col_from_l0 ? 1 : 0;
        end
        colref = rec_ref(colrec, lcol);
        f = cfg.scale[x * 16 + lcol * 8 + colref];
        mv[x][0] = scale_mv(f, rec_mv(colrec, 2 * lcol));
        mv[x][1] = scale_mv(f, rec_mv(colrec, 2 * lcol + 1));
      end
      if (cfg.slice_b) begin
        t = make_rec(3, mv[0][0], mv[0][1], mv[1][0], mv[1][1], 0, 0, 0, 0);
      end else begin
        t = make_rec(1, mv[0][0], mv[0][1], 0, 0, 0, 0, 0, 0);
      end
      return 1;
    endfunction

    // Records at a field position written by commits lo..hi, and the one before them
    function void versions(int px, int py, int lo, int hi, ref rec_t vals[$]);
      int k;
      rec_t r;
      bit seen;
      vals.delete();
      if (!(px >= 0 && px < 32 && py >= 0 && py < 32)) begin
        vals.push_back(read(px, py, lo));
        return;
      end
      vals.push_back(field(px, py, lo));
      k = py * 32 + px;
      for (int i = 0; i < field_n[k].size(); i++) begin
        if (field_n[k][i] > lo && field_n[k][i] <= hi) begin
          r = field_r[k][i];
          seen = 0;
          foreach (vals[j]) begin
            if (vals[j] === r) begin
              seen = 1;
            end
          end
          if (!seen) begin
            vals.push_back(r);
          end
        end
      end
    endfunction

    // Six candidates after n commits
    function void build(mrg_hyp hy, int n, output rec_t list[6], output int source[6]);
      int px[5];
      int py[5];
      rec_t nb[5];
      hy.positions(px, py);
      for (int k = 0; k < 5; k++) begin
        nb[k] = read(px[k], py[k], n);
      end
      build_from(hy, nb, list, source);
    endfunction

    // Six candidates from the five spatial records (order B1, A1, B0, A0, B2)
    function void build_from(mrg_hyp hy, rec_t nb[5], output rec_t list[6], output int source[6]);
      int px[5];
      int py[5];
      bit usable[5];
      bit added[5];
      rec_t cand[$];
      int src[$];
      rec_t t;
      rec_t hr;
      rec_t p0;
      rec_t p1;
      int count;
      int dir;
      int mv[4];
      int refs[2];
      bit use0;
      bit use1;
      int num_ref;
      int z;
      int rz;

      // Spatial neighbours
      hy.positions(px, py);
      for (int k = 0; k < 5; k++) begin
        usable[k] = hy.avail[k] && in_picture(px[k], py[k]) && rec_dir(nb[k]) != 0;
      end

      // Spatial candidates with the VVC pruning pairs
      added[0] = usable[0];
      added[1] = usable[1] && !(usable[0] && same_motion(nb[1], nb[0]));
      added[2] = usable[2] && !(usable[0] && same_motion(nb[2], nb[0]));
      added[3] = usable[3] && !(usable[1] && same_motion(nb[3], nb[1]));
      count = int'(added[0]) + int'(added[1]) + int'(added[2]) + int'(added[3]);
      added[4] = usable[4] && !(usable[1] && same_motion(nb[4], nb[1])) &&
                 !(usable[0] && same_motion(nb[4], nb[0])) && count != 4;
      for (int k = 0; k < 5; k++) begin
        if (added[k]) begin
          cand.push_back(nb[k]);
          src.push_back(SRC_SPATIAL);
        end
      end

      // Temporal candidate
      if (temporal(hy, t)) begin
        cand.push_back(t);
        src.push_back(SRC_TEMPORAL);
      end

      // History candidates, newest first
      for (int i = 1; i <= hist.size(); i++) begin
        if (cand.size() >= 5) begin
          break;
        end
        hr = hist[hist.size() - i];
        if (i <= 2 && ((added[1] && same_motion(hr, nb[1])) || (added[0] && same_motion(hr, nb[0])))) begin
          continue;
        end
        cand.push_back(hr);
        src.push_back(SRC_HISTORY);
      end

      // Pairwise average of the first two
      if (cand.size() >= 2 && cand.size() < 6) begin
        p0 = cand[0];
        p1 = cand[1];
        dir = 0;
        mv = '{0, 0, 0, 0};
        refs = '{0, 0};
        for (int x = 0; x < 2; x++) begin
          use0 = (rec_dir(p0) >> x) & 1;
          use1 = (rec_dir(p1) >> x) & 1;
          if (use0 && use1) begin
            mv[2 * x] = average(rec_mv(p0, 2 * x), rec_mv(p1, 2 * x));
            mv[2 * x + 1] = average(rec_mv(p0, 2 * x + 1), rec_mv(p1, 2 * x + 1));
            refs[x] = rec_ref(p0, x);
          end else if (use0) begin
            mv[2 * x] = rec_mv(p0, 2 * x);
            mv[2 * x + 1] = rec_mv(p0, 2 * x + 1);
            refs[x] = rec_ref(p0, x);
          end else if (use1) begin
            mv[2 * x] = rec_mv(p1, 2 * x);
            mv[2 * x + 1] = rec_mv(p1, 2 * x + 1);
            refs[x] = rec_ref(p1, x);
          end
          if (use0 || use1) begin
            dir = dir | (1 << x);
          end
        end
        if (dir != 0) begin
          cand.push_back(make_rec(dir, mv[0], mv[1], mv[2], mv[3], refs[0], refs[1], 0,
                                  (p0[63] == p1[63]) ? int'(p0[63]) : 0));
          src.push_back(SRC_PAIRWISE);
        end
      end

      // Zero candidates
      num_ref = cfg.slice_b ? ((cfg.num_ref_l0 < cfg.num_ref_l1) ? cfg.num_ref_l0 : cfg.num_ref_l1)
                            : cfg.num_ref_l0;
      z = 0;
      while (cand.size() < 6) begin
        rz = (z < num_ref) ? z : 0;
        if (cfg.slice_b) begin
          cand.push_back(make_rec(3, 0, 0, 0, 0, rz, rz, 0, 0));
        end else begin
          cand.push_back(make_rec(1, 0, 0, 0, 0, rz, 0, 0, 0));
        end
        src.push_back(SRC_ZERO);
        z++;
      end

      for (int k = 0; k < 6; k++) begin
        list[k] = cand[k];
        source[k] = src[k];
      end
    endfunction
  endclass

  // One commit with CU beats, kept until its dependants have their rebuilt lists
  class mrg_commit;
    int number = 0;
    longint cycle = 0;
    mrg_hyp dependants[$];
    int event_index[$];
    bit contended = 0;
    bit measured = 0;
  endclass

  // Committed state, live hypotheses and the list checks
  class mrg_model;
    mrg_config cfg;
    mrg_ctu ctu;
    mrg_ctu older[$];
    int commits = 0;
    rec_t hist_next[$];
    rec_t above[1024] = '{default: '0};
    bit above_known[1024] = '{default: 0};
    mrg_colset sets[int];
    int set_count = 0;

    int errors = 0;
    int max_messages = 60;
    int messages = 0;
    string name = "scoreboard";

    mrg_hyp by_tag[1024];
    mrg_hyp by_slot[1024];
    mrg_hyp live[$];
    int live_region[64] = '{default: 0};
    int ended_tags[$];

    bit in_commit = 0;
    bit commit_has_cu = 0;
    int rect_x[$];
    int rect_y[$];
    int rect_w[$];
    int rect_h[$];

    mrg_commit open[$];
    int rebuild_max = -1;
    int rebuild_samples = 0;
    int contended_samples = 0;
    int last_latency = 0;
    bit last_contended = 0;

    longint lists_total = 0;
    longint lists_rebuilt = 0;
    longint commits_total = 0;
    int source_count[5] = '{default: 0};
    int mismatches = 0;
    int newer_matches = 0;

    // Configuration before a pic_load; a list in flight at the load may follow it as a whole
    mrg_config prior_cfg;
    int prior_matches = 0;

    function new();
      reset();
    endfunction

    function void error(string s);
      errors++;
      if (messages < max_messages) begin
        $display("ERROR %s: %s", name, s);
      end else if (messages == max_messages) begin
        $display("ERROR %s: further messages suppressed", name);
      end
      messages++;
    endfunction

    // Core reset: every hypothesis and list is gone, the configuration is the reset one
    function void reset();
      foreach (live[i]) begin
        live[i].ended = 1;
        live[i].end_reason = "core reset";
      end
      live.delete();
      ended_tags.delete();
      foreach (by_slot[i]) begin
        by_slot[i] = null;
      end
      foreach (by_tag[i]) begin
        by_tag[i] = null;
      end
      foreach (live_region[i]) begin
        live_region[i] = 0;
      end
      open.delete();
      older.delete();
      commits = 0;
      hist_next.delete();
      foreach (above_known[i]) begin
        above_known[i] = 0;
      end
      sets.delete();
      set_count = 0;
      in_commit = 0;
      cfg = new();
      ctu = new();
      ctu.index = 0;
      ctu.ctu_x = 0;
      ctu.ctu_y = 0;
      ctu.first_commit = 0;
      ctu.cfg = cfg;
      ctu.left_known = 0;
      ctu.corner_known = 0;
    endfunction

    // A new configuration reached the core (loaded while nothing is in flight)
    function void load_config(mrg_config c);
      cfg = c;
      ctu.cfg = c;
    endfunction

    // Collocated sets arrive in order; set k belongs to the k-th CTU since reset
    function void add_set(mrg_colset s);
      sets[set_count] = s;
      if (set_count == ctu.index) begin
        ctu.col = s;
      end
      set_count++;
    endfunction

    function mrg_hyp find_slot(int slot);
      if (by_slot[slot] == null) begin
        return null;
      end
      if (by_slot[slot].ended) begin
        return null;
      end
      return by_slot[slot];
    endfunction

    function int live_in_region(int r);
      return live_region[r];
    endfunction

    function void end_hyp(mrg_hyp hy, longint cyc, string why);
      hy.ended = 1;
      hy.end_cycle = cyc;
      hy.end_reason = why;
      ended_tags.push_back(hy.tag);
      live_region[hy.region()]--;
      for (int i = 0; i < live.size(); i++) begin
        if (live[i] == hy) begin
          live.delete(i);
          break;
        end
      end
    endfunction

    // Requests accepted at the same edge as a beat come after it: call this after beat_accepted
    function void hyp_accepted(mrg_hyp hy, int port, longint cyc);
      if (live_region[hy.region()] >= 16) begin
        error($sformatf("bench: %s accepted on port %0d with 16 live hypotheses in region %0d",
                        hy.describe(), port, hy.region()));
      end
      hy.accepted = 1;
      hy.port = port;
      hy.accept_cycle = cyc;
      hy.ctu_index = ctu.index;
      hy.accept_commits = commits;
      by_tag[hy.tag] = hy;
      live.push_back(hy);
      live_region[hy.region()]++;
    endfunction

    function void hist_update(rec_t r);
      for (int i = 0; i < hist_next.size(); i++) begin
        if (same_motion(hist_next[i], r)) begin
          hist_next.delete(i);
          hist_next.push_back(r);
          return;
        end
      end
      if (hist_next.size() == 5) begin
        void'(hist_next.pop_front());
      end
      hist_next.push_back(r);
    endfunction

    // Next CTU: left column, corner and above line from the one that ends
    function void ctu_end(int nx, int ny);
      mrg_ctu c;
      c = new();
      c.index = ctu.index + 1;
      c.ctu_x = nx;
      c.ctu_y = ny;
      c.cfg = cfg;
      for (int py = 0; py < 32; py++) begin
        c.left[py] = ctu.field_latest(31, py);
      end
      c.left_known = 1;
      c.corner = above[ctu.ctu_x * 32 + 31];
      c.corner_known = above_known[ctu.ctu_x * 32 + 31];
      for (int px = 0; px < 32; px++) begin
        above[ctu.ctu_x * 32 + px] = ctu.field_latest(px, 31);
        above_known[ctu.ctu_x * 32 + px] = 1;
      end
      c.above = above;
      c.above_known = above_known;
      if (nx == 0) begin
        hist_next.delete();
      end
      c.hist = hist_next;
      c.first_commit = commits;
      if (sets.exists(c.index)) begin
        c.col = sets[c.index];
      end
      older.push_back(ctu);
      if (older.size() > 2) begin
        void'(older.pop_front());
      end
      ctu = c;
    endfunction

    function mrg_ctu ctu_of(mrg_hyp hy);
      if (hy.ctu_index == ctu.index) begin
        return ctu;
      end
      foreach (older[i]) begin
        if (older[i].index == hy.ctu_index) begin
          return older[i];
        end
      end
      return null;
    endfunction

    // A commit is answered once each dependant has its rebuilt list or has ended
    function void retire_commits();
      bit done;
      for (int i = open.size() - 1; i >= 0; i--) begin
        done = 1;
        foreach (open[i].dependants[j]) begin
          if (!open[i].dependants[j].ended && open[i].dependants[j].answered <= open[i].event_index[j]) begin
            done = 0;
          end
        end
        if (done) begin
          open.delete(i);
        end
      end
    endfunction

    // One commit beat accepted at edge cyc
    function void beat_accepted(logic [127:0] d, bit last, longint cyc);
      int kind;
      int slot;
      int x;
      int y;
      int w;
      int h;
      mrg_hyp hy;
      mrg_hyp victims[$];
      rec_t r;
      mrg_commit cm;
      kind = int'(d[1:0]);
      slot = int'(d[11:2]);
      if (!in_commit) begin
        in_commit = 1;
        commit_has_cu = 0;
        rect_x.delete();
        rect_y.delete();
        rect_w.delete();
        rect_h.delete();
      end
      case (kind)
        KIND_CU: begin
          x = int'(d[16:12]);
          y = int'(d[21:17]);
          w = 1 << int'(d[24:22]);
          h = 1 << int'(d[27:25]);
          r = d[127:64];
          commit_has_cu = 1;
          rect_x.push_back(x);
          rect_y.push_back(y);
          rect_w.push_back(w);
          rect_h.push_back(h);
          for (int py = y; py < y + h; py++) begin
            for (int px = x; px < x + w; px++) begin
              ctu.write(px, py, commits + 1, r);
            end
          end
          if (rec_dir(r) != 0) begin
            hist_update(r);
          end
          hy = find_slot(slot);
          if (hy == null) begin
            error($sformatf("bench: CU beat names slot %0d that holds no live hypothesis", slot));
          end else begin
            end_hyp(hy, cyc, "winner");
          end
          foreach (live[i]) begin
            if (live[i].origin_in(x, y, w, h)) begin
              victims.push_back(live[i]);
            end
          end
          foreach (victims[i]) begin
            end_hyp(victims[i], cyc, "loser");
          end
        end
        KIND_RELEASE: begin
          hy = find_slot(slot);
          if (hy == null) begin
            error($sformatf("bench: release names slot %0d that holds no live hypothesis", slot));
          end else begin
            end_hyp(hy, cyc, "released");
          end
        end
        KIND_CTU_END: begin
          if (!last) begin
            error("bench: CTU-end beat inside a longer commit");
          end
          victims = live;
          foreach (victims[i]) begin
            end_hyp(victims[i], cyc, "CTU end");
          end
          ctu_end(int'(d[32:28]), int'(d[38:33]));
        end
        default: begin
        end
      endcase
      retire_commits();
      if (!last) begin
        return;
      end
      in_commit = 0;
      if (!commit_has_cu) begin
        return;
      end
      commits++;
      commits_total++;

      // Dependants: live hypotheses with a neighbour position in one of the rectangles
      cm = new();
      cm.number = commits;
      cm.cycle = cyc;
      cm.contended = open.size() > 0;
      foreach (live[i]) begin
        for (int k = 0; k < rect_x.size(); k++) begin
          if (live[i].depends_on(rect_x[k], rect_y[k], rect_w[k], rect_h[k])) begin
            cm.dependants.push_back(live[i]);
            cm.event_index.push_back(live[i].event_numbers.size());
            live[i].event_numbers.push_back(commits);
            live[i].event_cycles.push_back(cyc);
            break;
          end
        end
      end
      if (cm.dependants.size() > 0) begin
        open.push_back(cm);
      end
    endfunction

    // A list waited at a port in this cycle
    function void note_stall();
      foreach (open[i]) begin
        if (!open[i].measured) begin
          open[i].contended = 1;
        end
      end
    endfunction

    // Slot of a hypothesis, from the first list header seen (possibly still at its port)
    function void bind_slot(mrg_hyp hy, int slot);
      if (hy.slot >= 0) begin
        return;
      end
      // A word presented when its hypothesis ended can be taken after the slot's next owner
      // has its own list, so only a live hypothesis can clash with the slot's owner
      if (by_slot[slot] != null && !hy.ended) begin
        if (by_slot[slot] != hy && !by_slot[slot].ended) begin
          error($sformatf("slot %0d given to %s while %s is live", slot, hy.describe(),
                          by_slot[slot].describe()));
        end
      end
      hy.slot = slot;
      if (!hy.ended) begin
        by_slot[slot] = hy;
      end
    endfunction

    // The list must match the context after n commits, where each neighbour record may also
    // show a later write up to the newest commit accepted
    function bit candidates_match(mrg_ctu c, mrg_hyp hy, int n, logic [415:0] d, output int src[6]);
      int px[5];
      int py[5];
      int hi;
      int total;
      rec_t vals[5][$];
      rec_t nb[5];
      rec_t got[6];
      int pick[5];
      bit same;
      hi = commits + ((in_commit && commit_has_cu) ? 1 : 0);
      hy.positions(px, py);
      total = 1;
      for (int k = 0; k < 5; k++) begin
        c.versions(px[k], py[k], n, hi, vals[k]);
        total = total * vals[k].size();
        pick[k] = 0;
      end
      if (total > 4096) begin
        total = 4096;
      end
      for (int t = 0; t < total; t++) begin
        for (int k = 0; k < 5; k++) begin
          nb[k] = vals[k][pick[k]];
        end
        c.build_from(hy, nb, got, src);
        same = 1;
        for (int k = 0; k < 6; k++) begin
          if (d[32 + 64 * k +: 64] !== got[k]) begin
            same = 0;
          end
        end
        if (same) begin
          if (t > 0) begin
            newer_matches++;
          end
          return 1;
        end
        for (int k = 0; k < 5; k++) begin
          pick[k]++;
          if (pick[k] < vals[k].size()) begin
            break;
          end
          pick[k] = 0;
        end
      end
      return 0;
    endfunction

    // Whole list under the configuration before the last pic_load
    function bit prior_match(mrg_ctu c, mrg_hyp hy, int n, logic [415:0] d, output int src[6]);
      mrg_config kept;
      bit same;
      if (prior_cfg == null) begin
        return 0;
      end
      kept = c.cfg;
      c.cfg = prior_cfg;
      same = candidates_match(c, hy, n, d, src);
      c.cfg = kept;
      if (same) begin
        prior_matches++;
      end
      return same;
    endfunction

    function void prior_build(mrg_ctu c, mrg_hyp hy, int n, output rec_t list[6]);
      mrg_config kept;
      int src[6];
      kept = c.cfg;
      c.cfg = prior_cfg;
      c.build(hy, n, list, src);
      c.cfg = kept;
    endfunction

    // A list word taken from port p; first_valid is the edge at which it was first presented
    function void list_seen(int port, logic [415:0] d, longint first_valid, longint cyc);
      int tag;
      int slot;
      int count8;
      bit rebuilt;
      int seq;
      int n;
      int rank;
      int kmax;
      mrg_hyp hy;
      mrg_ctu c;
      rec_t exp[6];
      rec_t old_exp[6];
      int src[6];
      string s;

      lists_total++;
      if ($isunknown(d)) begin
        error($sformatf("port %0d list has unknown bits: %h", port, d));
        return;
      end
      tag = int'(d[9:0]);
      slot = int'(d[19:10]);
      count8 = int'(d[27:20]);
      rebuilt = d[28];
      seq = int'(d[30:29]);
      if (rebuilt) begin
        lists_rebuilt++;
      end
      if (d[31] !== 1'b0) begin
        error($sformatf("port %0d list tag %0d: header bit 31 set", port, tag));
      end
      hy = by_tag[tag];
      if (hy == null) begin
        error($sformatf("port %0d list with unknown tag %0d (slot %0d) at edge %0d", port, tag, slot, cyc));
        return;
      end

      // Slot, and no list of an ended hypothesis unless presented at the ending edge
      if (hy.slot < 0) begin
        bind_slot(hy, slot);
      end else if (hy.slot != slot) begin
        error($sformatf("%s: slot %0d in header, earlier lists had %0d", hy.describe(), slot, hy.slot));
      end
      if (hy.ended && first_valid > hy.end_cycle) begin
        error($sformatf("%s slot %0d: list (rebuilt %0d, sequence %0d, count %0d) presented on lst%0d from edge %0d, the hypothesis ended (%s) at edge %0d",
                        hy.describe(), slot, rebuilt, seq, count8, port, first_valid, hy.end_reason, hy.end_cycle));
      end

      // Commit count
      n = commits - ((commits - count8) & 255);
      if (n < 0) begin
        error($sformatf("%s: commit count %0d ahead of the %0d commits sent", hy.describe(), count8, commits));
        n = 0;
      end
      if (n < hy.accept_commits) begin
        error($sformatf("%s: commit count %0d below the %0d commits accepted before the request",
                        hy.describe(), n, hy.accept_commits));
      end

      // Build sequence: 0 for the first list, k for the rebuild of the k-th dependence
      if (!rebuilt) begin
        hy.initial_lists++;
        if (hy.initial_lists > 1) begin
          error($sformatf("%s: second list with rebuilt = 0", hy.describe()));
        end
        if (seq != 0) begin
          error($sformatf("%s: first list with build sequence %0d", hy.describe(), seq));
        end
        rank = 0;
      end else begin
        hy.rebuilt_lists++;
        kmax = 0;
        foreach (hy.event_numbers[i]) begin
          if (hy.event_numbers[i] <= n) begin
            kmax = i + 1;
          end
        end
        rank = kmax;
        while (rank > 0 && (rank & 3) != seq) begin
          rank--;
        end
        if (rank == 0) begin
          error($sformatf("%s: rebuilt list (sequence %0d, count %0d) matches none of its %0d dependences",
                          hy.describe(), seq, n, hy.event_numbers.size()));
        end
        if (hy.rebuilt_lists > hy.event_numbers.size()) begin
          error($sformatf("%s: %0d rebuilt lists for %0d dependences", hy.describe(), hy.rebuilt_lists,
                          hy.event_numbers.size()));
        end
        if (rank > hy.answered) begin
          hy.answered = rank;
        end
      end

      // On one port an older list never follows a newer one of the same hypothesis
      foreach (hy.ranks[i]) begin
        if (hy.rank_port[i] == port && hy.ranks[i] > rank && first_valid > hy.rank_valid[i]) begin
          error($sformatf("%s slot %0d: list of build %0d (sequence %0d, count %0d) presented on lst%0d at edge %0d after build %0d at edge %0d",
                          hy.describe(), slot, rank, seq, n, port, first_valid, hy.ranks[i], hy.rank_valid[i]));
        end
      end
      hy.ranks.push_back(rank);
      hy.rank_valid.push_back(first_valid);
      hy.rank_port.push_back(port);
      hy.lists++;
      if (n > hy.newest_count) begin
        hy.newest_count = n;
      end

      // Rebuild latency of the commits this list answers
      if (rebuilt) begin
        foreach (open[i]) begin
          if (!open[i].measured) begin
            foreach (open[i].dependants[j]) begin
              if (open[i].dependants[j] == hy && rank > open[i].event_index[j]) begin
                open[i].measured = 1;
                last_latency = int'(first_valid - open[i].cycle);
                last_contended = open[i].contended;
                if (open[i].contended) begin
                  contended_samples++;
                end else begin
                  rebuild_samples++;
                  if (first_valid - open[i].cycle > rebuild_max) begin
                    rebuild_max = int'(first_valid - open[i].cycle);
                  end
                end
              end
            end
          end
        end
        retire_commits();
      end

      // Candidates
      c = ctu_of(hy);
      if (c == null) begin
        error($sformatf("%s: list from a CTU that ended long ago", hy.describe()));
        return;
      end
      c.unknown_reads = 0;
      if (!candidates_match(c, hy, n, d, src) && !prior_match(c, hy, n, d, src)) begin
        mismatches++;
        c.build(hy, n, exp, src);
        s = $sformatf("%s slot %0d lst%0d edge %0d count %0d rebuilt %0d seq %0d: candidates differ (CTU %0d,%0d)",
                      hy.describe(), slot, port, cyc, n, rebuilt, seq, c.ctu_x, c.ctu_y);
        if (prior_cfg != null) begin
          s = {s, ", and the list follows neither the old nor the new picture configuration as a whole",
               " (Where requests meet, AXI write against the core: a list in flight may use either configuration)"};
          prior_build(c, hy, n, old_exp);
        end
        for (int k = 0; k < 6; k++) begin
          s = {s, $sformatf("\n    %0d got %s, expected %s", k, rec_str(d[32 + 64 * k +: 64]), rec_str(exp[k]))};
          if (prior_cfg != null) begin
            s = {s, $sformatf(" or under the old configuration %s", rec_str(old_exp[k]))};
          end
        end
        error(s);
      end else begin
        for (int k = 0; k < 6; k++) begin
          source_count[src[k]]++;
        end
      end
      if (c.unknown_reads != 0) begin
        error($sformatf("bench: reference for %s read a record the bench never defined", hy.describe()));
      end
    endfunction

    // Final list still owed: none yet, or none with the sequence and count of the last dependence
    function bit owes_final(mrg_hyp hy);
      return !hy.ended && (hy.lists == 0 || hy.pending() > 0);
    endfunction

    function string owed(mrg_hyp hy);
      int deps;
      deps = hy.event_numbers.size();
      if (hy.lists == 0) begin
        return $sformatf("%s (accepted at edge %0d, %0d dependences) got no list", hy.describe(), hy.accept_cycle,
                         deps);
      end
      return $sformatf("%s slot %0d got no final list (build sequence %0d, commit count at least %0d) for its %0d dependences; %0d lists seen, newest answers dependence %0d, newest count %0d",
                       hy.describe(), hy.slot, deps & 3, hy.event_numbers[deps - 1], deps, hy.lists, hy.answered,
                       hy.newest_count);
    endfunction

    // At the end of a run every live hypothesis has its final list
    function void final_check();
      foreach (live[i]) begin
        if (owes_final(live[i])) begin
          error(owed(live[i]));
        end
      end
    endfunction
  endclass

endpackage
