// Hypothesis scheduler

module mrg_sched #(
  parameter int LANES = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [12:0]                cfg_pic_width,
  input  logic [12:0]                cfg_pic_height,
  input  logic                       cfg_tmvp_enable,
  input  logic                       scale_ready,
  input  logic                       end_valid,
  input  logic [9:0]                 end_slot,
  output logic                       loser_hold,
  input  logic                       ctu_end,
  input  logic                       take_end,
  input  logic [9:0]                 take_slot,
  input  logic                       waiting_end,
  input  logic                       waiting_cu,
  input  logic [9:0]                 waiting_slot,
  input  logic                       take_ctu_end,
  input  logic                       effect_valid,
  input  logic [15:0]                effect_masks,
  input  logic                       take_cu,
  input  logic [15:0]                take_rect,
  input  logic [1:0]                 wait_valid,
  input  logic [31:0]                wait_rect,
  input  logic [19:0]                wait_serial,
  input  logic                       search_start,
  input  logic                       search_skip,
  input  logic [7:0]                 search_number,
  input  logic [11:0]                search_box,
  input  logic [4:0]                 rect_count,
  input  logic [255:0]               rect_store,
  input  logic [15:0]                rect_live,
  input  logic [9:0]                 rect_base,
  output logic                       search_done,
  input  logic [7:0]                 commit_count,
  input  logic                       ctu_busy,
  input  logic [4:0]                 ctu_x,
  input  logic [5:0]                 ctu_y,
  input  logic                       col_complete,
  input  logic [5:0]                 eval_valid,
  input  logic [95:0]                eval_geometry,
  input  logic [29:0]                eval_first_beat,
  output logic                       eval_done,
  output logic [5:0]                 eval_loser,
  output logic [5:0]                 eval_dependant,
  input  logic [23:0]                query_region,
  output logic [63:0]                query_live,
  input  logic [19:0]                verify_slot,
  output logic [1:0]                 verify_busy,
  input  logic [1:0]                 alloc_valid,
  input  logic [19:0]                alloc_slot,
  input  logic [1:0]                 alloc_pend,
  input  logic [1:0]                 alloc_large,
  input  logic [7:0]                 alloc_reach,
  input  logic [1:0]                 alloc_partial,
  input  logic [3:0]                 desc_wr_valid,
  input  logic [3:0]                 desc_wr_old,
  input  logic [31:0]                desc_wr_addr,
  input  logic [255:0]               desc_wr_data,
  output logic [3:0]                 desc_wr_grant,
  output logic                       fill_valid,
  output logic [3:0]                 fill_lane,
  output logic                       fill_context,
  output logic [5:0]                 fill_region,
  output logic [LANES-1:0]           fill_abort,
  input  logic [LANES-1:0]           fill_done,
  input  logic [(LANES+3)/4-1:0]     fill_room,
  output logic                       rebuild_stream_valid,
  output logic [3:0]                 rebuild_stream_lane,
  output logic [15:0]                rebuild_stream_geometry,
  output logic                       large_stream_valid,
  output logic [3:0]                 large_stream_lane,
  output logic [15:0]                large_stream_geometry,
  input  logic                       large_stream_accept,
  input  logic [(LANES+3)/4-1:0]     rebuild_room,
  input  logic [(LANES+3)/4-1:0]     large_room_row,
  input  logic [LANES-1:0]           lane_streaming,
  output logic [LANES-1:0]           job_valid,
  input  logic [LANES-1:0]           job_ready,
  input  logic [LANES-1:0]           lane_stalled,
  output logic [63:0]                job_header,
  output logic [1:0]                 job_stream,
  output logic [1:0]                 job_context,
  output logic [83:0]                job_words,
  output logic [13:0]                job_usable,
  output logic [19:0]                job_origin,
  input  logic [1:0]                 taken_valid,
  input  logic [19:0]                taken_slot,
  input  logic [3:0]                 taken_seq,
  output logic [1:0]                 kill_valid,
  output logic [19:0]                kill_slot,
  output logic                       kill_all,
  output logic [10:0]                live_slots
);

  localparam int HALF = LANES / 2;
  localparam int CAM = 2 * LANES;
  localparam int REBUILD_DEPTH = 4;
  localparam int LOSER_DEPTH = 4;
  localparam int HOLD_DEPTH = 3;
  localparam int ARRIVE_DEPTH = 4;

  // Descriptor word fields, low to high: tag [9:0], geometry {lh, lw, y, x} [25:10], avail [30:26],
  // build sequence [32:31], rebuild wanted [33], and the first beat of the open commit that the
  // request may lose to [38:34]
  localparam int DESC = 34;

  localparam logic [1:0] CTX_EMPTY = 2'd0;
  localparam logic [1:0] CTX_FILLING = 2'd1;
  localparam logic [1:0] CTX_READY = 2'd2;

  localparam logic [1:0] KIND_SNAPSHOT = 2'd0;
  localparam logic [1:0] KIND_LARGE = 2'd1;

  // ---------------------------------------------------------------------------
  // Geometry

  // Candidate regions of a box {ry1, rx1, ry0, rx0}: the box, the regions left of it, those above it
  function automatic logic in_box(
    input logic [5:0]  region,
    input logic [11:0] box
  );
    logic [2:0] gx;
    logic [2:0] gy;
    gx = region[2:0];
    gy = region[5:3];
    return ((gy >= box[5:3]) & (gy <= box[11:9]) & (gx <= box[8:6])) |
           ((gx >= box[2:0]) & (gx <= box[8:6]) & (gy <= box[11:9]));
  endfunction

  // Loser and dependant tests of a hypothesis {lh, lw, y, x} against a committed rectangle
  function automatic logic [1:0] judge(
    input logic [15:0] geometry,
    input logic [15:0] rect
  );
    logic [6:0] x;
    logic [6:0] y;
    logic [6:0] x_far;
    logic [6:0] y_far;
    logic [6:0] rx;
    logic [6:0] ry;
    logic [6:0] rx_end;
    logic [6:0] ry_end;
    logic       loser;
    logic       above_row;
    logic       left_column;
    logic       right_pair;
    logic       below_pair;
    x = {2'b00, geometry[4:0]};
    y = {2'b00, geometry[9:5]};
    x_far = x + (7'd1 << geometry[12:10]);
    y_far = y + (7'd1 << geometry[15:13]);
    rx = {2'b00, rect[4:0]};
    ry = {2'b00, rect[9:5]};
    rx_end = rx + (7'd1 << rect[12:10]);
    ry_end = ry + (7'd1 << rect[15:13]);
    loser = (x >= rx) & (x < rx_end) & (y >= ry) & (y < ry_end);
    // Row above (B1, B0, B2) and column left (A1, A0, B2), with positions shifted by one
    above_row = (y >= ry + 7'd1) & (y <= ry_end);
    left_column = (x >= rx + 7'd1) & (x <= rx_end);
    right_pair = ((x_far >= rx + 7'd1) & (x_far <= rx_end)) | ((x_far >= rx) & (x_far < rx_end));
    below_pair = ((y_far >= ry + 7'd1) & (y_far <= ry_end)) | ((y_far >= ry) & (y_far < ry_end));
    return {~loser & ((above_row & (left_column | right_pair)) | (left_column & below_pair)), loser};
  endfunction

  // Far edges of a hypothesis {lh, lw, y, x}, kept as {y_far, x_far, y, x}
  function automatic logic [23:0] far_edges(input logic [15:0] geometry);
    return {7'({2'b00, geometry[9:5]} + (7'd1 << geometry[15:13])),
            7'({2'b00, geometry[4:0]} + (7'd1 << geometry[12:10])), geometry[9:0]};
  endfunction

  // The same tests against a rectangle given as {y_end, x_end, y, x}, ends exclusive, with the
  // hypothesis's far edges formed already. The dependant test keeps a hypothesis whose origin lies
  // in the rectangle, since a request taken after that beat is no loser of it. The evaluator
  // removes the losers from the dependants.
  function automatic logic [1:0] judge_edges(
    input logic [23:0] edges,
    input logic [23:0] bounds
  );
    logic [6:0] x;
    logic [6:0] y;
    logic [6:0] x_far;
    logic [6:0] y_far;
    logic [6:0] rx;
    logic [6:0] ry;
    logic [6:0] rx_end;
    logic [6:0] ry_end;
    logic       loser;
    logic       above_row;
    logic       left_column;
    logic       right_pair;
    logic       below_pair;
    x = {2'b00, edges[4:0]};
    y = {2'b00, edges[9:5]};
    x_far = edges[16:10];
    y_far = edges[23:17];
    rx = {2'b00, bounds[4:0]};
    ry = {2'b00, bounds[9:5]};
    rx_end = bounds[16:10];
    ry_end = bounds[23:17];
    loser = (x >= rx) & (x < rx_end) & (y >= ry) & (y < ry_end);
    above_row = (y > ry) & (y <= ry_end);
    left_column = (x > rx) & (x <= rx_end);
    right_pair = (x_far > rx) & (x_far <= rx_end) | ((x_far >= rx) & (x_far < rx_end));
    below_pair = (y_far > ry) & (y_far <= ry_end) | ((y_far >= ry) & (y_far < ry_end));
    return {(above_row & (left_column | right_pair)) | (left_column & below_pair), loser};
  endfunction

  // Slots of a quarter that an end removes from a batch in flight
  function automatic logic [3:0] ended_in(
    input logic [7:0] quarter,
    input logic       ending,
    input logic [7:0] end_quarter,
    input logic [3:0] end_mask
  );
    return (ending && end_quarter == quarter) ? end_mask : 4'd0;
  endfunction

  // A slot ended by the slot operation of this cycle
  function automatic logic ends_slot(
    input logic [9:0] slot,
    input logic       ending,
    input logic [7:0] end_quarter,
    input logic [3:0] end_mask
  );
    return ending & (slot[9:2] == end_quarter) & end_mask[slot[1:0]];
  endfunction

  // Round-robin pick: the first set bit at or after start, else the first set bit
  function automatic logic [4:0] rotate_pick(
    input logic [15:0] eligible,
    input logic [3:0]  start
  );
    logic [4:0] any;
    logic [4:0] later;
    any = 5'd0;
    later = 5'd0;
    for (int i = 15; i >= 0; i--) begin
      if (eligible[i]) begin
        any = {1'b1, 4'(i)};
        if (4'(i) >= start) begin
          later = {1'b1, 4'(i)};
        end
      end
    end
    return later[4] ? later : any;
  endfunction

  // Jobs waiting in the dispatch pipelines lose their list once the slot ends or is rebuilt
  function automatic logic superseded(
    input logic [9:0]  slot,
    input logic        end_now,
    input logic [7:0]  end_quarter_now,
    input logic [3:0]  end_mask_now,
    input logic [1:0]  kill_now,
    input logic [19:0] kill_slots_now,
    input logic        issue_now,
    input logic [9:0]  issue_slot_now
  );
    return ends_slot(slot, end_now, end_quarter_now, end_mask_now) | (kill_now[0] & (slot == kill_slots_now[9:0])) |
           (kill_now[1] & (slot == kill_slots_now[19:10])) | (issue_now & (slot == issue_slot_now));
  endfunction

  // Origin of a slot covered by a CU beat accepted but not yet at the commit unit's head
  function automatic logic covered(
    input logic [9:0]  origin,
    input logic [1:0]  rect_valid,
    input logic [31:0] rects
  );
    logic hit;
    hit = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (rect_valid[r] && judge({6'd0, origin}, rects[16*r +: 16])[0]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // Waiting CU beats that a request can lose to, those numbered at or above its stamp. A request
  // accepted at the same edge as a beat has a stamp above that beat's number, and a descriptor
  // without a valid stamp is older than every waiting beat.
  function automatic logic [1:0] beats_after(
    input logic [10:0] stamp,
    input logic [19:0] serials
  );
    logic [1:0] after;
    for (int r = 0; r < 2; r++) begin
      logic [9:0] delta;
      delta = stamp[9:0] - serials[10*r +: 10];
      after[r] = ~stamp[10] | delta[9] | (delta == 10'd0);
    end
    return after;
  endfunction

  // Origin of a slot covered by a CU beat of the commit in progress whose search has not ended
  // its losers yet. The stamp that the request took at its acceptance leaves out the beats
  // accepted up to that edge, so rectangle r counts only when the stamp is at most base + r. A
  // descriptor update clears the stamp's valid bit, and only a dependant of an earlier commit,
  // which is older than every beat of the store, has one.
  function automatic logic stored(
    input logic [9:0]   origin,
    input logic [10:0]  stamp,
    input logic [9:0]   base,
    input logic [15:0]  rect_valid,
    input logic [255:0] rects
  );
    logic [9:0]  delta;
    logic [15:0] older;
    logic        hit;
    delta = stamp[9:0] - base;
    if (!stamp[10] || delta[9] || delta == 10'd0) begin
      older = 16'hFFFF;
    end else if (delta < 10'd16) begin
      older = ~((16'd1 << delta[3:0]) - 16'd1);
    end else begin
      older = 16'd0;
    end
    hit = 1'b0;
    for (int r = 0; r < 16; r++) begin
      if (rect_valid[r] && older[r] && judge({6'd0, origin}, rects[16*r +: 16])[0]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // Picture limits of the current CTU in 4-sample units
  logic signed [11:0] limit_x;
  logic signed [11:0] limit_y;

  always_ff @(posedge clk) begin
    limit_x <= 12'(({1'b0, cfg_pic_width} + 14'd3) >> 2) - 12'({ctu_x, 5'd0});
    limit_y <= 12'(({1'b0, cfg_pic_height} + 14'd3) >> 2) - 12'({ctu_y, 5'd0});
  end

  // Spatial positions of a CU in the order B1, A1, B0, A0, B2
  function automatic logic [79:0] neighbours(input logic [15:0] geometry);
    logic signed [7:0] x;
    logic signed [7:0] y;
    logic signed [7:0] w;
    logic signed [7:0] h;
    x = {3'b000, geometry[4:0]};
    y = {3'b000, geometry[9:5]};
    w = 8'sd1 <<< geometry[12:10];
    h = 8'sd1 <<< geometry[15:13];
    return {y - 8'sd1, x - 8'sd1, y + h, x - 8'sd1, y - 8'sd1, x + w, y + h - 8'sd1, x - 8'sd1, y - 8'sd1, x + w - 8'sd1};
  endfunction

  // Usable flags of a job in the order C0, C1, B1, A1, B0, A0, B2
  function automatic logic [6:0] job_usable_of(
    input logic [15:0]        geometry,
    input logic [4:0]         avail,
    input logic signed [11:0] lim_x,
    input logic signed [11:0] lim_y,
    input logic               left_inside,
    input logic               above_inside,
    input logic               tmvp
  );
    logic [79:0]       place;
    logic signed [7:0] px;
    logic signed [7:0] py;
    logic signed [7:0] x_far;
    logic signed [7:0] y_far;
    logic [6:0]        usable;
    logic              temporal;
    place = neighbours(geometry);
    x_far = place[39:32];
    y_far = place[63:56];
    temporal = tmvp & ({1'b0, geometry[12:10]} + {1'b0, geometry[15:13]} > 4'd1);
    usable[0] = temporal & (y_far < 8'sd32) & (12'(x_far) < lim_x) & (12'(y_far) < lim_y);
    usable[1] = temporal;
    for (int k = 0; k < 5; k++) begin
      px = place[16*k +: 8];
      py = place[16*k + 8 +: 8];
      usable[2+k] = avail[k] & (12'(px) < lim_x) & (12'(py) < lim_y) &
                    ((px >= 8'sd0) | left_inside) & ((py >= 8'sd0) | above_inside) &
                    ~((px >= 8'sd32) & (py >= 8'sd0)) & (py < 8'sd32);
    end
    return usable;
  endfunction

  // Snapshot words of a job: spatial word (py - oy) * 6 + (px - ox), collocated word 36 + cy * 3 + cx
  function automatic logic [41:0] job_words_of(
    input logic [15:0] geometry,
    input logic [5:0]  region
  );
    logic [79:0]       place;
    logic signed [7:0] ox;
    logic signed [7:0] oy;
    logic [4:0]        x;
    logic [4:0]        y;
    logic [5:0]        w;
    logic [5:0]        h;
    logic [4:0]        cx [2];
    logic [4:0]        cy [2];
    logic [41:0]       words;
    place = neighbours(geometry);
    ox = {2'b00, region[2:0], 2'b00} - 8'sd1;
    oy = {2'b00, region[5:3], 2'b00} - 8'sd1;
    for (int k = 0; k < 5; k++) begin
      words[6*(2+k) +: 6] = 6'((place[16*k + 8 +: 8] - oy) * 8'sd6 + (place[16*k +: 8] - ox));
    end
    x = geometry[4:0];
    y = geometry[9:5];
    w = 6'd1 << geometry[12:10];
    h = 6'd1 << geometry[15:13];
    cx[0] = 5'(({1'b0, x} + w) >> 1);
    cy[0] = 5'(({1'b0, y} + h) >> 1);
    cx[1] = 5'(({1'b0, x} + (w >> 1)) >> 1);
    cy[1] = 5'(({1'b0, y} + (h >> 1)) >> 1);
    for (int k = 0; k < 2; k++) begin
      words[6*k +: 6] = 6'd36 + 6'((cy[k] - {1'b0, region[5:3], 1'b0}) * 5'd3) + 6'(cx[k] - {1'b0, region[2:0], 1'b0});
    end
    return words;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane state, declared ahead of its users

  logic [1:0]       ctx_state [LANES][2];
  logic [5:0]       ctx_region [LANES][2];
  logic             ctx_retire [LANES][2];
  logic             active [LANES];
  logic             reserved [LANES];
  logic [LANES-1:0] stream_quiet;
  logic [LANES-1:0] streamed_last;
  logic [3:0]       hold [LANES];
  logic             hold_context [LANES];
  logic [3:0]       ready_in [LANES];
  logic             work [LANES];
  logic [LANES-1:0] job_take;
  logic [LANES-1:0] job_drop;
  logic [LANES-1:0] job_take_snapshot;
  logic [LANES-1:0] job_take_context;
  logic [LANES-1:0] reserve_now;
  logic             d0_go [2];
  logic [15:0]      choice_lane_hot [2];
  logic             standby_valid;
  logic [3:0]       standby_lane;
  logic             dispatch_standby_valid;
  logic [3:0]       dispatch_standby_lane;
  logic             dispatch_open;
  logic             jr_leave [2];
  logic             rb_valid;
  logic             rb_dead;
  logic             rb_go;
  logic             rb_issue;
  logic             rb_half;
  logic [3:0]       rb_lane;
  logic             rb_row_room;
  logic [1:0]       standby_chosen;
  logic             rebuild_near;
  logic [9:0]       rb_slot;
  logic [32:0]      rb_desc;
  logic [1:0]       rb_seq;
  logic [7:0]       rb_number;
  logic             rb_boxed;
  logic             rb_merge;
  logic             search_idle;

  assign dispatch_open = ~ctu_busy & col_complete & scale_ready;

  // ---------------------------------------------------------------------------
  // Keep one word of live and one of pending bits per region
  logic [15:0] live_word [64];
  logic [15:0] pend_word [64];
  logic [63:0] any_live;
  logic [63:0] any_pend;

  // any_live and any_pend are flops that take the OR of each word's next value, so that they equal
  // |live_word and |pend_word in every cycle (both are written together, and cleared by a flush)

  // Slot operation port, on one quarter (four slots) per cycle: ends by name first, then the
  // losers of one search batch
  logic       op_valid;
  logic [7:0] op_quarter;
  logic [3:0] op_mask;
  logic       op_end;
  logic       op_loser;
  logic [63:0] op_hot;
  logic [15:0] op_bits;
  logic [7:0]  next_quarter_op;
  logic        next_op_end;
  logic [3:0]  next_mask_op;
  logic       mark_request;
  logic [9:0] mark_slot;
  logic       mark_late_valid;
  logic [9:0] mark_late_slot;
  logic       mark_busy;
  logic       loser_valid;
  logic [7:0] loser_quarter;
  logic [3:0] loser_mask;
  logic       loser_room;
  logic       loser_pop;
  logic       dependant_kill;

  // Choose the operation in one cycle and apply it in the next
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= end_valid | (loser_valid & loser_room);
    end
    op_loser <= loser_pop;
    op_quarter <= next_quarter_op;
    op_mask <= next_mask_op;
    op_hot <= 64'd1 << next_quarter_op[7:2];
    op_bits <= 16'({12'd0, next_mask_op} << {next_quarter_op[1:0], 2'b00});
  end

  assign next_quarter_op = end_valid ? end_slot[9:2] : loser_quarter;
  assign next_op_end = end_valid | (loser_valid & loser_room);
  assign next_mask_op = end_valid ? (4'd1 << end_slot[1:0]) : loser_mask;

  assign op_end = op_valid;
  assign loser_pop = ~end_valid & loser_valid & loser_room;

  // Apply rebuild marks on their own port, two cycles after the descriptor write. Ends can hold
  // the operation port for many cycles while marked writes are granted in every cycle.
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      mark_late_valid <= 1'b0;
    end else begin
      mark_late_valid <= mark_request;
    end
    mark_late_slot <= mark_slot;
  end

  // Pending bits cleared by the dispatch pipelines, one port per half. The clear is applied a cycle
  // later, and the snapshot choice masks the slots whose clear is still on its way.
  logic [1:0] clear_valid;
  logic [9:0] clear_slot [2];
  logic [1:0] clear_late_valid;
  logic [9:0] clear_late_slot [2];

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      clear_late_valid <= 2'b00;
    end else begin
      clear_late_valid <= clear_valid;
    end
    clear_late_slot <= clear_slot;
  end

  // Decode each port once into a region hit and a bit mask. A flush hits every bit through the
  // end port, so the table needs no separate reset term.
  logic        flush;
  logic [63:0] alloc_hit [2];
  logic [63:0] alloc_pend_hit [2];
  logic [15:0] alloc_bits [2];
  logic [63:0] clear_hit [2];
  logic [15:0] clear_bits [2];
  logic [63:0] end_hit;
  logic [63:0] mark_hit;
  logic [15:0] end_bits;
  logic [15:0] mark_bits;

  assign flush = rst | ctu_end;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      alloc_bits[p] = 16'd1 << alloc_slot[10*p +: 4];
      clear_bits[p] = 16'd1 << clear_late_slot[p][3:0];
      for (int r = 0; r < 64; r++) begin
        alloc_hit[p][r] = alloc_valid[p] & (alloc_slot[10*p+4 +: 6] == 6'(r));
        alloc_pend_hit[p][r] = alloc_hit[p][r] & alloc_pend[p];
        clear_hit[p][r] = clear_late_valid[p] & (clear_late_slot[p][9:4] == 6'(r));
      end
    end
    end_bits = op_bits | {16{flush}};
    mark_bits = 16'd1 << mark_late_slot[3:0];
    for (int r = 0; r < 64; r++) begin
      end_hit[r] = (op_end & op_hot[r]) | flush;
      mark_hit[r] = mark_late_valid & (mark_late_slot[9:4] == 6'(r));
    end
  end

  // Allocations that survive this cycle's end, by region. The allocation valid comes late from the
  // intake, so the flags below take it at their last gate.
  logic [63:0] alloc_kept [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 64; r++) begin
        alloc_kept[p][r] = (alloc_slot[10*p+4 +: 6] == 6'(r)) & ~(end_hit[r] & end_bits[alloc_slot[10*p +: 4]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      logic [15:0] set_live;
      logic [15:0] set_pend;
      logic [15:0] set_mark;
      logic [15:0] clear_pend;
      logic [15:0] ended;
      logic        live_added;
      logic        pend_added;
      set_live = (alloc_hit[0][r] ? alloc_bits[0] : 16'd0) | (alloc_hit[1][r] ? alloc_bits[1] : 16'd0);
      set_mark = mark_hit[r] ? (mark_bits & live_word[r]) : 16'd0;
      set_pend = (alloc_pend_hit[0][r] ? alloc_bits[0] : 16'd0) | (alloc_pend_hit[1][r] ? alloc_bits[1] : 16'd0) | set_mark;
      clear_pend = (clear_hit[0][r] ? clear_bits[0] : 16'd0) | (clear_hit[1][r] ? clear_bits[1] : 16'd0);
      ended = end_hit[r] ? end_bits : 16'd0;
      live_word[r] <= (live_word[r] | set_live) & ~ended;
      pend_word[r] <= ((pend_word[r] & ~clear_pend) | set_pend) & ~ended;

      // Join the registered part of each OR with the allocations
      live_added = (alloc_valid[0] & alloc_kept[0][r]) | (alloc_valid[1] & alloc_kept[1][r]);
      pend_added = (alloc_valid[0] & alloc_pend[0] & alloc_kept[0][r]) | (alloc_valid[1] & alloc_pend[1] & alloc_kept[1][r]);
      any_live[r] <= (|(live_word[r] & ~ended)) | live_added;
      any_pend[r] <= (|(((pend_word[r] & ~clear_pend) | set_mark) & ~ended)) | pend_added;
    end
  end

  // Slots that the running search judges: live when it started and not ended since. A slot whose
  // request came between two beats of a commit (partial) loses only to the later beats, whose
  // first index its descriptor holds. That limit is kept for the next search and dropped at the
  // one after, so the partial bit of a slot that a search judged is cleared when the next starts.
  logic [15:0] eligible_word [64];
  logic [63:0] any_eligible;
  logic [15:0] partial_word [64];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      logic [15:0] ended;
      logic [15:0] set_partial;
      logic [15:0] eligible_next;
      ended = end_hit[r] ? end_bits : 16'd0;
      set_partial = ((alloc_hit[0][r] & alloc_partial[0]) ? alloc_bits[0] : 16'd0) |
                    ((alloc_hit[1][r] & alloc_partial[1]) ? alloc_bits[1] : 16'd0);
      eligible_next = (search_start ? live_word[r] : eligible_word[r]) & ~ended;
      eligible_word[r] <= eligible_next;
      any_eligible[r] <= |eligible_next;
      partial_word[r] <= ((search_start ? (partial_word[r] & ~eligible_word[r]) : partial_word[r]) | set_partial) & ~ended;
    end
  end

  // Per region: some live CU reaches (or crosses) the region's right or bottom edge; cleared once
  // the region has no live slot. The search visits regions left of or above a commit only for these.
  logic [63:0] reach_right;
  logic [63:0] cross_right;
  logic [63:0] reach_down;
  logic [63:0] cross_down;

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      reach_right <= '0;
      cross_right <= '0;
      reach_down <= '0;
      cross_down <= '0;
    end else begin
      for (int r = 0; r < 64; r++) begin
        logic [3:0] set;
        set = 4'd0;
        for (int p = 0; p < 2; p++) begin
          if (alloc_valid[p] && alloc_slot[10*p+4 +: 6] == 6'(r)) begin
            set = set | alloc_reach[4*p +: 4];
          end
        end
        reach_right[r] <= set[0] | (reach_right[r] & any_live[r]);
        cross_right[r] <= set[1] | (cross_right[r] & any_live[r]);
        reach_down[r] <= set[2] | (reach_down[r] & any_live[r]);
        cross_down[r] <= set[3] | (cross_down[r] & any_live[r]);
      end
    end
  end

  // Live count for the status register
  logic [10:0] live_count;
  logic [15:0] op_region_live;
  logic [3:0]  op_was_live;
  logic [3:0]  op_was_live_q;

  assign op_region_live = live_word[op_quarter[7:2]];
  assign op_was_live = op_end ? (op_region_live[4*op_quarter[1:0] +: 4] & op_mask) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      op_was_live_q <= 4'd0;
    end else begin
      op_was_live_q <= op_was_live;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      live_count <= 11'd0;
    end else begin
      live_count <= live_count + 11'(alloc_valid[0]) + 11'(alloc_valid[1]) - 11'($countones(op_was_live_q));
    end
  end

  assign live_slots = live_count;

  // Intake queries
  for (genvar q = 0; q < 4; q++) begin : gen_query
    assign query_live[16*q +: 16] = live_word[query_region[6*q +: 6]];
  end

  // ---------------------------------------------------------------------------
  // Track the lists in flight in two entries per lane, one for the job that the lane reads and one
  // for the list that it holds, until the list is taken or killed. A slot is reused only once it
  // has none. A lane takes a job only while it holds at most one list, so two entries suffice.
  logic             entry_valid [CAM];
  logic [9:0]       entry_slot [CAM];
  logic [1:0]       entry_seq [CAM];
  logic [9:0]       entry_origin [CAM];

  logic [1:0]       cam_take;
  logic [9:0]       cam_take_slot [2];
  logic [1:0]       cam_take_seq [2];
  logic [9:0]       cam_take_origin [2];
  logic [3:0]       cam_take_lane [2];
  logic [CAM-1:0]   cam_take_entry [2];
  logic [CAM-1:0]   taken_entry [2];
  logic [CAM-1:0]   entry_stays;
  logic [LANES-1:0] lane_full;

  // Kill events, from flops; a kill of slot s takes every list of s in the lanes
  logic             lk_valid [2];
  logic [7:0]       lk_quarter [2];
  logic [3:0]       lk_mask [2];
  logic [1:0]       kill_next;
  logic [9:0]       kill_next_slot [2];
  logic             kill_all_next;

  always_comb begin
    // A job taken by lane l goes into the lane's first free entry
    for (int t = 0; t < 2; t++) begin
      cam_take_entry[t] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (cam_take[t] && cam_take_lane[t] == 4'(l)) begin
          cam_take_entry[t][2*l + int'(entry_valid[2*l])] = 1'b1;
        end
      end
    end
    // A list taken by a port frees the entry of its slot and sequence among the lanes of the half
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < CAM; e++) begin
        taken_entry[p][e] = (e / LANES == p) & taken_valid[p] & entry_valid[e] &
                            (entry_slot[e] == taken_slot[10*p +: 10]) & (entry_seq[e] == taken_seq[2*p +: 2]);
      end
    end
    // Keep a lane with both entries in use after this edge out of every choice. Entries are set only
    // by takes, and a lane is chosen only after its last take shows in the flags, so it still has a
    // free entry when it takes the chosen job.
    for (int e = 0; e < CAM; e++) begin
      entry_stays[e] = entry_valid[e] & ~kill_all & ~taken_entry[0][e] & ~taken_entry[1][e] &
                       ~(kill_valid[0] & (entry_slot[e] == kill_slot[9:0])) &
                       ~(kill_valid[1] & (entry_slot[e] == kill_slot[19:10]));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_full[l] = entry_stays[2*l] & entry_stays[2*l + 1];
    end
    verify_busy = 2'b00;
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (lk_valid[k] && ends_slot(verify_slot[10*p +: 10], 1'b1, lk_quarter[k], lk_mask[k])) begin
          verify_busy[p] = 1'b1;
        end
      end
    end
    for (int e = 0; e < CAM; e++) begin
      if (entry_valid[e] && entry_slot[e] == verify_slot[9:0]) begin
        verify_busy[0] = 1'b1;
      end
      if (entry_valid[e] && entry_slot[e] == verify_slot[19:10]) begin
        verify_busy[1] = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Flag a take that lands on an entry still in use
  always @(posedge clk) begin
    for (int e = 0; e < CAM; e++) begin
      if (!rst && ((cam_take_entry[0][e] | cam_take_entry[1][e]) & entry_stays[e] ||
                   cam_take_entry[0][e] & cam_take_entry[1][e])) begin
        $error("lane %0d takes a job into list entry %0d, which is still in use", e / 2, e % 2);
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAM; e++) begin
      if (rst || kill_all) begin
        entry_valid[e] <= 1'b0;
      end else begin
        for (int p = 0; p < 2; p++) begin
          if ((kill_valid[p] && entry_slot[e] == kill_slot[10*p +: 10]) || taken_entry[p][e]) begin
            entry_valid[e] <= 1'b0;
          end
        end
        for (int t = 0; t < 2; t++) begin
          if (cam_take_entry[t][e]) begin
            entry_valid[e] <= 1'b1;
            entry_slot[e] <= cam_take_slot[t];
            entry_seq[e] <= cam_take_seq[t];
            entry_origin[e] <= cam_take_origin[t];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kill_valid <= 2'b00;
      kill_all <= 1'b0;
    end else begin
      kill_valid <= kill_next;
      kill_all <= kill_all_next;
    end
    kill_slot <= {kill_next_slot[1], kill_next_slot[0]};
  end

  // ---------------------------------------------------------------------------
  // Descriptor banks

  logic        bank_en [4];
  logic        bank_we [4];
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : gen_desc
    mrg_sram_1rw u_desc (
      .clk     (clk),
      .en      (bank_en[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wr_data (bank_wdata[b]),
      .rd_data (bank_rdata[b])
    );
  end

  logic [3:0]  scan_claim;
  logic [7:0]  scan_addr;
  logic        scan_go;
  logic [3:0]  bank_busy;
  logic        wb_valid;
  logic [9:0]  wb_slot;
  logic [63:0] wb_data;
  logic        wb_grant;
  logic [1:0]  disp_request;
  logic [9:0]  disp_slot [2];
  logic [1:0]  disp_grant;

  // Banks held by the writes that go ahead of a search read
  assign bank_busy = (desc_wr_valid & desc_wr_old) | (wb_valid ? (4'd1 << wb_slot[1:0]) : 4'd0);

  // Priority per bank: intake writes older than a search start, descriptor updates, search reads,
  // new intake writes, then dispatch reads. A walking search claims the banks of every slot of
  // its region that it judges, not only those of the group read, so that the grants do not wait
  // for the group's live word.
  always_comb begin
    logic [3:0] old_write;
    old_write = desc_wr_valid & desc_wr_old;
    wb_grant = 1'b0;
    disp_grant = 2'b00;
    desc_wr_grant = 4'd0;
    for (int b = 0; b < 4; b++) begin
      logic taken;
      taken = 1'b0;
      bank_en[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = scan_addr;
      bank_wdata[b] = desc_wr_data[64*b +: 64];
      if (old_write[b]) begin
        taken = 1'b1;
        desc_wr_grant[b] = 1'b1;
        bank_en[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = desc_wr_addr[8*b +: 8];
      end else if (wb_valid && wb_slot[1:0] == 2'(b)) begin
        taken = 1'b1;
        wb_grant = 1'b1;
        bank_en[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = wb_slot[9:2];
        bank_wdata[b] = wb_data;
      end else if (scan_claim[b]) begin
        taken = 1'b1;
        bank_en[b] = 1'b1;
      end else if (desc_wr_valid[b]) begin
        taken = 1'b1;
        desc_wr_grant[b] = 1'b1;
        bank_en[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = desc_wr_addr[8*b +: 8];
      end
      for (int h = 0; h < 2; h++) begin
        if (!taken && disp_request[h] && disp_slot[h][1:0] == 2'(b)) begin
          taken = 1'b1;
          disp_grant[h] = 1'b1;
          bank_en[b] = 1'b1;
          bank_addr[b] = disp_slot[h][9:2];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dependence search: walk the candidate regions, read the quarters with live slots

  logic        scan_active;
  logic        scan_walking;
  logic        lock_active;
  logic [11:0] lock_box;
  logic [1:0]  scan_phase;
  logic [2:0]  scan_row;
  logic [2:0]  scan_col;
  logic [3:0]  scan_quarters;
  logic [11:0] scan_box;
  logic [7:0]  scan_number;
  logic        scan_room;
  logic        first_batch;

  // Walk position: the region of the last cycle and the candidate region after it are both
  // registered, and the step, which is decided late in the cycle, only selects between them in
  // the next one. The first cycle takes the box of the starting commit and its first region.
  logic        walk_pending;
  logic        step_taken;
  logic        ahead_valid;
  logic [1:0]  ahead_phase;
  logic [2:0]  ahead_row;
  logic [2:0]  ahead_col;
  logic [11:0] walk_box;
  logic [1:0]  walk_phase;
  logic [2:0]  walk_row;
  logic [2:0]  walk_col;
  logic [3:0]  walk_quarters;
  logic        walk_on;

  assign scan_walking = walk_pending & ~(step_taken & ~ahead_valid);
  assign walk_on = search_start | (scan_active & scan_walking);
  assign walk_box = search_start ? search_box : scan_box;
  assign walk_phase = search_start ? 2'd0 : (step_taken ? ahead_phase : scan_phase);
  assign walk_row = search_start ? search_box[5:3] : (step_taken ? ahead_row : scan_row);
  assign walk_col = search_start ? search_box[2:0] : (step_taken ? ahead_col : scan_col);
  assign walk_quarters = (search_start | step_taken) ? 4'd0 : scan_quarters;

  // Candidate regions with slots to judge, per phase and row: the box (phase 0), the regions left
  // of it (phase 1) and those above it (phase 2). Left of the box only CUs reaching the next
  // region (the column next to the box) or crossing into it (further columns) count, above the
  // box likewise downwards.
  logic [63:0] walk_occupied;
  logic [7:0]  candidate [3][8];
  logic [7:0]  rows_used [3];
  logic [2:0]  first_column [3][8];

  assign walk_occupied = search_start ? any_live : any_eligible;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        logic box_row;
        logic box_column;
        box_row = (3'(r) >= walk_box[5:3]) & (3'(r) <= walk_box[11:9]);
        box_column = (3'(c) >= walk_box[2:0]) & (3'(c) <= walk_box[8:6]);
        candidate[0][r][c] = box_row & box_column & walk_occupied[8*r + c];
        candidate[1][r][c] = box_row & (3'(c) < walk_box[2:0]) & walk_occupied[8*r + c] &
                             ((3'(c) == walk_box[2:0] - 3'd1) ? reach_right[8*r + c] : cross_right[8*r + c]);
        candidate[2][r][c] = (3'(r) < walk_box[5:3]) & box_column & walk_occupied[8*r + c] &
                             ((3'(r) == walk_box[5:3] - 3'd1) ? reach_down[8*r + c] : cross_down[8*r + c]);
      end
    end
    for (int p = 0; p < 3; p++) begin
      for (int r = 0; r < 8; r++) begin
        rows_used[p][r] = |candidate[p][r];
        first_column[p][r] = 3'd0;
        for (int c = 7; c >= 0; c--) begin
          if (candidate[p][r][c]) begin
            first_column[p][r] = 3'(c);
          end
        end
      end
    end
  end

  // Next candidate column of the current row
  logic [7:0] row_columns;
  logic [2:0] row_next;
  logic       row_has_next;

  always_comb begin
    row_columns = candidate[walk_phase][walk_row];
    row_has_next = 1'b0;
    row_next = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (row_columns[c] && 3'(c) > walk_col) begin
        row_has_next = 1'b1;
        row_next = 3'(c);
      end
    end
  end

  // Next row with candidates: box rows downwards, then the rows left of the box downwards, then
  // the rows above the box upwards
  logic [7:0] rows_later [3];
  logic [1:0] next_phase;
  logic [2:0] next_row;
  logic [2:0] next_col;
  logic       next_exists;

  always_comb begin
    logic [7:0] below_row;
    logic [7:0] above_row;
    for (int r = 0; r < 8; r++) begin
      below_row[r] = 3'(r) > walk_row;
      above_row[r] = 3'(r) < walk_row;
    end
    rows_later[0] = (walk_phase == 2'd0) ? (rows_used[0] & below_row) : 8'd0;
    rows_later[1] = (walk_phase == 2'd0) ? rows_used[1] : ((walk_phase == 2'd1) ? (rows_used[1] & below_row) : 8'd0);
    rows_later[2] = (walk_phase == 2'd2) ? (rows_used[2] & above_row) : rows_used[2];
    next_phase = 2'd2;
    next_row = 3'd0;
    for (int r = 0; r < 8; r++) begin
      if (rows_later[2][r]) begin
        next_row = 3'(r);
      end
    end
    if (rows_later[1] != 8'd0) begin
      next_phase = 2'd1;
      for (int r = 7; r >= 0; r--) begin
        if (rows_later[1][r]) begin
          next_row = 3'(r);
        end
      end
    end
    if (rows_later[0] != 8'd0) begin
      next_phase = 2'd0;
      for (int r = 7; r >= 0; r--) begin
        if (rows_later[0][r]) begin
          next_row = 3'(r);
        end
      end
    end
    next_exists = (rows_later[0] | rows_later[1] | rows_later[2]) != 8'd0;
    next_col = first_column[next_phase][next_row];
  end

  // Quarters of the current region with slots to judge
  logic [5:0]  walk_region;
  logic [15:0] walk_live;
  logic [3:0]  quarter_left;
  logic [3:0]  quarter_blocked;
  logic [3:0]  quarter_hot;
  logic [1:0]  quarter;
  logic        quarter_found;
  logic        region_last;

  // Select the live word of both walk positions from flops, and only then pick by search_start.
  // In the start cycle every live slot is judged. From the next cycle on the eligible word leaves
  // out the slots allocated after the start.
  logic [15:0] start_live;
  logic [15:0] scan_live;

  assign walk_region = {walk_row, walk_col};
  assign start_live = live_word[search_box[5:0]];
  assign scan_live = step_taken ? eligible_word[{ahead_row, ahead_col}] : eligible_word[{scan_row, scan_col}];
  assign walk_live = search_start ? start_live : scan_live;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_left[q] = (|walk_live[4*q +: 4]) & ~walk_quarters[q];
      quarter_blocked[q] = |(walk_live[4*q +: 4] & bank_busy);
    end
    quarter_found = quarter_left != 4'd0;
    quarter_hot = quarter_left & ~{quarter_left[2:0], 1'b0} & ~{quarter_left[1:0], 2'b00} & ~{quarter_left[0], 3'b000};
    quarter = {quarter_hot[3] | quarter_hot[2], quarter_hot[3] | quarter_hot[1]};
    region_last = (quarter_left & ~quarter_hot) == 4'd0;
  end

  // Banks of the slots that the running search judges, per region. The start cycle claims every
  // bank, because these follow the search before.
  logic [3:0] judged_banks [64];
  logic       scan_turn;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      logic [15:0] judged;
      judged = (search_start ? live_word[r] : eligible_word[r]) & ~(end_hit[r] ? end_bits : 16'd0);
      judged_banks[r] <= judged[3:0] | judged[7:4] | judged[11:8] | judged[15:12];
    end
  end

  assign scan_turn = walk_on & scan_room;
  assign scan_claim = scan_turn ? (search_start ? 4'hf : (step_taken ? judged_banks[{ahead_row, ahead_col}] : judged_banks[{scan_row, scan_col}])) : 4'd0;

  // Read the first quarter left unless a write ahead of the search holds one of its live banks
  assign scan_go = scan_turn & ((quarter_hot & ~quarter_blocked) != 4'd0);
  assign scan_addr = {walk_region, quarter};

  // Step to the next candidate region once the current one has no quarter left. With one quarter
  // left the first quarter is that one, so the step needs no priority pick.
  logic step_region;

  assign step_region = walk_on & (~quarter_found | (scan_room & region_last & ((quarter_left & ~quarter_blocked) != 4'd0)));

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      walk_pending <= 1'b0;
      step_taken <= 1'b0;
      scan_quarters <= 4'd0;
    end else begin
      walk_pending <= walk_on;
      step_taken <= step_region;
      if (walk_on) begin
        scan_quarters <= scan_go ? (walk_quarters | quarter_hot) : walk_quarters;
      end
    end
    if (walk_on) begin
      scan_box <= walk_box;
      scan_phase <= walk_phase;
      scan_row <= walk_row;
      scan_col <= walk_col;
      ahead_valid <= row_has_next | next_exists;
      ahead_phase <= row_has_next ? walk_phase : next_phase;
      ahead_row <= row_has_next ? walk_row : next_row;
      ahead_col <= row_has_next ? row_next : next_col;
    end
  end

  // Read pipeline, then places holding batches that wait for the evaluators
  logic        read_valid [2];
  logic [7:0]  read_quarter [2];
  logic [15:0] read_region_live;
  logic [3:0]  read_hot;
  logic [3:0]  read_live;
  logic [3:0]  read_partial;
  logic [15:0] read_region_partial;
  logic [3:0]  read_quarter_live;
  logic [3:0]  read_quarter_partial;

  logic [7:0]      hold_quarter [HOLD_DEPTH];
  logic [3:0]      hold_live [HOLD_DEPTH];
  logic [DESC-1:0] hold_desc [HOLD_DEPTH][4];
  logic [4:0]      hold_first [HOLD_DEPTH][4];
  logic [1:0]      hold_count;
  logic [1:0]      hold_head;
  logic [1:0]      hold_tail;

  // Places in a ring of three
  function automatic logic [1:0] ring_add(input logic [1:0] place, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, place} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign hold_tail = ring_add(hold_head, hold_count);

  // The place at the head, chosen among the three places only
  logic [7:0]      front_quarter;
  logic [3:0]      front_live;
  logic [DESC-1:0] front_desc [4];
  logic [4:0]      front_first [4];

  always_comb begin
    front_quarter = hold_quarter[0];
    front_live = hold_live[0];
    front_desc = hold_desc[0];
    front_first = hold_first[0];
    if (hold_head == 2'd1) begin
      front_quarter = hold_quarter[1];
      front_live = hold_live[1];
      front_desc = hold_desc[1];
      front_first = hold_first[1];
    end else if (hold_head == 2'd2) begin
      front_quarter = hold_quarter[2];
      front_live = hold_live[2];
      front_desc = hold_desc[2];
      front_first = hold_first[2];
    end
  end

  // At most three batches between the read and the evaluators
  assign scan_room = ({1'b0, read_valid[0]} + {1'b0, read_valid[1]} + hold_count) < 3'd3;

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= scan_go;
      read_valid[1] <= read_valid[0];
    end
    read_quarter[0] <= scan_addr;
    read_quarter[1] <= read_quarter[0];
    read_region_live <= walk_live & ~((op_end && op_quarter[7:2] == walk_region) ? op_bits : 16'd0);
    read_hot <= quarter_hot;
    read_live <= read_quarter_live & ~ended_in(read_quarter[0], op_end, op_quarter, op_mask);
    read_partial <= read_quarter_partial;
  end

  // Pick the quarter's slots a cycle after the read. A live slot's partial bit changes only at a
  // search start, which leaves the bit that the search's first read needs.
  assign read_region_partial = partial_word[read_quarter[0][7:2]];

  always_comb begin
    read_quarter_live = 4'd0;
    read_quarter_partial = 4'd0;
    for (int q = 0; q < 4; q++) begin
      read_quarter_live = read_quarter_live | ({4{read_hot[q]}} & read_region_live[4*q +: 4]);
      read_quarter_partial = read_quarter_partial | ({4{read_hot[q]}} & read_region_partial[4*q +: 4]);
    end
  end

  logic [DESC-1:0] arrive_desc [4];
  logic [4:0]      arrive_first [4];
  logic [3:0]      arrive_live;

  always_comb begin
    logic [3:0] ended;
    ended = ended_in(read_quarter[1], op_end, op_quarter, op_mask);
    for (int b = 0; b < 4; b++) begin
      arrive_desc[b] = bank_rdata[b][DESC-1:0];
      arrive_first[b] = read_partial[b] ? bank_rdata[b][38:34] : 5'd0;
      arrive_live[b] = read_live[b] & ~ended[b];
    end
  end

  // Requests waiting in the intake, judged in idle cycles, one port per batch
  logic        hyp_wait;
  logic [1:0]  hyp_pending;
  logic [5:0]  hyp_valid;
  logic [95:0] hyp_geometry;
  logic [29:0] hyp_first;
  logic [5:0]  hyp_loser;
  logic [5:0]  hyp_dependant;

  // Batch under evaluation, loaded from a held batch, the one arriving or the intake requests once
  // the batch before it finishes, so that the evaluation starts from flops
  localparam logic [1:0] SOURCE_HOLD = 2'd0;
  localparam logic [1:0] SOURCE_ARRIVE = 2'd1;
  localparam logic [1:0] SOURCE_HYP = 2'd2;

  logic            batch_valid;
  logic            batch_scan;
  logic            batch_port;
  logic [4:0]      batch_rect;
  logic [7:0]      batch_quarter;
  logic [3:0]      batch_live;
  logic [DESC-1:0] batch_desc [4];
  logic [23:0]     batch_edges [4];
  logic [4:0]      batch_first [4];
  logic [3:0]      batch_loser;
  logic [3:0]      batch_dependant;
  logic            batch_last;
  logic            batch_advance;
  logic            batch_finish;
  logic [3:0]      acc_loser;
  logic [3:0]      acc_dependant;

  logic            load_valid;
  logic [1:0]      load_source;
  logic [1:0]      load_pending;
  logic            load_port;

  // Choose the next batch in the order of the old single-cycle evaluation
  always_comb begin
    load_pending = hyp_pending & ~((batch_valid & ~batch_scan) ? (2'd1 << batch_port) : 2'd0);
    load_port = ~load_pending[0];
    load_valid = 1'b0;
    load_source = SOURCE_HOLD;
    if (read_valid[1] && first_batch && hold_count == 2'd0) begin
      load_valid = 1'b1;
      load_source = SOURCE_ARRIVE;
    end else if (!hyp_wait && load_pending != 2'b00) begin
      load_valid = 1'b1;
      load_source = SOURCE_HYP;
    end else if (hold_count != 2'd0) begin
      load_valid = 1'b1;
      load_source = SOURCE_HOLD;
    end else if (read_valid[1]) begin
      load_valid = 1'b1;
      load_source = SOURCE_ARRIVE;
    end
  end

  logic batch_load;

  assign batch_load = load_valid & (~batch_valid | batch_finish);

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      batch_valid <= 1'b0;
    end else if (batch_load) begin
      batch_valid <= 1'b1;
    end else if (batch_finish) begin
      batch_valid <= 1'b0;
    end
    if (batch_load) begin
      batch_scan <= load_source != SOURCE_HYP;
      batch_port <= load_port;
      case (load_source)
        SOURCE_ARRIVE: begin
          batch_quarter <= read_quarter[1];
          batch_live <= arrive_live;
          for (int b = 0; b < 4; b++) begin
            batch_desc[b] <= arrive_desc[b];
            batch_first[b] <= arrive_first[b];
            batch_edges[b] <= far_edges({arrive_desc[b][25:20], arrive_desc[b][19:15], arrive_desc[b][14:10]});
          end
        end
        SOURCE_HYP: begin
          batch_live <= {1'b0, hyp_valid[3*load_port +: 3]};
          for (int b = 0; b < 4; b++) begin
            batch_first[b] <= (b < 3) ? hyp_first[5*(3*int'(load_port) + b) +: 5] : 5'd0;
            batch_edges[b] <= far_edges((b < 3) ? hyp_geometry[16*(3*int'(load_port) + b) +: 16] : 16'd0);
          end
        end
        default: begin
          batch_quarter <= front_quarter;
          batch_live <= front_live & ~ended_in(front_quarter, op_end, op_quarter, op_mask);
          for (int b = 0; b < 4; b++) begin
            batch_desc[b] <= front_desc[b];
            batch_first[b] <= front_first[b];
            batch_edges[b] <= far_edges({front_desc[b][25:20], front_desc[b][19:15], front_desc[b][14:10]});
          end
        end
      endcase
    end else if (batch_scan) begin
      batch_live <= batch_live & ~ended_in(batch_quarter, op_end, op_quarter, op_mask);
    end
  end

  // Four rectangles per cycle for each of the four hypotheses of a batch
  logic [3:0] rect_loser;
  logic [3:0] rect_dependant;

  // The four rectangles of the next step are registered with their far edges, so that the
  // evaluation starts from flops. The store does not change while a search runs, so an idle
  // evaluator follows the first four and a stalled one keeps its step.
  logic [24:0] step_rect [4];
  logic [4:0]  step_index [4];
  logic        step_last;

  function automatic logic [24:0] step_form(input logic [4:0] index, input logic [255:0] store,
                                            input logic [4:0] count);
    logic [15:0] rect;
    rect = store[16*index[3:0] +: 16];
    return {index < count, 7'({2'b00, rect[9:5]} + (7'd1 << rect[15:13])),
            7'({2'b00, rect[4:0]} + (7'd1 << rect[12:10])), rect[9:5], rect[4:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst || ctu_end || batch_finish || !batch_valid) begin
      for (int r = 0; r < 4; r++) begin
        step_rect[r] <= step_form(5'(r), rect_store, rect_count);
        step_index[r] <= 5'(r);
      end
      step_last <= rect_count <= 5'd4;
    end else if (batch_advance) begin
      for (int r = 0; r < 4; r++) begin
        step_rect[r] <= step_form(batch_rect + 5'd4 + 5'(r), rect_store, rect_count);
        step_index[r] <= batch_rect + 5'd4 + 5'(r);
      end
      step_last <= (batch_rect + 5'd8) >= rect_count;
    end
  end

  always_comb begin
    rect_loser = 4'd0;
    rect_dependant = 4'd0;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++) begin
        logic [1:0] verdict;
        verdict = judge_edges(batch_edges[b], step_rect[r][23:0]);
        if (step_rect[r][24]) begin
          rect_loser[b] = rect_loser[b] | (verdict[0] & (step_index[r] >= batch_first[b]));
          rect_dependant[b] = rect_dependant[b] | verdict[1];
        end
      end
    end
    batch_loser = (acc_loser | rect_loser) & batch_live;
    batch_dependant = (acc_dependant | rect_dependant) & ~batch_loser & batch_live;
    batch_last = step_last;
  end

  // A search batch finishes when its losers fit the queue and the result place is free
  logic       result_valid;
  logic       result_free;
  logic [2:0] loser_count;

  assign batch_advance = batch_valid & (~batch_last | ~batch_scan | (result_free & (loser_count != 3'(LOSER_DEPTH))));
  assign batch_finish = batch_advance & batch_last;

  always_ff @(posedge clk) begin
    if (rst || ctu_end || batch_finish) begin
      batch_rect <= 5'd0;
      acc_loser <= 4'd0;
      acc_dependant <= 4'd0;
    end else if (batch_advance) begin
      batch_rect <= batch_rect + 5'd4;
      acc_loser <= acc_loser | rect_loser;
      acc_dependant <= acc_dependant | rect_dependant;
    end
  end

  // Hold places: data that does not go to the evaluator in its arrival cycle waits, oldest first
  logic hold_push;
  logic hold_pop;

  assign hold_push = read_valid[1] & ~(batch_load & (load_source == SOURCE_ARRIVE));
  assign hold_pop = batch_load & (load_source == SOURCE_HOLD);

  // Arriving data is written into the tail place in any case, and counted only if the evaluator
  // does not take it, so that the write enables do not wait for the evaluator
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      hold_count <= 2'd0;
      hold_head <= 2'd0;
    end else begin
      hold_count <= hold_count + {1'b0, hold_push} - {1'b0, hold_pop};
      if (hold_pop) begin
        hold_head <= ring_add(hold_head, 2'd1);
      end
    end
    for (int s = 0; s < HOLD_DEPTH; s++) begin
      if (read_valid[1] && hold_tail == 2'(s)) begin
        hold_quarter[s] <= read_quarter[1];
        hold_live[s] <= arrive_live;
        for (int b = 0; b < 4; b++) begin
          hold_desc[s][b] <= arrive_desc[b];
          hold_first[s][b] <= arrive_first[b];
        end
      end else begin
        hold_live[s] <= hold_live[s] & ~ended_in(hold_quarter[s], op_end, op_quarter, op_mask);
      end
    end
  end

  // Intake requests: latched at the search start, judged once the rectangle store is complete
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      hyp_wait <= 1'b0;
      hyp_pending <= 2'b00;
      eval_done <= 1'b0;
    end else begin
      eval_done <= 1'b0;
      hyp_wait <= 1'b0;
      if (search_start) begin
        hyp_wait <= 1'b1;
        hyp_pending <= {|eval_valid[5:3], |eval_valid[2:0]};
        hyp_valid <= eval_valid;
        hyp_geometry <= eval_geometry;
        hyp_first <= eval_first_beat;
        hyp_loser <= 6'd0;
        hyp_dependant <= 6'd0;
      end else if (!batch_scan && batch_finish) begin
        // Select the half by constants: Yosys writes a variable part-select write as a select at a
        // negative offset, which Verilator misplaces
        if (batch_port) begin
          hyp_loser[5:3] <= batch_loser[2:0];
          hyp_dependant[5:3] <= batch_dependant[2:0];
        end else begin
          hyp_loser[2:0] <= batch_loser[2:0];
          hyp_dependant[2:0] <= batch_dependant[2:0];
        end
        hyp_pending[batch_port] <= 1'b0;
        if ((hyp_pending & ~(2'd1 << batch_port)) == 2'b00) begin
          eval_done <= 1'b1;
        end
      end
    end
  end

  assign eval_loser = hyp_loser;
  assign eval_dependant = hyp_dependant;

  // Result place: dependants of one batch, handled one per cycle
  logic [7:0]      result_quarter;
  logic [3:0]      result_dependant;
  logic [DESC-1:0] result_desc [4];
  logic [DESC-1:0] batch_build_desc [4];
  logic            serial_valid;
  logic [1:0]      serial_index;
  logic            serial_take;
  logic            serial_done;
  logic            result_load;

  // A descriptor marked for a rebuild counts that rebuild's increment too, so that the list built
  // for the new dependence carries the newer sequence whether or not the marked one is issued.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      batch_build_desc[b] = batch_desc[b];
      batch_build_desc[b][32:31] = batch_desc[b][32:31] + {1'b0, batch_desc[b][33]};
    end
  end

  // Every finished search batch is written into the result place, which holds it only if it has
  // dependants, so that the write enables do not wait for the verdicts
  assign result_load = batch_finish & batch_scan;

  always_comb begin
    serial_valid = 1'b0;
    serial_index = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (result_valid && result_dependant[b]) begin
        serial_valid = 1'b1;
        serial_index = 2'(b);
      end
    end
  end

  assign serial_done = result_valid & ((result_dependant & ~({3'd0, serial_take} << serial_index)) == 4'd0);

  // The lists of a dependant are killed one cycle before its rebuild is issued or queued
  logic [3:0] result_killed;
  logic [3:0] killed_now;
  logic [3:0] next_dependant;
  logic       dep_use;
  logic [3:0] next_killed;
  logic       serial_killed;
  logic [9:0] dependant_slot;
  logic [1:0] dependant_index;

  always_comb begin
    killed_now = 4'd0;
    for (int b = 0; b < 4; b++) begin
      killed_now[b] = (kill_valid[0] & (kill_slot[9:0] == {result_quarter, 2'(b)})) |
                      (kill_valid[1] & (kill_slot[19:10] == {result_quarter, 2'(b)}));
    end
  end

  assign serial_killed = result_killed[serial_index] | killed_now[serial_index] |
                         (dep_use & (dependant_index == serial_index));

  // Kill the next dependant of the result that has not been killed yet

  // A batch that arrives at an empty result place has its first dependant killed at once, so that
  // it can be rebuilt in the next cycle
  logic       direct_candidate;
  logic       direct_go;

  always_comb begin
    next_dependant = result_valid ? result_dependant : (result_load ? batch_dependant : 4'd0);
    next_killed = result_valid ? (result_killed | killed_now) : 4'd0;
    dependant_kill = 1'b0;
    dependant_index = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (next_dependant[b] && !next_killed[b]) begin
        dependant_kill = 1'b1;
        dependant_index = 2'(b);
      end
    end
    dependant_slot = {result_valid ? result_quarter : batch_quarter, dependant_index};
    direct_candidate = ~result_valid & result_load & dependant_kill;
  end

  // Losers with a job or list in a lane: kill set, two quarters, filled when the losers end (the
  // lists in flight are known then: no job of an ended slot is accepted afterwards)
  logic [3:0] lk_found;
  logic [3:0] lk_first;
  logic [3:0] lk_second;
  logic       lk_push;

  always_comb begin
    lk_found = 4'd0;
    for (int e = 0; e < CAM; e++) begin
      if (entry_valid[e] && entry_slot[e][9:2] == op_quarter) begin
        lk_found[entry_slot[e][1:0]] = 1'b1;
      end
    end
    lk_found = lk_found & op_mask;
    lk_first = lk_mask[0] & (~lk_mask[0] + 4'd1);
    lk_second = (lk_mask[0] & ~lk_first) & (~(lk_mask[0] & ~lk_first) + 4'd1);
  end

  // The lists of losers are looked up when the slot operation ends them, so that a job taken
  // by a lane in the cycle before is found too
  assign lk_push = op_end & op_loser & (lk_found != 4'd0);
  assign loser_room = ~lk_valid[1] & ~(lk_valid[0] & op_valid & op_loser);

  function automatic logic [1:0] bit_index(input logic [3:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (one_hot[b]) begin
        index = 2'(b);
      end
    end
    return index;
  endfunction

  // Form the far edges of the rectangle at the commit port once, with one sum per size, so that the
  // size, which arrives late, only selects
  logic [6:0] take_x_end;
  logic [6:0] take_y_end;

  always_comb begin
    take_x_end = 7'd0;
    take_y_end = 7'd0;
    for (int k = 0; k < 8; k++) begin
      if (take_rect[12:10] == 3'(k)) begin
        take_x_end = {2'b00, take_rect[4:0]} + (7'd1 << k);
      end
      if (take_rect[15:13] == 3'(k)) begin
        take_y_end = {2'b00, take_rect[9:5]} + (7'd1 << k);
      end
    end
  end

  function automatic logic port_loser(
    input logic [9:0]  origin,
    input logic [15:0] rect,
    input logic [6:0]  x_end,
    input logic [6:0]  y_end
  );
    return (origin[4:0] >= rect[4:0]) & ({2'b00, origin[4:0]} < x_end) &
           (origin[9:5] >= rect[9:5]) & ({2'b00, origin[9:5]} < y_end);
  endfunction

  // Register the CU beat of each edge with its far edges. A place that holds a job or a rebuild
  // compares its origin with it and keeps the verdict, because the beat leaves the commit queue
  // before the search ends its losers.
  logic       beat_cu_last;
  logic [9:0] beat_corner;
  logic [6:0] beat_x_end;
  logic [6:0] beat_y_end;

  always_ff @(posedge clk) begin
    beat_cu_last <= take_cu & ~rst;
    beat_corner <= take_rect[9:0];
    beat_x_end <= take_x_end;
    beat_y_end <= take_y_end;
  end

  function automatic logic beat_loser(input logic [9:0] origin);
    return beat_cu_last & port_loser(origin, {6'd0, beat_corner}, beat_x_end, beat_y_end);
  endfunction

  // Kill the lists in flight of slots whose origin a CU beat covers, before the search finds these
  // losers. The entries are compared with each CU beat while it waits at the port and in the cycle
  // that accepts it, and so is a job that a lane takes in such a cycle.
  // The verdict on a job being taken is kept in a flop of its own and joins the mask in the next
  // cycle, so that the port's compare does not fan out to every entry.
  logic [CAM-1:0]  rk_mask;
  logic [CAM-1:0]  rk_listed;
  logic [CAM-1:0]  rk_taken [2];
  logic [1:0]      rk_take_hit;
  logic [CAM-1:0]  rk_pending;
  logic [CAM-1:0]  rk_hits;
  logic [CAM-1:0]  rk_first;
  logic [CAM-1:0]  rk_second;
  logic [CAM-1:0]  cam_valid;
  logic            port_cu;

  assign port_cu = take_cu | waiting_cu;

  always_comb begin
    for (int e = 0; e < CAM; e++) begin
      cam_valid[e] = entry_valid[e];
      rk_hits[e] = port_cu & entry_valid[e] & (entry_slot[e] != take_slot) &
                   port_loser(entry_origin[e], take_rect, take_x_end, take_y_end);
    end
    rk_listed = rk_mask | (rk_taken[0] & {CAM{rk_take_hit[0]}}) | (rk_taken[1] & {CAM{rk_take_hit[1]}});
    rk_pending = rk_listed & cam_valid;
    rk_first = rk_pending & (~rk_pending + CAM'(1));
    rk_second = (rk_pending & ~rk_first) & (~(rk_pending & ~rk_first) + CAM'(1));
  end

  function automatic logic [9:0] entry_pick(input logic [CAM-1:0] one_hot, input logic [9:0] slots [CAM]);
    logic [9:0] slot;
    slot = 10'd0;
    for (int e = 0; e < CAM; e++) begin
      if (one_hot[e]) begin
        slot = slots[e];
      end
    end
    return slot;
  endfunction

  // Kill ports: a slot named by a beat (port 0), then covered lists, then losers, then the next
  // dependant, then a slot named by a beat that still waits (once per beat)
  // Both plans, without and with a named end at the port, are made from registered state, and the
  // port's transfer only selects one.
  logic [1:0]      rk_avail;
  logic [1:0]      lk_avail;
  logic            waiting_use;
  logic            waiting_done;
  logic [9:0]      waiting_done_slot;
  logic [9:0]      kill_order [5];
  logic [1:0]      plan_rk_use [2];
  logic [1:0]      plan_lk_use [2];
  logic            plan_dep_use [2];
  logic            plan_room [2];
  logic [1:0]      plan_next [2];
  logic [9:0]      plan_slot [2][2];
  logic [CAM-1:0]  plan_rk_keep [2];
  logic [3:0]      plan_lk_after [2];
  logic [CAM-1:0]  rk_keep;
  logic [3:0]      lk_after;

  always_comb begin
    rk_avail = {1'b0, rk_first != '0} + {1'b0, rk_second != '0};
    lk_avail = lk_valid[0] ? ((lk_second != 4'd0) ? 2'd2 : 2'd1) : 2'd0;
    kill_order[0] = take_slot;
    kill_order[1] = entry_pick(rk_first, entry_slot);
    kill_order[2] = entry_pick(rk_second, entry_slot);
    kill_order[3] = {lk_quarter[0], bit_index(lk_first)};
    kill_order[4] = {lk_quarter[0], bit_index(lk_second)};
    for (int v = 0; v < 2; v++) begin
      logic [1:0] free_ports;
      logic [4:0] order_valid;
      free_ports = (v == 1) ? 2'd1 : 2'd2;
      plan_rk_use[v] = (rk_avail < free_ports) ? rk_avail : free_ports;
      plan_lk_use[v] = (lk_avail < free_ports - plan_rk_use[v]) ? lk_avail : (free_ports - plan_rk_use[v]);
      plan_dep_use[v] = dependant_kill & ((free_ports - plan_rk_use[v] - plan_lk_use[v]) != 2'd0);
      plan_room[v] = (free_ports - plan_rk_use[v] - plan_lk_use[v] - {1'b0, plan_dep_use[v]}) != 2'd0;
      plan_rk_keep[v] = rk_pending & ~((plan_rk_use[v] != 2'd0) ? rk_first : '0) &
                        ~((plan_rk_use[v] == 2'd2) ? rk_second : '0);
      plan_lk_after[v] = lk_mask[0] & ~((plan_lk_use[v] != 2'd0) ? lk_first : 4'd0) &
                         ~((plan_lk_use[v] == 2'd2) ? lk_second : 4'd0);
      // Fill the ports in order of priority
      order_valid = {plan_lk_use[v] == 2'd2, plan_lk_use[v] != 2'd0, plan_rk_use[v] == 2'd2, plan_rk_use[v] != 2'd0,
                     v == 1};
      plan_next[v] = 2'b00;
      plan_slot[v][0] = dependant_slot;
      plan_slot[v][1] = dependant_slot;
      for (int k = 4; k >= 0; k--) begin
        if (order_valid[k]) begin
          plan_slot[v][1] = plan_slot[v][0];
          plan_next[v][1] = plan_next[v][0];
          plan_slot[v][0] = kill_order[k];
          plan_next[v][0] = 1'b1;
        end
      end
      if (plan_dep_use[v]) begin
        if (plan_next[v][0]) begin
          plan_next[v][1] = 1'b1;
          plan_slot[v][1] = dependant_slot;
        end else begin
          plan_next[v][0] = 1'b1;
          plan_slot[v][0] = dependant_slot;
        end
      end
    end

    // Select the plan by the port's transfer
    dep_use = take_end ? plan_dep_use[1] : plan_dep_use[0];
    rk_keep = take_end ? plan_rk_keep[1] : plan_rk_keep[0];
    lk_after = take_end ? plan_lk_after[1] : plan_lk_after[0];
    kill_next = take_end ? plan_next[1] : plan_next[0];
    kill_next_slot[0] = take_end ? plan_slot[1][0] : plan_slot[0][0];
    kill_next_slot[1] = take_end ? plan_slot[1][1] : plan_slot[0][1];

    // Add a slot named by a waiting beat. Such a beat is not taken in this cycle, so the plan
    // without a named end applies.
    waiting_use = waiting_end & ~(waiting_done & (waiting_done_slot == waiting_slot)) & plan_room[0];
    if (waiting_use) begin
      if (kill_next[0]) begin
        kill_next[1] = 1'b1;
        kill_next_slot[1] = waiting_slot;
      end else begin
        kill_next[0] = 1'b1;
        kill_next_slot[0] = waiting_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end || take_end) begin
      waiting_done <= 1'b0;
    end else if (waiting_use) begin
      waiting_done <= 1'b1;
      waiting_done_slot <= waiting_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      rk_mask <= '0;
      rk_take_hit <= 2'b00;
    end else begin
      rk_mask <= rk_keep | rk_hits;
      for (int t = 0; t < 2; t++) begin
        rk_take_hit[t] <= port_cu &
                          port_loser(cam_take_origin[t], take_rect, take_x_end, take_y_end);
      end
    end
    rk_taken[0] <= cam_take_entry[0];
    rk_taken[1] <= cam_take_entry[1];
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      lk_valid[0] <= 1'b0;
      lk_valid[1] <= 1'b0;
    end else begin
      logic done;
      done = lk_valid[0] & (lk_after == 4'd0);
      if (lk_valid[0]) begin
        lk_mask[0] <= lk_after;
      end
      if (done) begin
        lk_valid[0] <= lk_valid[1];
        lk_quarter[0] <= lk_quarter[1];
        lk_mask[0] <= lk_mask[1];
        lk_valid[1] <= 1'b0;
        if (lk_push) begin
          if (lk_valid[1]) begin
            lk_valid[1] <= 1'b1;
            lk_quarter[1] <= op_quarter;
            lk_mask[1] <= lk_found;
          end else begin
            lk_valid[0] <= 1'b1;
            lk_quarter[0] <= op_quarter;
            lk_mask[0] <= lk_found;
          end
        end
      end else if (lk_push) begin
        if (lk_valid[0]) begin
          lk_valid[1] <= 1'b1;
          lk_quarter[1] <= op_quarter;
          lk_mask[1] <= lk_found;
        end else begin
          lk_valid[0] <= 1'b1;
          lk_quarter[0] <= op_quarter;
          lk_mask[0] <= lk_found;
        end
      end
    end
  end

  assign kill_all_next = take_ctu_end;

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      result_killed <= 4'd0;
    end else if (result_load) begin
      result_killed <= dep_use ? (4'd1 << dependant_index) : 4'd0;
    end else begin
      result_killed <= result_killed | killed_now | (dep_use ? (4'd1 << dependant_index) : 4'd0);
    end
  end
  assign result_free = ~result_valid;

  // The batch and the result place see a named end one cycle before its slot operation, and both
  // ends are masked in the load cycle too
  logic [3:0] batch_ending;
  logic [3:0] result_ending;

  assign batch_ending = ended_in(batch_quarter, op_end, op_quarter, op_mask) |
                        ended_in(batch_quarter, end_valid, end_slot[9:2], 4'd1 << end_slot[1:0]);
  assign result_ending = ended_in(result_quarter, op_end, op_quarter, op_mask) |
                         ended_in(result_quarter, end_valid, end_slot[9:2], 4'd1 << end_slot[1:0]);

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= (batch_dependant & ~batch_ending & ~(direct_go ? (4'd1 << dependant_index) : 4'd0)) != 4'd0;
    end else if (serial_done) begin
      result_valid <= 1'b0;
    end
    if (result_load) begin
      result_quarter <= batch_quarter;
      result_dependant <= batch_dependant & ~batch_ending & ~(direct_go ? (4'd1 << dependant_index) : 4'd0);
      for (int b = 0; b < 4; b++) begin
        result_desc[b] <= batch_build_desc[b];
      end
    end else begin
      result_dependant <= result_dependant & ~({3'd0, serial_take} << serial_index) & ~result_ending;
    end
  end

  // Loser queue: the losers of one batch per entry, ended together; a slot ended by name in the
  // meantime leaves its entry (it may be allocated again)
  logic [7:0] lq_quarter_l [LOSER_DEPTH];
  logic [3:0] lq_mask_l [LOSER_DEPTH];
  logic [1:0] loser_head;
  logic       loser_load;

  assign loser_load = batch_finish & batch_scan & (batch_loser != 4'd0);

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      loser_count <= 3'd0;
      loser_head <= 2'd0;
    end else begin
      loser_count <= loser_count + {2'd0, loser_load} - {2'd0, loser_pop};
      if (loser_pop) begin
        loser_head <= loser_head + 2'd1;
      end
    end
    for (int e = 0; e < LOSER_DEPTH; e++) begin
      lq_mask_l[e] <= lq_mask_l[e] & ~ended_in(lq_quarter_l[e], end_valid, end_slot[9:2], 4'd1 << end_slot[1:0]);
    end
    if (batch_finish && batch_scan) begin
      lq_quarter_l[2'(loser_head + loser_count[1:0])] <= batch_quarter;
      lq_mask_l[2'(loser_head + loser_count[1:0])] <= batch_loser & ~batch_ending;
    end
  end

  assign loser_valid = loser_count != 3'd0;
  assign loser_quarter = lq_quarter_l[loser_head];
  assign loser_mask = lq_mask_l[loser_head];

  // Hold the commit port while losers wait. Named ends take the slot operation port first, so a
  // steady run of release beats would keep the losers out and stall the search.
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      loser_hold <= 1'b0;
    end else begin
      loser_hold <= loser_valid | loser_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Dependants: rebuilt at once when a lane is free, else queued; on overflow the
  // descriptor is marked so that a dispatch pipeline finds the rebuild later

  logic [DESC-1:0] serial_desc;
  logic [9:0]      serial_slot;
  logic            serial_direct;
  logic            serial_queue;
  logic            serial_overflow;
  logic            serial_known;
  logic            serial_ready;
  logic            issue_valid;
  logic [9:0]      issue_slot;
  logic            issue_late_valid;
  logic [9:0]      issue_late_slot;

  assign serial_desc = result_desc[serial_index];
  assign serial_slot = {result_quarter, serial_index};

  logic            rq_valid [REBUILD_DEPTH];
  logic [9:0]      rq_slot [REBUILD_DEPTH];
  logic [DESC-1:0] rq_desc [REBUILD_DEPTH];
  logic [7:0]      rq_number [REBUILD_DEPTH];
  logic            rq_older [REBUILD_DEPTH];
  logic            rq_lost [REBUILD_DEPTH];
  logic [2:0]      rq_count;
  logic [1:0]      rq_head;
  logic            rq_pop;
  logic            rq_push;
  logic            rq_full;
  logic            rq_head_ready;
  logic            rq_match [REBUILD_DEPTH];

  always_comb begin
    serial_known = 1'b0;
    for (int e = 0; e < REBUILD_DEPTH; e++) begin
      rq_match[e] = rq_valid[e] & (rq_slot[e] == serial_slot);
      if (rq_match[e]) begin
        serial_known = 1'b1;
      end
    end
  end

  assign rq_full = rq_count == 3'(REBUILD_DEPTH);
  // Hold a queued rebuild of an earlier commit while a search of its region runs, from the
  // search's first cycle on, because the search reads the descriptor before the rebuild writes it.
  // The first cycle holds every queued rebuild of the box.
  assign rq_head_ready = (rq_count != 3'd0) & rq_valid[rq_head] & ((commit_count - rq_number[rq_head]) < 8'd128) &
                         ~((search_start | (scan_active & rq_older[rq_head])) & in_box(rq_slot[rq_head][9:4], lock_box));

  // Dependants of the batch covered by a waiting CU beat, for the rebuild register
  logic [3:0] batch_covered;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      batch_covered[b] = covered(batch_desc[b][19:10], wait_valid, wait_rect);
    end
  end

  // Rebuild issue: a lane chosen one cycle ahead, a stream and a job in the same cycle
  logic            standby_ok;
  logic            rebuild_go;
  logic            rebuild_from_queue;
  logic [32:0]     rebuild_desc;
  logic            wb_room;
  logic            number_reached;
  logic            pipe_issue;
  logic [9:0]      pipe_issue_slot;
  logic [32:0]     pipe_issue_desc;

  assign number_reached = (commit_count - scan_number) < 8'd128;
  // A dispatch choice of the standby lane and a rebuild must not reserve it together. The rebuild
  // keeps the lane while a search runs or a rebuild waits, and the dispatch keeps it otherwise.
  assign rebuild_near = scan_active | serial_valid | (rq_count != 3'd0);
  assign standby_ok = standby_valid & job_ready[standby_lane] & ~reserved[standby_lane] & wb_room & ~rb_valid &
                      ~((standby_chosen[0] | standby_chosen[1]) & ~rebuild_near);
  // A dependant covered by a waiting CU beat is a loser of that commit: its rebuild is dropped
  logic serial_covered;
  logic serial_discard;
  logic rq_head_covered;

  assign serial_covered = covered(serial_desc[19:10], wait_valid, wait_rect);
  assign rq_head_covered = covered(rq_desc[rq_head][19:10], wait_valid, wait_rect) | rq_lost[rq_head];
  assign serial_ready = serial_valid & serial_killed;

  // Drop a dependant whose slot ends in this cycle; the result place masks it from the next one
  logic serial_ended;

  assign serial_ended = ends_slot(serial_slot, op_end, op_quarter, op_mask) | (end_valid & (end_slot == serial_slot));
  assign serial_discard = serial_ready & (serial_covered | serial_ended);
  assign serial_direct = serial_ready & ~serial_covered & ~serial_ended & (rq_count == 3'd0) & standby_ok & number_reached & ~serial_known;
  assign rebuild_from_queue = ~serial_direct & rq_head_ready & ~rq_head_covered & standby_ok;
  // The first dependant of a batch goes straight to the rebuild register when nothing waits before it
  assign direct_go = direct_candidate & dep_use & standby_ok & (rq_count == 3'd0);
  assign rebuild_go = serial_direct | rebuild_from_queue | direct_go;

  // A dependant whose rebuild waits in the register merges there. The register is full, so the
  // dependant cannot go direct.
  logic serial_in_register;

  assign serial_in_register = rb_valid & ~rb_dead & (rb_slot == serial_slot);
  assign serial_queue = serial_ready & ~serial_covered & ~serial_ended & ~serial_direct & (serial_known | serial_in_register | ~rq_full);
  assign serial_overflow = serial_ready & ~serial_covered & ~serial_ended & ~serial_direct & ~serial_known & ~serial_in_register &
                           rq_full & wb_room & ~rb_go & ~pipe_issue;
  assign serial_take = serial_direct | serial_queue | serial_overflow | serial_discard;
  assign rq_push = serial_queue & ~serial_known & ~serial_in_register;
  assign rb_merge = serial_queue & serial_in_register;
  assign rq_pop = rebuild_from_queue | ((rq_count != 3'd0) & (~rq_valid[rq_head] | (rq_head_covered & ~serial_direct)));

  assign rebuild_desc = serial_direct ? serial_desc[32:0] : rq_desc[rq_head][32:0];

  // Carry out a rebuild decision once the half's job register is free

  assign rb_half = rb_lane >= 4'(HALF);
  assign rb_seq = rb_desc[32:31] + 2'd1;
  assign rb_go = rb_valid & jr_leave[rb_half] & wb_room & rb_row_room & ~rb_boxed &
                 ~(search_start & in_box(rb_slot[9:4], search_box));

  // Hold a rebuild of an earlier commit in the register while a search of its region runs, from the
  // search's first cycle, because the search reads the descriptor before the rebuild writes it. At
  // a search start every rebuild in the register is of an earlier commit. A held rebuild does not
  // keep the search from ending.
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      rb_boxed <= 1'b0;
    end else if (search_start) begin
      rb_boxed <= rb_valid & (rb_number != search_number) & in_box(rb_slot[9:4], search_box);
    end else if (rebuild_go || rb_merge || !scan_active || search_idle) begin
      rb_boxed <= 1'b0;
    end
  end

  // Hold the rebuild until its row has a free channel, so that the hub takes every stream issued.
  // The hub's room flags come from registers.
  always_comb begin
    rb_row_room = 1'b0;
    for (int r = 0; r < (LANES + 3) / 4; r++) begin
      if (rb_lane[3:2] == 2'(r)) begin
        rb_row_room = rebuild_room[r];
      end
    end
  end

  // Mark the rebuild dead ahead of its issue: ends by the slot operation about to be applied, named
  // ends, beats that wait to name the slot, and beats that cover its origin (a covered dependant is
  // a loser of that commit)
  // The verdicts of the beat at the port go to a flag of their own, so that the port's compares do
  // not wait for the choice of the next rebuild.
  logic rb_ending;
  logic rb_beat_ending;
  logic rb_beat_dead;

  assign rb_ending = ends_slot(rb_slot, next_op_end, next_quarter_op, next_mask_op) | (end_valid & (end_slot == rb_slot)) |
                     covered(rb_desc[19:10], wait_valid, wait_rect);
  assign rb_beat_ending = (waiting_end & (waiting_slot == rb_slot)) |
                          (port_cu & port_loser(rb_desc[19:10], take_rect, take_x_end, take_y_end));
  // A named end reaches the slot operation a cycle after its kill, so it is matched here directly,
  // and so is a CU beat taken at the edge that loaded the register
  assign rb_issue = rb_go & ~rb_dead & ~rb_beat_dead & ~(end_valid & (end_slot == rb_slot)) & ~beat_loser(rb_desc[19:10]);

  always_ff @(posedge clk) begin
    if (!(rst || ctu_end)) begin
      rb_beat_dead <= ~rebuild_go & (rb_beat_dead | rb_beat_ending);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      rb_valid <= 1'b0;
    end else if (rebuild_go) begin
      logic [9:0] slot;
      logic [3:0] batch_ended;
      logic [3:0] batch_named;
      logic [3:0] batch_next_ended;
      // Ends of the batch's slots in this cycle, found ahead of the choice of the dependant
      batch_ended = ended_in(batch_quarter, op_end, op_quarter, op_mask);
      batch_named = ended_in(batch_quarter, end_valid, end_slot[9:2], 4'd1 << end_slot[1:0]);
      batch_next_ended = ended_in(batch_quarter, next_op_end, next_quarter_op, next_mask_op);
      // Test the queued slot apart from the choice of a direct rebuild, which the commit port reaches
      slot = serial_direct ? serial_slot : rq_slot[rq_head];
      rb_valid <= 1'b1;
      if (direct_go) begin
        rb_dead <= batch_ended[dependant_index] | batch_named[dependant_index] | batch_next_ended[dependant_index] |
                   batch_covered[dependant_index];
      end else begin
        rb_dead <= ends_slot(slot, op_end, op_quarter, op_mask) | (end_valid & (end_slot == slot)) |
                   ends_slot(slot, next_op_end, next_quarter_op, next_mask_op);
      end
      rb_lane <= standby_lane;
      rb_slot <= direct_go ? dependant_slot : slot;
      rb_desc <= direct_go ? batch_build_desc[dependant_index][32:0] : rebuild_desc;
      rb_number <= (direct_go | serial_direct) ? scan_number : rq_number[rq_head];
    end else begin
      if (rb_go) begin
        rb_valid <= 1'b0;
      end
      rb_dead <= rb_dead | rb_ending;
      // Merge a dependant of a later commit into the waiting rebuild
      if (rb_merge) begin
        rb_desc[32:31] <= rb_desc[32:31] + 2'd1;
        rb_number <= scan_number;
      end
    end
  end

  assign issue_slot = rb_go ? rb_slot : pipe_issue_slot;
  assign issue_valid = rb_issue | pipe_issue;

  // Keep the last issue for the bank requests chosen at its edge
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      issue_late_valid <= 1'b0;
    end else begin
      issue_late_valid <= issue_valid;
    end
    issue_late_slot <= issue_slot;
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      rq_count <= 3'd0;
      rq_head <= 2'd0;
      for (int e = 0; e < REBUILD_DEPTH; e++) begin
        rq_valid[e] <= 1'b0;
      end
    end else begin
      logic [1:0] tail;
      tail = rq_head + rq_count[1:0];
      rq_count <= rq_count + {2'd0, rq_push} - {2'd0, rq_pop};
      if (rq_pop) begin
        rq_head <= rq_head + 2'd1;
        rq_valid[rq_head] <= 1'b0;
      end
      for (int e = 0; e < REBUILD_DEPTH; e++) begin
        if (ends_slot(rq_slot[e], op_end, op_quarter, op_mask)) begin
          rq_valid[e] <= 1'b0;
        end
        rq_lost[e] <= rq_lost[e] | beat_loser(rq_desc[e][19:10]);
      end

      // Mark the entries of earlier commits at a search start
      if (search_start) begin
        for (int e = 0; e < REBUILD_DEPTH; e++) begin
          rq_older[e] <= rq_number[e] != search_number;
        end
      end

      // Merge a dependant that is already queued
      for (int e = 0; e < REBUILD_DEPTH; e++) begin
        if (serial_queue && rq_match[e]) begin
          rq_desc[e][32:31] <= rq_desc[e][32:31] + 2'd1;
          rq_number[e] <= scan_number;
          rq_older[e] <= search_start & (scan_number != search_number);
        end
      end

      if (rq_push) begin
        rq_valid[tail] <= 1'b1;
        rq_lost[tail] <= 1'b0;
        rq_slot[tail] <= serial_slot;
        rq_desc[tail] <= serial_desc;
        rq_number[tail] <= scan_number;
        rq_older[tail] <= search_start & (scan_number != search_number);
      end
    end
  end

  // Descriptor updates: the new build sequence after a rebuild, or a rebuild wanted on overflow
  logic        wq_valid [2];
  logic [9:0]  wq_slot [2];
  logic [63:0] wq_data [2];
  logic        wq_mark [2];
  logic        wq_push;
  logic [9:0]  wq_push_slot;
  logic [63:0] wq_push_data;
  logic        wq_push_mark;
  logic [1:0]  pipe_rebuild_seq;

  assign pipe_rebuild_seq = pipe_issue_desc[32:31] + 2'd1;
  assign wb_room = ~wq_valid[1];
  assign wb_valid = wq_valid[0];
  assign wb_slot = wq_slot[0];
  assign wb_data = wq_data[0];

  always_comb begin
    wq_push = 1'b0;
    wq_push_slot = serial_slot;
    wq_push_data = {30'd0, 1'b1, serial_desc[32:0]};
    wq_push_mark = 1'b0;
    if (rb_issue) begin
      wq_push = 1'b1;
      wq_push_slot = rb_slot;
      wq_push_data = {30'd0, 1'b0, rb_seq, rb_desc[30:0]};
    end else if (pipe_issue) begin
      wq_push = 1'b1;
      wq_push_slot = pipe_issue_slot;
      wq_push_data = {30'd0, 1'b0, pipe_rebuild_seq, pipe_issue_desc[30:0]};
    end else if (serial_overflow) begin
      wq_push = 1'b1;
      wq_push_mark = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_valid[0] <= 1'b0;
      wq_valid[1] <= 1'b0;
      mark_request <= 1'b0;
      mark_busy <= 1'b0;
    end else begin
      mark_request <= wb_grant & wq_mark[0];
      mark_busy <= (wb_grant & wq_mark[0]) | mark_request;
      if (wb_grant) begin
        mark_slot <= wq_slot[0];
        wq_valid[0] <= wq_valid[1] | wq_push;
        wq_valid[1] <= wq_valid[1] & wq_push;
        wq_slot[0] <= wq_valid[1] ? wq_slot[1] : wq_push_slot;
        wq_data[0] <= wq_valid[1] ? wq_data[1] : wq_push_data;
        wq_mark[0] <= wq_valid[1] ? wq_mark[1] : wq_push_mark;
        wq_slot[1] <= wq_push_slot;
        wq_data[1] <= wq_push_data;
        wq_mark[1] <= wq_push_mark;
      end else if (wq_push) begin
        if (!wq_valid[0]) begin
          wq_valid[0] <= 1'b1;
          wq_slot[0] <= wq_push_slot;
          wq_data[0] <= wq_push_data;
          wq_mark[0] <= wq_push_mark;
        end else begin
          wq_valid[1] <= 1'b1;
          wq_slot[1] <= wq_push_slot;
          wq_data[1] <= wq_push_data;
          wq_mark[1] <= wq_push_mark;
        end
      end
    end
  end

  // Search completion: the walk, the batches, the losers and the marks are all done
  assign search_idle = ~(rb_valid & ~rb_boxed) & ~op_valid & ~scan_walking & ~read_valid[0] & ~read_valid[1] & (hold_count == 2'd0) & ~batch_valid &
                       ~result_valid & (loser_count == 3'd0) & ~lk_valid[0] & ~wq_valid[0] & ~mark_busy & (hyp_pending == 2'b00);

  // The first batch of a search goes ahead of the intake requests, for the rebuild latency
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      first_batch <= 1'b0;
    end else if (search_start) begin
      first_batch <= 1'b1;
    end else if (read_valid[1]) begin
      first_batch <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      if (ctu_end) begin
        search_done <= scan_active;
        scan_active <= 1'b0;
      end else if (search_start) begin
        scan_active <= 1'b1;
        scan_number <= search_number;
      end else if (scan_active && search_idle) begin
        scan_active <= 1'b0;
        search_done <= 1'b1;
      end
    end
  end

  assign lock_active = scan_active | search_start;
  assign lock_box = search_start ? search_box : scan_box;

  // ---------------------------------------------------------------------------
  // Lanes and their snapshot contexts

  for (genvar l = 0; l < LANES; l++) begin : gen_work
    assign work[l] = (ctx_state[l][active[l]] == CTX_READY) & ~ctx_retire[l][active[l]] &
                     any_pend[ctx_region[l][active[l]]];
  end

  // Assign fills in three steps, first a region with pending slots, then the resident check and the
  // lane, then the request to the hub
  logic [5:0]  fill_start;
  logic [5:0]  fill_pick;
  logic        fill_pick_found;
  logic        fill_cand_valid;
  logic [5:0]  fill_cand;
  logic        fill_resident;
  logic [3:0]  fill_lane_start;
  logic [3:0]  fill_pick_lane;
  logic        fill_pick_lane_found;
  logic        fill_pick_context;
  logic [15:0] fill_lane_ok;
  logic [15:0] fill_lane_other;
  logic        fill_req;
  logic [3:0]  fill_req_lane;
  logic        fill_req_context;
  logic [5:0]  fill_req_region;
  logic        fill_accept;

  // First region with pending slots at or after the start, else the first one
  always_comb begin
    logic [63:0] later;
    logic        later_found;
    logic [5:0]  later_pick;
    later = any_pend & ~((64'd1 << fill_start) - 64'd1);
    later_found = 1'b0;
    later_pick = 6'd0;
    fill_pick_found = 1'b0;
    fill_pick = 6'd0;
    for (int g = 63; g >= 0; g--) begin
      if (later[g]) begin
        later_found = 1'b1;
        later_pick = 6'(g);
      end
      if (any_pend[g]) begin
        fill_pick_found = 1'b1;
        fill_pick = 6'(g);
      end
    end
    if (later_found) begin
      fill_pick = later_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      fill_cand_valid <= 1'b0;
    end else begin
      fill_cand_valid <= fill_pick_found;
    end
    fill_cand <= fill_pick;
  end

  always_comb begin
    fill_resident = fill_req & (fill_req_region == fill_cand);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 2; c++) begin
        if (ctx_state[l][c] != CTX_EMPTY && !ctx_retire[l][c] && ctx_region[l][c] == fill_cand) begin
          fill_resident = 1'b1;
        end
      end
    end
    for (int l = 0; l < 16; l++) begin
      fill_lane_ok[l] = 1'b0;
      fill_lane_other[l] = 1'b0;
      if (l < LANES) begin
        logic filling;
        filling = (ctx_state[l][0] == CTX_FILLING) | (ctx_state[l][1] == CTX_FILLING);
        fill_lane_other[l] = (ctx_state[l][~active[l]] == CTX_EMPTY) & ~ctx_retire[l][~active[l]];
        fill_lane_ok[l] = ~filling & fill_room[l/4] & ~(fill_req & (fill_req_lane[3:2] == 2'(l/4))) &
                          (fill_lane_other[l] | ((ctx_state[l][active[l]] == CTX_EMPTY) & ~ctx_retire[l][active[l]]));
      end
    end
    {fill_pick_lane_found, fill_pick_lane} = rotate_pick(fill_lane_ok, fill_lane_start);
    fill_pick_context = fill_lane_other[fill_pick_lane] ? ~active[fill_pick_lane] : active[fill_pick_lane];
  end

  // The request goes out in the next cycle unless a commit touches contexts then
  assign fill_accept = fill_req & dispatch_open & ~effect_valid & fill_room[fill_req_lane[3:2]];
  assign fill_valid = fill_accept;
  assign fill_lane = fill_req_lane;
  assign fill_context = fill_req_context;
  assign fill_region = fill_req_region;

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      fill_req <= 1'b0;
    end else begin
      fill_req <= fill_cand_valid & ~fill_resident & fill_pick_lane_found & dispatch_open;
    end
    fill_req_lane <= fill_pick_lane;
    fill_req_context <= fill_pick_context;
    fill_req_region <= fill_cand;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_start <= 6'd0;
      fill_lane_start <= 4'd0;
    end else begin
      if (fill_cand_valid && (fill_resident || fill_pick_lane_found)) begin
        fill_start <= fill_cand + 6'd1;
      end
      if (fill_cand_valid && !fill_resident && fill_pick_lane_found) begin
        fill_lane_start <= fill_pick_lane + 4'd1;
      end
    end
  end

  // Contexts whose window a commit touches; their fill stops at once
  logic        touched [LANES][2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fill_abort[l] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        logic [2:0] gx;
        logic [2:0] gy;
        gx = ctx_region[l][c][2:0];
        gy = ctx_region[l][c][5:3];
        touched[l][c] = effect_valid & (ctx_state[l][c] != CTX_EMPTY) &
                        effect_masks[gx] & effect_masks[8 + gy];
        if (touched[l][c] && ctx_state[l][c] == CTX_FILLING) begin
          fill_abort[l] = 1'b1;
        end
      end
    end
  end

  // Context states
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || ctu_end) begin
        ctx_state[l][0] <= CTX_EMPTY;
        ctx_state[l][1] <= CTX_EMPTY;
        ctx_retire[l][0] <= 1'b0;
        ctx_retire[l][1] <= 1'b0;
        active[l] <= 1'b0;
      end else begin
        logic switch_now;
        // Move to the other context once the active one has no work and the other is ready
        switch_now = ~work[l] & (ctx_state[l][~active[l]] == CTX_READY) & ~ctx_retire[l][~active[l]];
        if (switch_now) begin
          active[l] <= ~active[l];
        end
        for (int c = 0; c < 2; c++) begin
          // An active context without work is given up, to free it for another region
          if (active[l] == 1'(c) && ctx_state[l][c] == CTX_READY && !work[l]) begin
            ctx_retire[l][c] <= 1'b1;
          end
          // A retired context is emptied once no job of the lane can still read it. A lane whose
          // list waits for the port starts its reads again, so the hold lasts until it takes a job.
          if (ctx_retire[l][c] && !reserved[l] && ((hold[l] == 4'd0 && job_ready[l]) || hold_context[l] != 1'(c))) begin
            ctx_state[l][c] <= CTX_EMPTY;
            ctx_retire[l][c] <= 1'b0;
          end
          if (fill_done[l] && ctx_state[l][c] == CTX_FILLING) begin
            ctx_state[l][c] <= CTX_READY;
          end
          if (fill_valid && fill_lane == 4'(l) && fill_context == 1'(c)) begin
            ctx_state[l][c] <= CTX_FILLING;
            ctx_region[l][c] <= fill_region;
          end
          if (touched[l][c]) begin
            if (ctx_state[l][c] == CTX_FILLING) begin
              ctx_state[l][c] <= CTX_EMPTY;
            end else begin
              ctx_retire[l][c] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Lane bookkeeping: reservation, snapshot read hold and the expected ready time
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || ctu_end) begin
        reserved[l] <= 1'b0;
        hold[l] <= 4'd0;
        hold_context[l] <= 1'b0;
        ready_in[l] <= 4'd15;
      end else begin
        if (job_take[l] || job_drop[l]) begin
          reserved[l] <= 1'b0;
        end else if (reserve_now[l]) begin
          reserved[l] <= 1'b1;
        end
        if (job_take[l] && job_take_snapshot[l]) begin
          hold[l] <= 4'd10;
          hold_context[l] <= job_take_context[l];
        end else if (hold[l] != 4'd0) begin
          hold[l] <= hold[l] - 4'd1;
        end
        // A snapshot job lets the lane take the next one eight cycles later
        if (job_take[l]) begin
          ready_in[l] <= job_take_snapshot[l] ? 4'd7 : 4'd15;
        end else if (ready_in[l] != 4'd15 && ready_in[l] != 4'd0) begin
          ready_in[l] <= ready_in[l] - 4'd1;
        end
      end
    end
  end

  // Keep a lane from new streamed jobs until two cycles after its stream ends. The hub's last
  // record reaches the lane a cycle after lane_streaming falls, and a dropped job's records still
  // arrive after its lane was freed.
  always_ff @(posedge clk) begin
    if (rst) begin
      streamed_last <= '0;
      stream_quiet <= '0;
    end else begin
      streamed_last <= lane_streaming;
      stream_quiet <= ~lane_streaming & ~streamed_last;
    end
  end

  // Rebuild lane chosen one cycle ahead among idle lanes. A spare choice also keeps the standby's
  // row out, and the dispatch sees it in place of the standby in the cycle after a rebuild starts.
  // No rebuild can use the standby in that cycle, because the rebuild register is full, so
  // rebuild_go stays off the choice.
  logic [3:0]            standby_start;
  logic [3:0]            rebuild_row_held;
  logic                  rebuild_started;
  logic                  standby_spare_valid;
  logic [3:0]            standby_spare_lane;
  (* keep *) logic [7:0][4:0] standby_pick;
  (* keep *) logic [3:0][4:0] standby_pick_first;

  // Keep the row of the waiting rebuild, as rb_valid and the row of rb_lane
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst || ctu_end) begin
        rebuild_row_held[r] <= 1'b0;
      end else if (rebuild_go) begin
        rebuild_row_held[r] <= standby_lane[3:2] == 2'(r);
      end else if (rb_go) begin
        rebuild_row_held[r] <= 1'b0;
      end
    end
  end

  // Pick for every outcome of the two dispatch choices, which come late, with and without the
  // standby's row. The picks and the first step of their select are kept as nets, so that each
  // dispatch choice passes a single 2-to-1 select per step.
  always_comb begin
    logic [15:0] eligible;
    logic [15:0] standby_row;
    // Keep out a lane with both entries in use before this edge. Entries freed at this edge count
    // from the next pick.
    for (int l = 0; l < 16; l++) begin
      eligible[l] = 1'b0;
      standby_row[l] = 1'b0;
      if (l < LANES) begin
        eligible[l] = job_ready[l] & ~reserved[l] & ~lane_streaming[l] & stream_quiet[l] & ~lane_stalled[l] &
                      ~(entry_valid[2*l] & entry_valid[2*l + 1]) & rebuild_room[l/4] & ~rebuild_row_held[l/4];
        standby_row[l] = standby_lane[3:2] == 2'(l/4);
      end
    end
    for (int c = 0; c < 8; c++) begin
      standby_pick[c] = rotate_pick(eligible & ~(c[0] ? choice_lane_hot[0] : 16'd0) & ~(c[1] ? choice_lane_hot[1] : 16'd0) &
                                    ~(c[2] ? standby_row : 16'd0), standby_start);
    end
    for (int c = 0; c < 4; c++) begin
      standby_pick_first[c] = d0_go[0] ? standby_pick[2*c + 1] : standby_pick[2*c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      standby_valid <= 1'b0;
      standby_lane <= 4'd0;
      standby_spare_valid <= 1'b0;
      standby_spare_lane <= 4'd0;
      standby_start <= 4'd0;
      rebuild_started <= 1'b0;
    end else begin
      {standby_valid, standby_lane} <= d0_go[1] ? standby_pick_first[1] : standby_pick_first[0];
      {standby_spare_valid, standby_spare_lane} <= d0_go[1] ? standby_pick_first[3] : standby_pick_first[2];
      rebuild_started <= rebuild_go;
      if (rebuild_go) begin
        standby_start <= standby_lane + 4'd1;
      end
    end
  end

  // Standby lane as the dispatch sees it
  assign dispatch_standby_valid = rebuild_started ? standby_spare_valid : standby_valid;
  assign dispatch_standby_lane = rebuild_started ? standby_spare_lane : standby_lane;

  // ---------------------------------------------------------------------------
  // Dispatch pipelines, one per half of the lanes: choose, read the descriptor, form the job

  logic        d0_valid [2];
  logic [3:0]  d0_lane [2];
  logic [1:0]  d0_kind [2];
  logic [9:0]  d0_slot [2];
  logic        d0_context [2];
  logic [1:0]  lq_take;

  // Stage fields: lane, kind, slot, context, rebuilt, sequence, commit count at the choice
  typedef struct packed {
    logic [3:0] lane;
    logic [1:0] kind;
    logic [9:0] slot;
    logic       ctx;
    logic [7:0] count;
    logic       dead;
  } stage_t;

  stage_t      d0_stage [2];
  stage_t      b_stage [2][2];
  logic [1:0]  b_count [2];
  logic        b_head [2];
  logic [9:0]  b_front_slot [2];
  logic        b_go [2];
  logic        d1_valid [2];
  stage_t      d1_stage [2];
  logic        d2_valid [2];
  stage_t      d2_stage [2];

  // Arrival queue: jobs whose descriptor arrived but could not be formed yet
  stage_t          aq_stage [2][ARRIVE_DEPTH];
  logic [DESC-1:0] aq_desc [2][ARRIVE_DEPTH];
  logic [10:0]     aq_stamp [2][ARRIVE_DEPTH];
  logic [2:0]      aq_count [2];

  // Job registers
  logic        jr_valid [2];
  logic [3:0]  jr_lane [2];
  logic [31:0] jr_header [2];
  logic        jr_stream [2];
  logic        jr_context [2];
  logic [41:0] jr_words [2];
  logic [6:0]  jr_usable [2];
  logic [1:0]  jr_seq [2];
  logic [9:0]  jr_slot [2];
  logic [9:0]  jr_origin [2];
  logic        jr_lost [2];

  // Streamed job of a half offered to the hub in this cycle
  logic        large_claim [2];

  // Large queue's front place and the half allowed to take shared work in this cycle
  logic [9:0]  lq_front_slot;
  logic        lq_front_valid;
  logic        lq_pop;
  logic        lq_head_buffered;
  logic        shared_turn;

  // Register the lane flags for the choice
  logic [LANES-1:0] lane_snap_ok;
  logic [LANES-1:0] lane_stream_ok;
  logic [5:0]       choice_region [2];
  logic [7:0]       choice_row [2];
  logic [7:0]       choice_column [2];
  logic             choice_context [2];
  logic [7:0]       context_row [16][2];
  logic [7:0]       context_column [16][2];

  // Decode the region of every context ahead of the choice
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      for (int c = 0; c < 2; c++) begin
        context_row[l][c] = '0;
        context_column[l][c] = '0;
        if (l < LANES) begin
          context_row[l][c] = 8'd1 << ctx_region[l][c][5:3];
          context_column[l][c] = 8'd1 << ctx_region[l][c][2:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_snap_ok[l] <= ~rst & ~lane_stalled[l] & ~lane_full[l] & work[l] &
                         ~(lock_active & in_box(ctx_region[l][active[l]], lock_box));
      lane_stream_ok[l] <= ~rst & ~lane_stalled[l] & ~lane_full[l] & ~work[l] & job_ready[l] & ~lane_streaming[l] &
                           large_room_row[l/4];
    end
  end

  // Hold the front while its slot's rebuild waits in the rebuild queue or register, because a first
  // list formed ahead of that rebuild's issue would follow the rebuilt list on the same port
  logic lq_front_rebuild;

  always_comb begin
    lq_front_rebuild = rb_valid & (rb_slot == lq_front_slot);
    for (int e = 0; e < REBUILD_DEPTH; e++) begin
      lq_front_rebuild = lq_front_rebuild | (rq_valid[e] & (rq_slot[e] == lq_front_slot));
    end
  end

  // A large CU's descriptor may still wait in the intake when it reaches the head of the queue
  assign lq_head_buffered = desc_wr_valid[lq_front_slot[1:0]] & (desc_wr_addr[8*lq_front_slot[1:0] +: 8] == lq_front_slot[9:2]);

  for (genvar h = 0; h < 2; h++) begin : gen_half
    localparam int FIRST = h * HALF;

    logic [3:0]  snap_lane;
    logic [3:0]  stream_pick;
    logic [5:0]  snap_region;
    logic [15:0] snap_mask;
    logic [3:0]  snap_index;
    logic        snap_index_found;
    logic [3:0]  start;
    logic        credit;
    logic [15:0] snap_pick;
    logic [15:0] stream_pick_ok;
    logic        choice_snap;
    logic        choice_stream;
    logic [3:0]  choice_lane;
    logic        choice_valid;
    logic        choice_large;
    logic        context_ok;

    // Every job between the choice and the job register has a place in the arrival queue
    assign credit = ({2'b00, d1_valid[h]} + {2'b00, d2_valid[h]} + aq_count[h]) < 3'd4;

    // Choose the lane from the registered lane flags; the choice is checked again in the next cycle
    always_comb begin
      for (int l = 0; l < 16; l++) begin
        snap_pick[l] = 1'b0;
        stream_pick_ok[l] = 1'b0;
        if (l >= FIRST && l < FIRST + HALF) begin
          logic free;
          free = ~reserved[l] & ~(choice_valid & (choice_lane == 4'(l))) &
                 ~(dispatch_standby_valid & (dispatch_standby_lane == 4'(l)) & rebuild_near);
          snap_pick[l] = free & lane_snap_ok[l] & (job_ready[l] | (ready_in[l] <= 4'd4));
          stream_pick_ok[l] = free & lane_stream_ok[l] & job_ready[l];
        end
      end
      {choice_snap, snap_lane} = rotate_pick(snap_pick, start);
      {choice_stream, stream_pick} = rotate_pick(stream_pick_ok, start);
    end

    always_ff @(posedge clk) begin
      if (rst || ctu_end) begin
        choice_valid <= 1'b0;
      end else begin
        choice_valid <= choice_snap | choice_stream;
      end
      choice_large <= ~choice_snap;
      choice_lane <= choice_snap ? snap_lane : stream_pick;
      choice_lane_hot[h] <= 16'd1 << (choice_snap ? snap_lane : stream_pick);
      choice_region[h] <= ctx_region[snap_lane][active[snap_lane]];
      choice_row[h] <= context_row[snap_lane][active[snap_lane]];
      choice_column[h] <= context_column[snap_lane][active[snap_lane]];
      choice_context[h] <= active[snap_lane];
    end

    assign standby_chosen[h] = choice_valid & dispatch_standby_valid & (choice_lane == dispatch_standby_lane);

    assign context_ok = (ctx_state[choice_lane][choice_context[h]] == CTX_READY) &
                        ~ctx_retire[choice_lane][choice_context[h]] & (active[choice_lane] == choice_context[h]);

    // Read the pending word through the decoded region, which keeps the region bits off the
    // select tree of the 64 words
    always_comb begin
      snap_region = choice_region[h];
      snap_mask = '0;
      for (int r = 0; r < 64; r++) begin
        snap_mask = snap_mask | (pend_word[r] & {16{choice_row[h][r / 8] & choice_column[h][r % 8]}});
      end
      // Skip the slots that the slot operation ends in this cycle
      if (op_end && op_quarter[7:2] == snap_region) begin
        snap_mask = snap_mask & ~op_bits;
      end
      for (int p = 0; p < 2; p++) begin
        if (clear_late_valid[p] && clear_late_slot[p][9:4] == snap_region) begin
          snap_mask[clear_late_slot[p][3:0]] = 1'b0;
        end
      end
      // A descriptor still waiting in the intake is not read yet
      for (int b = 0; b < 4; b++) begin
        if (desc_wr_valid[b] && desc_wr_addr[8*b+2 +: 6] == snap_region) begin
          snap_mask[{desc_wr_addr[8*b +: 2], 2'(b)}] = 1'b0;
        end
      end
      snap_index_found = 1'b0;
      snap_index = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (snap_mask[i]) begin
          snap_index_found = 1'b1;
          snap_index = 4'(i);
        end
      end
    end

    // Snapshot work first, then large CUs
    always_comb begin
      d0_valid[h] = 1'b0;
      d0_lane[h] = choice_lane;
      d0_kind[h] = KIND_SNAPSHOT;
      d0_slot[h] = {snap_region, snap_index};
      d0_context[h] = choice_context[h];
      lq_take[h] = 1'b0;
      if (dispatch_open && (b_count[h] != 2'd2) && choice_valid && !reserved[choice_lane] &&
          !(rb_valid && rb_half == 1'(h)) && !(standby_chosen[h] && rebuild_near)) begin
        // A marked rebuild found by this half uses its pending-clear port in this cycle
        if (!choice_large) begin
          if (context_ok && snap_index_found && !(pipe_issue && large_claim[h]) &&
              (job_ready[choice_lane] || (ready_in[choice_lane] <= 4'd4)) &&
              !(lock_active && in_box(snap_region, lock_box))) begin
            d0_valid[h] = 1'b1;
          end
        end else if (shared_turn == 1'(h) && lq_front_valid && !lq_head_buffered && !lq_front_rebuild &&
                     !ends_slot(lq_front_slot, op_end, op_quarter, op_mask) &&
                     !lane_streaming[choice_lane] && job_ready[choice_lane] &&
                     !(lock_active && in_box(lq_front_slot[9:4], lock_box))) begin
          d0_valid[h] = 1'b1;
          d0_kind[h] = KIND_LARGE;
          d0_slot[h] = lq_front_slot;
          lq_take[h] = 1'b1;
        end
      end
      d0_stage[h] = '{lane: d0_lane[h], kind: d0_kind[h], slot: d0_slot[h], ctx: d0_context[h],
                      count: commit_count, dead: 1'b0};
    end

    assign d0_go[h] = d0_valid[h];

    // Bank requests wait in a two-place ring, so that a search read in the same bank delays
    // only the read and not the choice. Entries stay in their place: a grant moves only the head,
    // so that the bank arbitration, which ends the search's read path, drives the head, the count
    // and a copy of the head entry's slot, and no entry's data.
    assign disp_request[h] = (b_count[h] != 2'd0) & credit;
    assign disp_slot[h] = b_front_slot[h];
    assign b_go[h] = disp_request[h] & disp_grant[h];

    always_ff @(posedge clk) begin
      logic tail;
      tail = b_head[h] ^ (b_count[h] == 2'd1);
      if (rst || ctu_end) begin
        b_count[h] <= 2'd0;
        b_head[h] <= 1'b0;
      end else begin
        b_count[h] <= b_count[h] + {1'b0, d0_go[h]} - {1'b0, b_go[h]};
        b_head[h] <= b_head[h] ^ b_go[h];
      end
      // A choice at the edge of a rebuild issue of its slot is caught one cycle later, because the
      // choice and the issue both end late in the cycle
      for (int e = 0; e < 2; e++) begin
        b_stage[h][e].dead <= b_stage[h][e].dead |
                              superseded(b_stage[h][e].slot, op_end, op_quarter, op_mask, kill_valid, kill_slot, issue_valid, issue_slot) |
                              (issue_late_valid & (b_stage[h][e].slot == issue_late_slot));
        if (d0_go[h] && tail == 1'(e)) begin
          b_stage[h][e] <= d0_stage[h];
        end
      end
      // The head entry's slot: the entry behind the head after a grant of a full ring, else a
      // new entry that becomes the head
      if (b_go[h] && b_count[h] == 2'd2) begin
        b_front_slot[h] <= b_stage[h][~b_head[h]].slot;
      end else if (d0_go[h] && (b_count[h] == 2'd0 || b_go[h])) begin
        b_front_slot[h] <= d0_stage[h].slot;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        start <= 4'(FIRST);
      end else if (d0_go[h]) begin
        start <= d0_lane[h] + 4'd1;
      end
    end
  end

  always_comb begin
    reserve_now = '0;
    for (int h = 0; h < 2; h++) begin
      if (d0_go[h]) begin
        reserve_now[d0_lane[h]] = 1'b1;
      end
    end
    if (rebuild_go) begin
      reserve_now[standby_lane] = 1'b1;
    end
  end

  assign lq_pop = (d0_go[0] & lq_take[0]) | (d0_go[1] & lq_take[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_turn <= 1'b0;
    end else begin
      shared_turn <= ~shared_turn;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst || ctu_end) begin
        d1_valid[h] <= 1'b0;
        d2_valid[h] <= 1'b0;
      end else begin
        d1_valid[h] <= b_go[h];
        d2_valid[h] <= d1_valid[h];
      end
      d1_stage[h] <= b_stage[h][b_head[h]];
      d2_stage[h] <= d1_stage[h];
      d1_stage[h].dead <= b_stage[h][b_head[h]].dead |
                          superseded(b_front_slot[h], op_end, op_quarter, op_mask, kill_valid, kill_slot, issue_valid, issue_slot) |
                          (issue_late_valid & (b_front_slot[h] == issue_late_slot));
      d2_stage[h].dead <= d1_stage[h].dead |
                          superseded(d1_stage[h].slot, op_end, op_quarter, op_mask, kill_valid, kill_slot, issue_valid, issue_slot);
    end
  end

  // Job formation from the oldest arrival: snapshot jobs go to the job register; streamed jobs also
  // need the hub to take the stream, one per cycle; a descriptor marked for a rebuild also needs
  // the build-sequence lookup, which a rebuild issue uses first
  stage_t          form_stage [2];
  logic [DESC-1:0] form_desc [2];
  logic            form_valid [2];
  logic            form_from_queue [2];
  logic            form_snapshot [2];
  logic            form_rebuild [2];
  logic            form_room [2];
  logic            form_done [2];
  logic            form_dead [2];
  logic            form_skip [2];
  logic [LANES-1:0] stream_take_ok;
  logic [6:0]      form_usable [2];
  logic [41:0]     form_words [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      form_from_queue[h] = aq_count[h] != 3'd0;
      form_valid[h] = form_from_queue[h];
      form_stage[h] = aq_stage[h][0];
      form_desc[h] = aq_desc[h][0];
      form_rebuild[h] = form_desc[h][33];
      form_snapshot[h] = (form_stage[h].kind == KIND_SNAPSHOT) & ~form_rebuild[h];
      form_room[h] = jr_leave[h] & ~(rb_valid & (rb_half == 1'(h)));
      form_usable[h] = job_usable_of(form_desc[h][25:10], form_desc[h][30:26], limit_x, limit_y, ctu_x != 5'd0, ctu_y != 6'd0, cfg_tmvp_enable);
      form_words[h] = job_words_of(form_desc[h][25:10], form_stage[h].slot[9:4]);
    end
    // A stream starts only for a lane that takes its job in the next cycle. A streamed job already
    // marked dead is dropped without a claim, so that it neither streams nor clears a pending bit
    // of a slot that may have been given to a new hypothesis.
    stream_take_ok = job_ready & stream_quiet;
    for (int h = 0; h < 2; h++) begin
      form_skip[h] = form_valid[h] & ~form_snapshot[h] & form_stage[h].dead;
    end
    large_claim[0] = form_valid[0] & ~form_snapshot[0] & ~form_stage[0].dead & form_room[0] & stream_take_ok[form_stage[0].lane];
    large_claim[1] = form_valid[1] & ~form_snapshot[1] & ~form_stage[1].dead & form_room[1] & stream_take_ok[form_stage[1].lane] &
                     ~large_claim[0];
    large_stream_valid = 1'b0;
    large_stream_lane = form_stage[0].lane;
    large_stream_geometry = {form_desc[0][25:20], form_desc[0][19:15], form_desc[0][14:10]};
    pipe_issue_slot = form_stage[0].slot;
    pipe_issue_desc = form_desc[0][32:0];
    for (int h = 0; h < 2; h++) begin
      if (large_claim[h]) begin
        large_stream_lane = form_stage[h].lane;
        large_stream_geometry = {form_desc[h][25:20], form_desc[h][19:15], form_desc[h][14:10]};
        pipe_issue_slot = form_stage[h].slot;
        pipe_issue_desc = form_desc[h][32:0];
        if (form_rebuild[h]) begin
          large_stream_valid = ~rb_go & wb_room;
        end else begin
          large_stream_valid = 1'b1;
        end
      end
    end
  end

  // The hub's answer completes a streamed job
  always_comb begin
    pipe_issue = 1'b0;
    for (int h = 0; h < 2; h++) begin
      if (large_claim[h] && form_rebuild[h]) begin
        pipe_issue = large_stream_valid & large_stream_accept;
      end
      form_done[h] = form_valid[h] & form_room[h] &
                     (form_snapshot[h] | (large_claim[h] & large_stream_valid & large_stream_accept));
    end
  end

  // A job superseded in this cycle loses its list
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      // The rebuild issue of this very job does not count against it
      form_dead[h] = form_stage[h].dead |
                     covered(form_desc[h][19:10], wait_valid & beats_after(aq_stamp[h][0], wait_serial), wait_rect) |
                     stored(form_desc[h][19:10], aq_stamp[h][0], rect_base, rect_live, rect_store) |
                     superseded(form_stage[h].slot, op_end, op_quarter, op_mask, kill_valid, kill_slot,
                                issue_valid & ~(pipe_issue & large_claim[h]), issue_slot);
    end
  end

  // Pending bits: the choice clears its slot; a rebuild issue or a marked rebuild clears theirs
  for (genvar h = 0; h < 2; h++) begin : gen_clear
    logic rebuild_here;
    logic pipe_here;
    assign rebuild_here = rb_issue & (rb_half == 1'(h));
    assign pipe_here = pipe_issue & large_claim[h];
    assign clear_valid[h] = (d0_go[h] & (d0_kind[h] == KIND_SNAPSHOT)) | rebuild_here | pipe_here;
    assign clear_slot[h] = rebuild_here ? issue_slot : (pipe_here ? pipe_issue_slot : d0_slot[h]);
  end

  // Arrival queues
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst || ctu_end) begin
        aq_count[h] <= 2'd0;
      end else begin
        logic pop;
        logic push;
        logic [2:0] target;
        pop = form_from_queue[h] & (form_done[h] | form_skip[h]);
        push = d2_valid[h];
        target = aq_count[h] - {2'b00, pop};
        aq_count[h] <= aq_count[h] + {2'b00, push} - {2'b00, pop};
        for (int e = 0; e < ARRIVE_DEPTH; e++) begin
          if (pop && e < ARRIVE_DEPTH - 1) begin
            aq_stage[h][e] <= aq_stage[h][e+1];
            aq_desc[h][e] <= aq_desc[h][e+1];
            aq_stamp[h][e] <= aq_stamp[h][e+1];
            aq_stage[h][e].dead <= aq_stage[h][e+1].dead |
                                   superseded(aq_stage[h][e+1].slot, op_end, op_quarter, op_mask, kill_valid, kill_slot, issue_valid, issue_slot);
          end else begin
            aq_stage[h][e].dead <= aq_stage[h][e].dead |
                                   superseded(aq_stage[h][e].slot, op_end, op_quarter, op_mask, kill_valid, kill_slot, issue_valid, issue_slot);
          end
          if (push && target == 3'(e)) begin
            aq_stage[h][e] <= d2_stage[h];
            aq_stage[h][e].dead <= d2_stage[h].dead |
                                   superseded(d2_stage[h].slot, op_end, op_quarter, op_mask, kill_valid, kill_slot, issue_valid, issue_slot);
            aq_desc[h][e] <= bank_rdata[d2_stage[h].slot[1:0]][DESC-1:0];
            aq_stamp[h][e] <= bank_rdata[d2_stage[h].slot[1:0]][52:42];
          end
        end
      end
    end
  end

  // Job registers: a rebuild issue takes its half's register directly. The lane is also kept one-hot,
  // so that its ready flag is found without a select.
  logic [LANES-1:0] jr_lane_hot [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      jr_leave[h] = ~jr_valid[h] | (|(job_ready & jr_lane_hot[h]));
    end
  end

  // A job whose slot ends, is killed or is rebuilt in the meantime is dropped and its lane freed
  logic jr_gone [2];

  // An end by the slot operation is looked up one cycle ahead, from the operation about to be
  // registered. A job covered by a beat that still waits at the port goes to its lane, where its
  // list is killed with the other covered lists, and one covered by an accepted beat is dropped.
  logic jr_ended [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      jr_gone[h] = jr_valid[h] & (jr_ended[h] | (kill_valid[0] & (kill_slot[9:0] == jr_slot[h])) |
                                  (kill_valid[1] & (kill_slot[19:10] == jr_slot[h])) | jr_lost[h] | beat_loser(jr_origin[h]));
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst || ctu_end) begin
        jr_valid[h] <= 1'b0;
      end else begin
        if ((jr_valid[h] && job_ready[jr_lane[h]]) || jr_gone[h]) begin
          jr_valid[h] <= 1'b0;
        end
        jr_ended[h] <= jr_ended[h] | ends_slot(jr_slot[h], next_op_end, next_quarter_op, next_mask_op);
        jr_lost[h] <= jr_lost[h] | beat_loser(jr_origin[h]);
        if (rb_issue && rb_half == 1'(h)) begin
          jr_ended[h] <= ends_slot(rb_slot, next_op_end, next_quarter_op, next_mask_op);
          jr_lost[h] <= 1'b0;
          jr_valid[h] <= 1'b1;
          jr_lane[h] <= rb_lane;
          jr_lane_hot[h] <= LANES'(1) << rb_lane;
          jr_header[h] <= {1'b0, rb_seq, 1'b1, commit_count, rb_slot, rb_desc[9:0]};
          jr_stream[h] <= 1'b1;
          jr_context[h] <= 1'b0;
          jr_words[h] <= 42'd0;
          jr_usable[h] <= job_usable_of(rb_desc[25:10], rb_desc[30:26], limit_x, limit_y, ctu_x != 5'd0, ctu_y != 6'd0, cfg_tmvp_enable);
          jr_seq[h] <= rb_seq;
          jr_slot[h] <= rb_slot;
          jr_origin[h] <= rb_desc[19:10];
        end else if (form_done[h]) begin
          // A dead job loads the data registers but not the valid flag, so that the verdict
          // drives one flop only
          logic [1:0] seq;
          logic       rebuilt;
          if (form_rebuild[h]) begin
            seq = pipe_rebuild_seq;
            rebuilt = 1'b1;
          end else begin
            seq = form_desc[h][32:31];
            rebuilt = 1'b0;
          end
          jr_ended[h] <= ends_slot(form_stage[h].slot, next_op_end, next_quarter_op, next_mask_op);
          jr_lost[h] <= 1'b0;
          if (!form_dead[h]) begin
            jr_valid[h] <= 1'b1;
          end
          jr_lane[h] <= form_stage[h].lane;
          jr_lane_hot[h] <= LANES'(1) << form_stage[h].lane;
          jr_header[h] <= {1'b0, seq, rebuilt, form_stage[h].count, form_stage[h].slot, form_desc[h][9:0]};
          jr_stream[h] <= ~form_snapshot[h];
          jr_context[h] <= form_stage[h].ctx;
          jr_words[h] <= form_snapshot[h] ? form_words[h] : 42'd0;
          jr_usable[h] <= form_usable[h];
          jr_seq[h] <= seq;
          jr_slot[h] <= form_stage[h].slot;
          jr_origin[h] <= form_desc[h][19:10];
        end
      end
    end
  end

  // Job buses, one per half
  always_comb begin
    job_valid = '0;
    job_take = '0;
    job_drop = '0;
    job_take_snapshot = '0;
    job_take_context = '0;
    for (int h = 0; h < 2; h++) begin
      if (jr_valid[h] && !jr_gone[h]) begin
        job_valid[jr_lane[h]] = 1'b1;
        job_take[jr_lane[h]] = job_ready[jr_lane[h]];
        job_take_snapshot[jr_lane[h]] = ~jr_stream[h];
        job_take_context[jr_lane[h]] = jr_context[h];
      end
      if (jr_gone[h]) begin
        job_drop[jr_lane[h]] = 1'b1;
      end
      if ((form_done[h] && form_dead[h]) || form_skip[h]) begin
        job_drop[form_stage[h].lane] = 1'b1;
      end
      if (rb_go && !rb_issue && rb_half == 1'(h)) begin
        job_drop[rb_lane] = 1'b1;
      end
      job_header[32*h +: 32] = jr_header[h];
      job_stream[h] = jr_stream[h];
      job_context[h] = jr_context[h];
      job_words[42*h +: 42] = jr_words[h];
      job_usable[7*h +: 7] = jr_usable[h];
      job_origin[10*h +: 10] = jr_origin[h];
      cam_take[h] = jr_valid[h] & ~jr_gone[h] & job_ready[jr_lane[h]];
      cam_take_slot[h] = jr_slot[h];
      cam_take_seq[h] = jr_seq[h];
      cam_take_origin[h] = jr_origin[h];
      cam_take_lane[h] = jr_lane[h];
    end
  end

  // Rebuild stream: the hub registers the request in the issue cycle and starts reading in the next
  assign rebuild_stream_valid = rb_issue;
  assign rebuild_stream_lane = rb_lane;
  assign rebuild_stream_geometry = {rb_desc[25:20], rb_desc[19:15], rb_desc[14:10]};

  // Large CUs waiting for their stream, one bit per slot, set at allocation. A scan moves one a
  // cycle into a two-place queue, so that the intake never waits for the streams.
  logic [15:0] large_word [64];
  logic [63:0] any_large;
  logic [5:0]  large_start;
  logic [5:0]  large_pick;
  logic        large_pick_found;
  logic        large_scan_valid;
  logic [5:0]  large_scan_region;
  logic [63:0] large_pick_hot;
  logic [63:0] large_scan_hot;
  logic        large_found;
  logic [9:0]  large_found_slot;
  logic        move_valid;
  logic [9:0]  move_slot;
  logic        move_stay;
  logic        move_apply;
  logic        large_take;
  logic [9:0]  large_take_slot;
  logic        lq_back_valid;
  logic [9:0]  lq_back_slot;

  // Take one slot a cycle off the table: the slot of the last cycle's rebuild issue, else the move
  assign move_apply = move_valid & ~issue_late_valid & ~lq_back_valid;
  assign large_take = issue_late_valid | move_apply;
  assign large_take_slot = issue_late_valid ? issue_late_slot : move_slot;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      logic [15:0] set_large;
      logic [15:0] take_large;
      logic [15:0] ended;
      set_large = ((alloc_hit[0][r] & alloc_large[0]) ? alloc_bits[0] : 16'd0) |
                  ((alloc_hit[1][r] & alloc_large[1]) ? alloc_bits[1] : 16'd0);
      take_large = (large_take && large_take_slot[9:4] == 6'(r)) ? (16'd1 << large_take_slot[3:0]) : 16'd0;
      ended = end_hit[r] ? end_bits : 16'd0;
      large_word[r] <= ((large_word[r] & ~take_large) | set_large) & ~ended;
    end
  end

  // Pick a region with waiting large CUs, in turn from the one after the last pick. The start
  // register holds the last pick itself, to keep an increment off the pick.
  always_comb begin
    logic [63:0] later;
    logic        later_found;
    logic [5:0]  later_pick;
    for (int r = 0; r < 64; r++) begin
      any_large[r] = |large_word[r];
    end
    later = any_large & ~((64'd2 << large_start) - 64'd1);
    later_found = 1'b0;
    later_pick = 6'd0;
    large_pick_found = 1'b0;
    large_pick = 6'd0;
    for (int g = 63; g >= 0; g--) begin
      if (later[g]) begin
        later_found = 1'b1;
        later_pick = 6'(g);
      end
      if (any_large[g]) begin
        large_pick_found = 1'b1;
        large_pick = 6'(g);
      end
    end
    if (later_found) begin
      large_pick = later_pick;
    end
    // Give the pick one-hot as well, as the lowest set bit of each mask
    large_pick_hot = later_found ? (later & (~later + 64'd1)) : (any_large & (~any_large + 64'd1));
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      large_scan_valid <= 1'b0;
      large_start <= 6'd63;
    end else begin
      large_scan_valid <= large_pick_found;
      if (large_pick_found) begin
        large_start <= large_pick;
      end
    end
    large_scan_region <= large_pick;
    large_scan_hot <= large_pick_hot;
  end

  // Find the lowest waiting slot of the region picked in the last cycle, skipping the slots that
  // the slot operation ends now and the slot of the move register, whose bit is still set
  always_comb begin
    logic [15:0] word;
    // Read the word through the one-hot region, which keeps the region bits off a 64-way select
    word = '0;
    for (int r = 0; r < 64; r++) begin
      word = word | (large_word[r] & {16{large_scan_hot[r]}});
    end
    if (op_end && op_quarter[7:2] == large_scan_region) begin
      word = word & ~op_bits;
    end
    if (move_valid && move_slot[9:4] == large_scan_region) begin
      word[move_slot[3:0]] = 1'b0;
    end
    large_found = 1'b0;
    large_found_slot = {large_scan_region, 4'd0};
    for (int i = 15; i >= 0; i--) begin
      if (word[i]) begin
        large_found = 1'b1;
        large_found_slot[3:0] = 4'(i);
      end
    end
  end

  // Move register: the slot waits here for the back place of the queue and for the take port,
  // and leaves if it ends or is rebuilt meanwhile. A slot found at the edge of its rebuild issue
  // is caught by the late copy of the issue, which also holds the next load back, because its bit
  // is cleared one cycle after the issue.
  always_comb begin
    move_stay = move_valid & ~ends_slot(move_slot, op_end, op_quarter, op_mask) &
                ~(issue_valid & (move_slot == issue_slot)) &
                ~(issue_late_valid & (move_slot == issue_late_slot));
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      move_valid <= 1'b0;
    end else if ((!move_valid || move_apply) && !issue_late_valid) begin
      move_valid <= large_scan_valid & large_found;
      move_slot <= large_found_slot;
    end else begin
      move_valid <= move_stay;
    end
  end

  // Large queue: the front place, which the dispatch choice reads, and one place behind it. An
  // entry leaves when its slot ends or is rebuilt.
  logic lq_front_stay;
  logic lq_back_stay;
  logic lq_new_stay;

  always_comb begin
    lq_front_stay = lq_front_valid & ~ends_slot(lq_front_slot, op_end, op_quarter, op_mask) &
                    ~(issue_valid & (lq_front_slot == issue_slot));
    lq_back_stay = lq_back_valid & ~ends_slot(lq_back_slot, op_end, op_quarter, op_mask) &
                   ~(issue_valid & (lq_back_slot == issue_slot));
    lq_new_stay = move_apply & move_stay;
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      lq_front_valid <= 1'b0;
      lq_back_valid <= 1'b0;
    end else if (lq_front_stay && !lq_pop) begin
      lq_back_valid <= lq_back_valid ? lq_back_stay : lq_new_stay;
      if (!lq_back_valid) begin
        lq_back_slot <= move_slot;
      end
    end else if (lq_back_valid) begin
      lq_front_valid <= lq_back_stay;
      lq_front_slot <= lq_back_slot;
      lq_back_valid <= 1'b0;
    end else begin
      lq_front_valid <= lq_new_stay;
      lq_front_slot <= move_slot;
      lq_back_valid <= 1'b0;
    end
  end

endmodule
