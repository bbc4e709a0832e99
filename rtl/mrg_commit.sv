// Commit unit

module mrg_commit (
  input  logic           clk,
  input  logic           rst,
  input  logic           port_open,
  input  logic           loser_hold,
  input  logic           cmt_valid,
  output logic           cmt_ready,
  output logic           cmt_accept,
  input  logic           cmt_last,
  input  logic [127:0]   cmt_data,
  output logic           take_commit,
  output logic           take_ctu_end,
  output logic           take_end,
  output logic [9:0]     take_slot,
  output logic           waiting_end,
  output logic           waiting_cu,
  output logic [9:0]     waiting_slot,
  output logic           take_cu,
  output logic [15:0]    take_rect,
  output logic [1:0]     wait_valid,
  output logic [31:0]    wait_rect,
  output logic [19:0]    wait_serial,
  output logic           end_valid,
  output logic [9:0]     end_slot,
  output logic           ctu_end,
  output logic           effect_valid,
  output logic [15:0]    effect_masks,
  output logic           search_start,
  output logic           search_skip,
  output logic [7:0]     search_number,
  output logic [11:0]    search_box,
  output logic [4:0]     rect_count,
  output logic [255:0]   rect_store,
  output logic [15:0]    rect_live,
  output logic [9:0]     rect_base,
  output logic [9:0]     beat_serial,
  output logic [9:0]     beat_serial_more,
  input  logic           search_done,
  output logic [7:0]     commit_count,
  output logic           commit_pulse,
  output logic           ctu_busy,
  output logic [4:0]     ctu_x,
  output logic [5:0]     ctu_y,
  output logic           seq_start,
  input  logic           seq_done,
  output logic [319:0]   hist_table,
  output logic [2:0]     hist_count,
  output logic           col_switch,
  output logic [7:0]     field_wr_en,
  output logic [55:0]    field_wr_addr,
  output logic [63:0]    field_wr_data,
  output logic           forward_active,
  output logic [19:0]    forward_rect,
  output logic           forward_parity,
  output logic [127:0]   forward_records,
  output logic [1023:0]  committed
);

  localparam logic [1:0] KIND_CU = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_CTU_END = 2'd2;

  // Far region edge of a rectangle as a thermometer, bit v set when the edge reaches region v. The
  // far edge includes the next region. Each size is compared with the start on its own, and the
  // size, which arrives late, only selects.
  function automatic logic [7:1] far_reach(
    input logic [4:0] start,
    input logic [2:0] size_log
  );
    logic [7:1] reach;
    reach = '0;
    for (int k = 0; k < 8; k++) begin
      if (size_log == 3'(k)) begin
        for (int v = 1; v < 8; v++) begin
          reach[v] = ({1'b0, start} + (6'd1 << k)) >= 6'(4 * v);
        end
      end
    end
    return reach;
  endfunction

  function automatic logic [7:1] region_reach(input logic [2:0] region);
    logic [7:1] reach;
    for (int v = 1; v < 8; v++) begin
      reach[v] = region >= 3'(v);
    end
    return reach;
  endfunction

  function automatic logic [2:0] reach_region(input logic [7:1] reach);
    return {reach[4], reach[6] | (reach[2] & ~reach[4]),
            reach[7] | (reach[5] & ~reach[6]) | (reach[3] & ~reach[4]) | (reach[1] & ~reach[2])};
  endfunction

  // Regions whose 6x6 window overlaps a rectangle, as masks over the region columns (bits 7:0)
  // and rows (bits 15:8)
  function automatic logic [15:0] touch_masks(input logic [15:0] rect);
    logic [6:0]  x;
    logic [6:0]  y;
    logic [15:0] masks;
    x = {2'b00, rect[4:0]};
    y = {2'b00, rect[9:5]};
    masks = '0;
    for (int g = 0; g < 8; g++) begin
      // Window g spans 4g-1 .. 4g+4; the far edge is tested for each size apart
      for (int k = 0; k < 8; k++) begin
        if (rect[12:10] == 3'(k)) begin
          masks[g] = x + (7'd1 << k) >= 7'(4 * g);
        end
        if (rect[15:13] == 3'(k)) begin
          masks[8+g] = y + (7'd1 << k) >= 7'(4 * g);
        end
      end
      masks[g] = masks[g] & (x <= 7'(4 * g + 4));
      masks[8+g] = masks[8+g] & (y <= 7'(4 * g + 4));
    end
    return masks;
  endfunction

  // Plan the writes of a CU along its longer side, up to eight records of a line per cycle and at
  // least two cycles. The result is {last step, last write, part log, by rows}.
  function automatic logic [16:0] write_plan(
    input logic [2:0] lw,
    input logic [2:0] lh
  );
    logic       rows;
    logic [2:0] line;
    logic [1:0] part;
    logic [6:0] last;
    rows = lw >= lh;
    line = rows ? lh : lw;
    part = rows ? ((lw > 3'd3) ? 2'(lw - 3'd3) : 2'd0) : ((lh > 3'd3) ? 2'(lh - 3'd3) : 2'd0);
    last = (7'd1 << (line + {1'b0, part})) - 7'd1;
    return {(last == 7'd0) ? 7'd1 : last, last, part, rows};
  endfunction

  // Select the plan of the size pair among constants, since the sizes arrive late
  function automatic logic [16:0] size_plan(
    input logic [2:0] lw,
    input logic [2:0] lh
  );
    logic [16:0] plan;
    plan = '0;
    for (int w = 0; w < 8; w++) begin
      for (int h = 0; h < 8; h++) begin
        if (lw == 3'(w) && lh == 3'(h)) begin
          plan = write_plan(3'(w), 3'(h));
        end
      end
    end
    return plan;
  endfunction

  // Input port fields
  logic [1:0]  in_kind;
  logic        take;
  logic        in_cu_last;
  logic [11:0] in_commit_box;

  assign in_kind = cmt_data[1:0];
  assign take = cmt_valid & cmt_accept;

  // Commit being received
  logic        open_cu;
  logic        open_first;
  logic [11:0] open_box;
  logic [7:0]  accept_number;
  logic        accept_epoch;

  // Box of the commit with this beat, {ry1, rx1, ry0, rx0}. The far edges are joined as thermometers,
  // so that the union takes no compare after the sums.
  logic       in_joins;
  logic [7:1] in_x_reach;
  logic [7:1] in_y_reach;
  logic [7:1] open_x_reach;
  logic [7:1] open_y_reach;

  assign in_joins = ~open_cu | (in_kind == KIND_CU);
  assign open_x_reach = open_cu ? region_reach(open_box[8:6]) : 7'd0;
  assign open_y_reach = open_cu ? region_reach(open_box[11:9]) : 7'd0;
  assign in_x_reach = in_joins ? far_reach(cmt_data[16:12], cmt_data[24:22]) : 7'd0;
  assign in_y_reach = in_joins ? far_reach(cmt_data[21:17], cmt_data[27:25]) : 7'd0;
  assign in_commit_box[2:0] = (open_cu && !(in_kind == KIND_CU && open_box[2:0] >= cmt_data[16:14])) ? open_box[2:0] : cmt_data[16:14];
  assign in_commit_box[5:3] = (open_cu && !(in_kind == KIND_CU && open_box[5:3] >= cmt_data[21:19])) ? open_box[5:3] : cmt_data[21:19];
  assign in_commit_box[8:6] = reach_region(open_x_reach | in_x_reach);
  assign in_commit_box[11:9] = reach_region(open_y_reach | in_y_reach);
  assign in_cu_last = cmt_last & (open_cu | (in_kind == KIND_CU));
  assign take_commit = take & in_cu_last;
  assign take_ctu_end = take & (in_kind == KIND_CTU_END);

  // The transfer itself, for the purge check of lists reaching a port in the same cycle
  assign take_end = take & ((in_kind == KIND_CU) | (in_kind == KIND_RELEASE));
  assign take_slot = cmt_data[11:2];
  assign take_cu = take & (in_kind == KIND_CU);

  // A beat that waits for cmt_ready will end the slot that it names and, for a CU beat, the slots
  // whose origin its rectangle covers, because valid holds until the transfer. Their lists can be
  // killed while it waits.
  assign waiting_end = cmt_valid & ~cmt_accept & ((in_kind == KIND_CU) | (in_kind == KIND_RELEASE));
  assign waiting_slot = cmt_data[11:2];
  assign waiting_cu = cmt_valid & ~cmt_accept & (in_kind == KIND_CU);
  assign take_rect = cmt_data[27:12];


  always_ff @(posedge clk) begin
    if (rst) begin
      open_cu <= 1'b0;
      open_first <= 1'b1;
      open_box <= '0;
      accept_number <= 8'd0;
      accept_epoch <= 1'b0;
    end else if (take) begin
      if (cmt_last) begin
        open_cu <= 1'b0;
        open_first <= 1'b1;
      end else begin
        open_cu <= open_cu | (in_kind == KIND_CU);
        open_first <= open_first & (in_kind != KIND_CU);
        open_box <= in_commit_box;
      end
      if (in_cu_last) begin
        accept_number <= accept_number + 8'd1;
      end
      if (in_kind == KIND_CTU_END) begin
        accept_epoch <= ~accept_epoch;
      end
    end
  end

  // Number the CU beats as they are accepted. A request stamped with this number at its acceptance
  // is older than a beat exactly when its stamp is below the beat's number. The next number is
  // kept in flops too, so that the intake's stamp of a request taken with a beat only selects it.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_serial <= 10'd0;
      beat_serial_more <= 10'd1;
    end else if (take_cu) begin
      beat_serial <= beat_serial + 10'd1;
      beat_serial_more <= beat_serial + 10'd2;
    end
  end

  // End slots named by a beat one cycle after the transfer, so that their lists stop at once
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      ctu_end <= 1'b0;
    end else begin
      end_valid <= take_end;
      ctu_end <= take_ctu_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      end_slot <= cmt_data[11:2];
    end
  end

  // Queue the beats with kind, rectangle and record. A CTU-end beat keeps the next CTU's position
  // in the record field.
  logic [81:0]  queue_data [2];
  logic [16:0]  queue_plan [2];
  logic [1:0]   queue_cu_last;
  logic [1:0]   queue_first;
  logic [1:0]   queue_epoch;
  logic [11:0]  queue_box [2];
  logic [15:0]  queue_masks [2];
  logic [7:0]   queue_number [2];
  logic [9:0]   queue_serial [2];
  logic [1:0]   queue_count;
  logic [1:0]   queue_count_next;
  logic [1:0]   queue_kept;
  logic         ready_reg;
  logic         head_done;

  assign queue_count_next = queue_count + {1'b0, take} - {1'b0, head_done};

  // Place a beat by the entries that stay, so that the port's transfer only enables the write
  assign queue_kept = queue_count - {1'b0, head_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      ready_reg <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      ready_reg <= (queue_count_next != 2'd2) & ~loser_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      queue_data[0] <= queue_data[1];
      queue_plan[0] <= queue_plan[1];
      queue_cu_last[0] <= queue_cu_last[1];
      queue_first[0] <= queue_first[1];
      queue_epoch[0] <= queue_epoch[1];
      queue_box[0] <= queue_box[1];
      queue_masks[0] <= queue_masks[1];
      queue_number[0] <= queue_number[1];
      queue_serial[0] <= queue_serial[1];
    end
    if (take) begin
      for (int e = 0; e < 2; e++) begin
        if (queue_kept == 2'(e)) begin
          queue_data[e] <= {(in_kind == KIND_CTU_END) ? {53'd0, cmt_data[38:28]} : cmt_data[127:64], cmt_data[27:12], in_kind};
          queue_plan[e] <= size_plan(cmt_data[24:22], cmt_data[27:25]);
          queue_cu_last[e] <= in_cu_last;
          queue_first[e] <= open_first & (in_kind == KIND_CU);
          queue_epoch[e] <= accept_epoch;
          queue_box[e] <= in_commit_box;
          queue_masks[e] <= touch_masks(cmt_data[27:12]);
          queue_number[e] <= accept_number + 8'd1;
          queue_serial[e] <= beat_serial;
        end
      end
    end
  end

  // Close the port from the reset pin. The unit and the list output take beats by cmt_accept,
  // which follows rst, so that the pin reaches no register. A beat taken before rst rises is
  // cleared by it.
  assign cmt_accept = ready_reg & ~rst;
  assign cmt_ready = ready_reg & port_open;

  // Head beat fields
  logic [1:0]  head_kind;
  logic [4:0]  head_x;
  logic [4:0]  head_y;
  logic [2:0]  head_lw;
  logic [2:0]  head_lh;
  logic [63:0] head_record;
  logic        head_valid;
  logic        head_stale;

  assign head_valid = queue_count != 2'd0;
  assign head_kind = queue_data[0][1:0];
  assign head_x = queue_data[0][6:2];
  assign head_y = queue_data[0][11:7];
  assign head_lw = queue_data[0][14:12];
  assign head_lh = queue_data[0][17:15];
  assign head_record = queue_data[0][81:18];

  // A CTU end accepted behind this beat makes its dependence search pointless
  assign head_stale = queue_epoch[0] != accept_epoch;

  // Processing states
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE,
    STATE_CTU_WAIT,
    STATE_CTU_SEQUENCE,
    STATE_CTU_FINISH
  } state_t;

  state_t     state;
  logic       store_busy;
  logic [6:0] step;
  logic [6:0] write_step;
  logic [6:0] last_step;
  logic [6:0] last_write;
  logic       by_rows;
  logic [1:0] part_log;
  logic       head_start;
  logic       writing;
  logic       write_last;

  // CU beats accepted that have not reached the head yet: every live slot whose origin they cover
  // is a loser (or the winner), whatever the search later finds
  assign wait_valid[0] = (queue_count != 2'd0) & (state == STATE_IDLE) & (head_kind == KIND_CU);
  assign wait_valid[1] = (queue_count == 2'd2) & (queue_data[1][1:0] == KIND_CU);
  assign wait_rect = {queue_data[1][17:2], queue_data[0][17:2]};
  assign wait_serial = {queue_serial[1], queue_serial[0]};

  // Write plan: lines along the longer side, up to eight records of a line per cycle, at least two cycles
  assign by_rows = queue_plan[0][0];
  assign part_log = queue_plan[0][2:1];
  assign last_write = queue_plan[0][9:3];
  assign last_step = queue_plan[0][16:10];

  // The first write goes out in the cycle the beat reaches the head
  assign writing = (state == STATE_WRITE) | (head_start & (head_kind == KIND_CU));
  assign write_step = (state == STATE_WRITE) ? step : 7'd0;
  // Find the last write step a cycle ahead, so that the queue moves on from a flop
  logic final_step;

  assign write_last = final_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_step <= 1'b0;
    end else if (state == STATE_IDLE) begin
      final_step <= head_start & (head_kind == KIND_CU) & (last_step == 7'd1);
    end else begin
      final_step <= (state == STATE_WRITE) & ~final_step & (step + 7'd1 == last_step);
    end
  end

  always_comb begin
    head_done = 1'b0;
    if (head_start && head_kind != KIND_CU && head_kind != KIND_CTU_END) begin
      head_done = 1'b1;
    end
    if (write_last) begin
      head_done = 1'b1;
    end
    if (state == STATE_CTU_FINISH) begin
      head_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      step <= 7'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          step <= 7'd1;
          if (head_start && head_kind == KIND_CU) begin
            state <= STATE_WRITE;
          end
          if (head_start && head_kind == KIND_CTU_END) begin
            state <= STATE_CTU_WAIT;
          end
        end
        STATE_WRITE: begin
          step <= step + 7'd1;
          if (write_last) begin
            state <= STATE_IDLE;
          end
        end
        STATE_CTU_WAIT: begin
          if (!store_busy) begin
            state <= STATE_CTU_SEQUENCE;
          end
        end
        STATE_CTU_SEQUENCE: begin
          if (seq_done) begin
            state <= STATE_CTU_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Rectangle store for the dependence search
  logic search_now;

  assign search_now = head_start & queue_cu_last[0] & ~head_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_busy <= 1'b0;
      rect_count <= 5'd0;
    end else begin
      if (search_now) begin
        store_busy <= 1'b1;
      end else if (search_done) begin
        store_busy <= 1'b0;
      end
      if (head_start && head_kind == KIND_CU && !head_stale) begin
        if (queue_first[0]) begin
          rect_count <= 5'd1;
        end else if (rect_count != 5'd16) begin
          rect_count <= rect_count + 5'd1;
        end
      end
    end
  end

  // Keep the stored rectangles marked until the search has ended their losers, with the number of
  // the CU beats accepted before the commit's first one
  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      rect_live <= 16'd0;
    end else if (head_start && head_kind == KIND_CU && !head_stale) begin
      if (queue_first[0]) begin
        rect_live <= 16'd1;
        rect_base <= queue_serial[0];
      end else if (rect_count != 5'd16) begin
        rect_live <= rect_live | (16'd1 << rect_count[3:0]);
      end
    end else if (search_done) begin
      rect_live <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_start && head_kind == KIND_CU && !head_stale) begin
      for (int r = 0; r < 16; r++) begin
        if ((queue_first[0] && r == 0) || (!queue_first[0] && rect_count == 5'(r))) begin
          rect_store[16*r +: 16] <= {head_lh, head_lw, head_y, head_x};
        end
      end
    end
  end

  // Decide the head start a cycle ahead from the state that the head will have, so that the
  // scheduler and the intake take the start, the search start and the effect from flops
  logic       take_head;
  logic       head_valid_next;
  logic       idle_next;
  logic [1:0] kind_next;
  logic       first_next;
  logic       cu_last_next;
  logic       stale_next;
  logic       busy_next;
  logic       start_next;

  assign take_head = take & (queue_kept == 2'd0);
  assign head_valid_next = queue_count_next != 2'd0;
  assign kind_next = take_head ? in_kind : (head_done ? queue_data[1][1:0] : queue_data[0][1:0]);
  assign first_next = take_head ? (open_first & (in_kind == KIND_CU)) : (head_done ? queue_first[1] : queue_first[0]);
  assign cu_last_next = take_head ? in_cu_last : (head_done ? queue_cu_last[1] : queue_cu_last[0]);
  assign stale_next = (take_head ? accept_epoch : (head_done ? queue_epoch[1] : queue_epoch[0])) !=
                      (accept_epoch ^ (take & (in_kind == KIND_CTU_END)));
  assign busy_next = search_now | (store_busy & ~search_done);

  // A first CU beat waits until the previous search has released the rectangle store
  assign start_next = head_valid_next & idle_next & ~(first_next & busy_next & ~stale_next);

  always_comb begin
    case (state)
      STATE_IDLE: idle_next = ~(head_start & ((head_kind == KIND_CU) | (head_kind == KIND_CTU_END)));
      STATE_WRITE: idle_next = write_last;
      STATE_CTU_WAIT: idle_next = 1'b0;
      STATE_CTU_SEQUENCE: idle_next = 1'b0;
      default: idle_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_start <= 1'b0;
      effect_valid <= 1'b0;
      search_start <= 1'b0;
      search_skip <= 1'b0;
    end else begin
      head_start <= start_next;
      effect_valid <= start_next & (kind_next == KIND_CU);
      search_start <= start_next & cu_last_next & ~stale_next;
      search_skip <= start_next & cu_last_next & stale_next;
    end
  end

  assign search_number = queue_number[0];
  assign search_box = queue_box[0];

  // Commit count: a commit counts from the cycle its last beat reaches the head; the hub forwards
  // the motion of a beat whose writes are still going on
  logic count_now;

  assign count_now = head_start & queue_cu_last[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count <= 8'd0;
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= count_now;
      if (count_now) begin
        commit_count <= commit_count + 8'd1;
      end
    end
  end

  // Motion field writes of the whole rectangle; bank (x + y) mod 8, word {y, x[4:3]}
  logic [4:0] x_end;
  logic [4:0] y_end;
  logic [5:0] width;
  logic [5:0] height;
  logic [4:0] line;
  logic [1:0] part;

  assign width = 6'd1 << head_lw;
  assign height = 6'd1 << head_lh;
  assign x_end = head_x + 5'(width - 6'd1);
  assign y_end = head_y + 5'(height - 6'd1);
  assign line = 5'(write_step >> part_log);
  assign part = write_step[1:0] & ((2'd1 << part_log) - 2'd1);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      logic [4:0] x_now;
      logic [4:0] y_now;
      if (by_rows) begin
        y_now = head_y + line;
        offset = 3'(b) - head_x[2:0] - y_now[2:0];
        x_now = head_x + {part, offset};
        field_wr_en[b] = writing & (write_step <= last_write) & ({3'd0, offset} < width);
      end else begin
        x_now = head_x + line;
        offset = 3'(b) - x_now[2:0] - head_y[2:0];
        y_now = head_y + {part, offset};
        field_wr_en[b] = writing & (write_step <= last_write) & ({3'd0, offset} < height);
      end
      field_wr_addr[7*b +: 7] = {y_now, x_now[4:3]};
    end
  end

  assign field_wr_data = head_record;

  // The beat takes effect when it reaches the head: map, and context invalidation in the scheduler
  // Contexts that the beat touches are looked up from masks made when the beat was taken
  assign effect_masks = queue_masks[0];

  // Records forwarded to reads while the writes go on; beats alternate between two places
  logic [63:0] forward_record [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_parity <= 1'b0;
    end else if (effect_valid) begin
      forward_parity <= ~forward_parity;
      forward_record[~forward_parity] <= head_record;
    end
  end

  assign forward_active = state == STATE_WRITE;
  assign forward_rect = {y_end, x_end, head_y, head_x};
  assign forward_records = {forward_record[1], forward_record[0]};

  // Keep the committed map of the current CTU. The clear is folded into the row selects, so each
  // bit needs one gate in front of its flop.
  logic [31:0] column_mask;
  logic [31:0] row_set;
  logic        map_clear;

  assign map_clear = rst | (state == STATE_CTU_FINISH);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      column_mask[i] = (5'(i) >= head_x) & (5'(i) <= x_end);
      row_set[i] = effect_valid & ~map_clear & (5'(i) >= head_y) & (5'(i) <= y_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int py = 0; py < 32; py++) begin
      for (int px = 0; px < 32; px++) begin
        committed[32*py + px] <= (committed[32*py + px] & ~map_clear) | (row_set[py] & column_mask[px]);
      end
    end
  end

  // History table for the next CTU, newest entry first
  logic [63:0] history [5];
  logic [2:0]  history_count;
  logic [4:0]  history_match;
  logic [2:0]  remove_index;
  logic        history_update;
  logic        history_clear;

  assign history_clear = (state == STATE_CTU_WAIT) & ~store_busy & (queue_data[0][22:18] == 5'd0);

  // Update the table one cycle after the beat reaches the head, from registers. The table is read
  // only by the CTU-end sequence, and CU beats reach the head at least two cycles apart.
  logic [63:0] history_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_update <= 1'b0;
    end else begin
      history_update <= head_start & (head_kind == KIND_CU) & (head_record[59:58] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_start) begin
      history_record <= head_record;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      history_match[i] = (3'(i) < history_count) & (history[i][59:0] == history_record[59:0]);
    end
    remove_index = (history_count == 3'd5) ? 3'd4 : history_count;
    for (int i = 4; i >= 0; i--) begin
      if (history_match[i]) begin
        remove_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || history_clear) begin
      history_count <= 3'd0;
    end else if (history_update && history_match == 5'd0 && history_count != 3'd5) begin
      history_count <= history_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (history_update) begin
      history[0] <= history_record;
      for (int i = 1; i < 5; i++) begin
        if (3'(i) <= remove_index) begin
          history[i] <= history[i-1];
        end
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_history_out
    assign hist_table[64*i +: 64] = history[i];
  end

  assign hist_count = history_count;

  // CTU change: the hub saves the left column and writes the above line, then broadcasts history
  logic [1:0] ctu_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_pending <= 2'd0;
      seq_start <= 1'b0;
      ctu_x <= 5'd0;
      ctu_y <= 6'd0;
    end else begin
      ctu_pending <= take_ctu_end ? (ctu_pending + 2'd1 - {1'b0, state == STATE_CTU_FINISH}) :
                                    (ctu_pending - {1'b0, state == STATE_CTU_FINISH});
      seq_start <= (state == STATE_CTU_WAIT) & ~store_busy;
      if (state == STATE_CTU_FINISH) begin
        ctu_x <= queue_data[0][22:18];
        ctu_y <= queue_data[0][28:23];
      end
    end
  end

  assign ctu_busy = ctu_pending != 2'd0;
  assign col_switch = state == STATE_CTU_FINISH;

endmodule
