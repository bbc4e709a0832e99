// Context hub

module mrg_ctx_hub #(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,
  input  logic [7:0]              field_wr_en,
  input  logic [55:0]             field_wr_addr,
  input  logic [63:0]             field_wr_data,
  input  logic [1023:0]           committed,
  input  logic                    forward_active,
  input  logic [19:0]             forward_rect,
  input  logic                    forward_parity,
  input  logic [127:0]            forward_records,
  input  logic                    ctu_end,
  input  logic [4:0]              ctu_x,
  input  logic                    seq_start,
  output logic                    seq_done,
  input  logic [319:0]            hist_table,
  input  logic [2:0]              hist_table_count,
  input  logic                    cur_half,
  input  logic                    col_wr_valid,
  input  logic [1:0]              col_wr_bank,
  input  logic [7:0]              col_wr_addr,
  input  logic [63:0]             col_wr_data,
  output logic                    col_wr_grant,
  input  logic                    fill_valid,
  input  logic [3:0]              fill_lane,
  input  logic                    fill_context,
  input  logic [5:0]              fill_region,
  input  logic [LANES-1:0]        fill_abort,
  output logic [LANES-1:0]        fill_done,
  output logic [(LANES+3)/4-1:0]  fill_room,
  input  logic                    rebuild_stream_valid,
  input  logic [3:0]              rebuild_stream_lane,
  input  logic [15:0]             rebuild_stream_geometry,
  input  logic                    large_stream_valid,
  input  logic [3:0]              large_stream_lane,
  input  logic [15:0]             large_stream_geometry,
  output logic                    large_stream_accept,
  output logic [(LANES+3)/4-1:0]  rebuild_room,
  output logic [(LANES+3)/4-1:0]  large_room_row,
  output logic [LANES-1:0]        lane_streaming,
  output logic [LANES-1:0]        snap_wr_en,
  output logic [LANES*7-1:0]      snap_wr_addr,
  output logic [LANES*64-1:0]     snap_wr_data,
  output logic [LANES-1:0]        stream_valid,
  output logic                    hist_wr_en,
  output logic [2:0]              hist_wr_index,
  output logic [63:0]             hist_wr_data,
  output logic [2:0]              hist_count
);

  localparam int ROWS = (LANES + 3) / 4;
  localparam int CHANNELS = 2 * ROWS;

  // Source kinds; the above line and the left column share one read a cycle (the edge port)
  localparam logic [1:0] KIND_FIELD = 2'd0;
  localparam logic [1:0] KIND_COL = 2'd1;
  localparam logic [1:0] KIND_ABOVE = 2'd2;
  localparam logic [1:0] KIND_LEFT = 2'd3;

  localparam logic [3:0] PORT_EDGE = 4'b1100;

  // Record source; left entry 32 is the corner
  typedef struct packed {
    logic       zero;
    logic [1:0] kind;
    logic [2:0] unit;
    logic [7:0] addr;
  } source_t;

  // Read port that a source needs: field bank 0-7, collocated bank 8-11, edge 12
  function automatic logic [3:0] source_port(input source_t s);
    logic [3:0] port;
    if (s.kind == KIND_FIELD) begin
      port = {1'b0, s.unit};
    end else if (s.kind == KIND_COL) begin
      port = {2'b10, s.unit[1:0]};
    end else begin
      port = PORT_EDGE;
    end
    return port;
  endfunction

  // Source of a spatial position in 4-sample units relative to the CTU, -1 to 32
  function automatic source_t spatial_source(
    input logic signed [6:0] px,
    input logic signed [6:0] py,
    input logic [4:0]        column_base,
    input logic [4:0]        column_next
  );
    source_t s;
    s = '0;
    if (py < 7'sd0) begin
      if (px < 7'sd0) begin
        s.kind = KIND_LEFT;
        s.addr = 8'd32;
      end else begin
        s.kind = KIND_ABOVE;
        s.unit = {1'b0, px[1:0]};
        s.addr = {px[5] ? column_next : column_base, px[4:2]};
      end
    end else if (py >= 7'sd32 || px >= 7'sd32) begin
      s.zero = 1'b1;
    end else if (px < 7'sd0) begin
      s.kind = KIND_LEFT;
      s.addr = {3'b000, py[4:0]};
    end else begin
      s.kind = KIND_FIELD;
      s.unit = 3'(px[2:0] + py[2:0]);
      s.addr = {1'b0, py[4:0], px[4:3]};
    end
    return s;
  endfunction

  // Source of a collocated 8x8 block; columns 16 and up belong to the CTU on the right
  function automatic source_t col_source(
    input logic [4:0] cx,
    input logic [5:0] cy,
    input logic       half
  );
    source_t s;
    s = '0;
    if (cy >= 6'd16) begin
      s.zero = 1'b1;
    end else begin
      s.kind = KIND_COL;
      s.unit = {1'b0, 2'(cx[1:0] + cy[1:0])};
      s.addr = {half, cx[4], cy[3:0], cx[3:2]};
    end
    return s;
  endfunction

  // Stream word k of a CU {lh, lw, y, x}: C0, C1, B1, A1, B0, A0, B2
  function automatic source_t stream_source(
    input logic [15:0] geometry,
    input logic [2:0]  k,
    input logic [4:0]  column_base,
    input logic [4:0]  column_next,
    input logic        half
  );
    logic signed [6:0] x;
    logic signed [6:0] y;
    logic signed [6:0] w;
    logic signed [6:0] h;
    logic signed [6:0] step_x;
    logic signed [6:0] step_y;
    logic signed [6:0] px;
    logic signed [6:0] py;
    logic [5:0]        cx;
    logic [5:0]        cy;
    x = {2'b00, geometry[4:0]};
    y = {2'b00, geometry[9:5]};
    w = 7'sd1 <<< geometry[12:10];
    h = 7'sd1 <<< geometry[15:13];
    cx = 6'(x + ((k == 3'd0) ? w : (w >>> 1)));
    cy = 6'(y + ((k == 3'd0) ? h : (h >>> 1)));
    case (k)
      3'd2: step_x = w - 7'sd1;
      3'd4: step_x = w;
      default: step_x = -7'sd1;
    endcase
    case (k)
      3'd3: step_y = h - 7'sd1;
      3'd5: step_y = h;
      default: step_y = -7'sd1;
    endcase
    px = x + step_x;
    py = y + step_y;
    if (k < 3'd2) begin
      return col_source(cx[5:1], {1'b0, cy[5:1]}, half);
    end
    return spatial_source(px, py, column_base, column_next);
  endfunction

  // Abort flag of lane {row, lane} from the scheduler
  function automatic logic lane_abort(
    input logic [LANES-1:0] abort,
    input int               row,
    input logic [1:0]       lane
  );
    logic hit;
    hit = 1'b0;
    for (int l = 4 * row; l < 4 * row + 4 && l < LANES; l++) begin
      if (lane == 2'(l)) begin
        hit = abort[l];
      end
    end
    return hit;
  endfunction

  // Fill word: 6x6 positions around the region in raster order, then its 3x3 collocated blocks
  function automatic source_t fill_source(
    input logic [5:0] region,
    input logic [2:0] dx,
    input logic [2:0] dy,
    input logic       collocated,
    input logic [4:0] column_base,
    input logic [4:0] column_next,
    input logic       half
  );
    if (collocated) begin
      return col_source({1'b0, region[2:0], 1'b0} + {2'd0, dx}, {2'b00, region[5:3], 1'b0} + {3'd0, dy}, half);
    end
    return spatial_source({2'b00, region[2:0], 2'b00} - 7'sd1 + {4'd0, dx},
                          {2'b00, region[5:3], 2'b00} - 7'sd1 + {4'd0, dy}, column_base, column_next);
  endfunction

  // ---------------------------------------------------------------------------
  // Memories

  logic        field_rd_en [8];
  logic [6:0]  field_rd_addr [8];
  logic [63:0] field_rd_data [8];

  for (genvar b = 0; b < 8; b++) begin : gen_field
    mrg_sram_1r1w u_field (
      .clk     (clk),
      .wr_en   (field_wr_en[b]),
      .wr_addr (field_wr_addr[7*b +: 7]),
      .wr_data (field_wr_data),
      .rd_en   (field_rd_en[b]),
      .rd_addr (field_rd_addr[b]),
      .rd_data (field_rd_data[b])
    );
  end

  logic        above_en [4];
  logic        above_we [4];
  logic [7:0]  above_addr [4];
  logic [63:0] above_wdata [4];
  logic [63:0] above_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : gen_above
    mrg_sram_1rw u_above (
      .clk     (clk),
      .en      (above_en[b]),
      .we      (above_we[b]),
      .addr    (above_addr[b]),
      .wr_data (above_wdata[b]),
      .rd_data (above_rdata[b])
    );
  end

  logic        col_en [4];
  logic        col_we [4];
  logic [7:0]  col_addr [4];
  logic [63:0] col_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : gen_col
    mrg_sram_1rw u_col (
      .clk     (clk),
      .en      (col_en[b]),
      .we      (col_we[b]),
      .addr    (col_addr[b]),
      .wr_data (col_wr_data),
      .rd_data (col_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // CTU-end sequence: save the left column and corner, write the above line, broadcast history

  logic       seq_active;
  logic [4:0] seq_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      seq_step <= 5'd0;
      seq_done <= 1'b0;
    end else begin
      seq_done <= 1'b0;
      if (seq_start) begin
        seq_active <= 1'b1;
        seq_step <= 5'd0;
      end else if (seq_active) begin
        seq_step <= seq_step + 5'd1;
        if (seq_step == 5'd19) begin
          seq_active <= 1'b0;
          seq_done <= 1'b1;
        end
      end
    end
  end

  // Reads: right column at steps 0-3, bottom row at steps 4-11, corner at step 0
  logic       seq_field_read;
  logic [6:0] seq_field_addr [8];
  logic       seq_corner_read;
  logic [1:0] seq_row_group;
  logic [2:0] seq_write_group;

  assign seq_row_group = 2'((seq_step - 5'd4) >> 1);
  assign seq_write_group = 3'((seq_step - 5'd6) >> 1);

  // Each group of the bottom row is read twice, once for each half of its above write
  assign seq_field_read = seq_active & (seq_step <= 5'd11);
  assign seq_corner_read = seq_active & (seq_step == 5'd0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (seq_step < 5'd4) begin
        seq_field_addr[b] = {seq_step[1:0], 3'(b + 1), 2'b11};
      end else begin
        seq_field_addr[b] = {5'd31, seq_row_group};
      end
    end
  end

  // Writes of the bottom row: the two halves of a group of eight, two steps after their reads
  logic       seq_above_write;
  logic [7:0] seq_above_addr;
  logic       seq_above_upper;

  assign seq_above_write = seq_active & (seq_step >= 5'd6) & (seq_step <= 5'd13);
  assign seq_above_upper = seq_step[0];
  assign seq_above_addr = {ctu_x, 3'b000} + {4'd0, seq_write_group, seq_above_upper};

  // ---------------------------------------------------------------------------
  // Channels: two per row of four lanes, each with a fill task and a stream task

  logic        stream_active [CHANNELS];
  logic        stream_rebuild [CHANNELS];
  logic [1:0]  stream_lane [CHANNELS];
  logic [15:0] stream_geometry [CHANNELS];
  logic [2:0]  stream_word [CHANNELS];
  source_t     offer_source [CHANNELS];
  logic        fill_active [CHANNELS];
  logic [1:0]  fill_task_lane [CHANNELS];
  logic        fill_task_context [CHANNELS];
  logic [5:0]  fill_task_region [CHANNELS];
  logic [5:0]  fill_word [CHANNELS];
  logic [2:0]  fill_dx [CHANNELS];
  logic [2:0]  fill_dy [CHANNELS];

  // Stream requests are registered with their channel and start in the next cycle, so that the
  // scheduler's choice does not reach the read ports in one cycle. The channel is kept one-hot,
  // so that the start reaches the read arbitration from a flop.
  logic                        rebuild_pend_valid;
  logic [CHANNELS-1:0]         rebuild_pend_hot;
  logic [3:0]                  rebuild_pend_lane;
  logic [15:0]                 rebuild_pend_geometry;
  logic                        large_pend_valid;
  logic [CHANNELS-1:0]         large_pend_hot;
  logic [3:0]                  large_pend_lane;
  logic [15:0]                 large_pend_geometry;
  source_t                     rebuild_pend_first [2];
  source_t                     large_pend_first [2];
  logic [CHANNELS-1:0]         stream_busy;
  logic [CHANNELS-1:0]         take_rebuild;
  logic [CHANNELS-1:0]         take_large;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      stream_busy[c] = stream_active[c] | rebuild_pend_hot[c] | large_pend_hot[c];
    end
    // A rebuild request comes only while its row has room, and it goes before a large request
    take_rebuild = '0;
    take_large = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (rebuild_stream_valid && rebuild_stream_lane[3:2] == 2'(r)) begin
        if (!stream_busy[2*r]) begin
          take_rebuild[2*r] = 1'b1;
        end else if (!stream_busy[2*r+1]) begin
          take_rebuild[2*r+1] = 1'b1;
        end
      end
      if (large_stream_valid && large_stream_lane[3:2] == 2'(r) && !stream_busy[2*r+1] && !take_rebuild[2*r+1]) begin
        take_large[2*r+1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_end) begin
      rebuild_pend_valid <= 1'b0;
      large_pend_valid <= 1'b0;
      rebuild_pend_hot <= '0;
      large_pend_hot <= '0;
    end else begin
      rebuild_pend_valid <= |take_rebuild;
      large_pend_valid <= |take_large;
      rebuild_pend_hot <= take_rebuild;
      large_pend_hot <= take_large;
    end
    // Form the first two words at the request, so that the start reads them from registers
    for (int k = 0; k < 2; k++) begin
      rebuild_pend_first[k] <= stream_source(rebuild_stream_geometry, 3'(k), ctu_x, ctu_x + 5'd1, cur_half);
      large_pend_first[k] <= stream_source(large_stream_geometry, 3'(k), ctu_x, ctu_x + 5'd1, cur_half);
    end
    rebuild_pend_lane <= rebuild_stream_lane;
    rebuild_pend_geometry <= rebuild_stream_geometry;
    large_pend_lane <= large_stream_lane;
    large_pend_geometry <= large_stream_geometry;
  end

  // Task starts in this cycle
  logic [CHANNELS-1:0] start_rebuild;
  logic [CHANNELS-1:0] start_large;
  logic [CHANNELS-1:0] start_fill;

  always_comb begin
    start_rebuild = '0;
    start_large = '0;
    start_fill = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      start_rebuild[c] = rebuild_pend_hot[c];
      start_large[c] = large_pend_hot[c];
    end
    for (int r = 0; r < ROWS; r++) begin
      if (fill_valid && fill_lane[3:2] == 2'(r)) begin
        if (!fill_active[2*r]) begin
          start_fill[2*r] = 1'b1;
        end else if (!fill_active[2*r+1]) begin
          start_fill[2*r+1] = 1'b1;
        end
      end
    end
  end

  assign large_stream_accept = |take_large;

  for (genvar r = 0; r < ROWS; r++) begin : gen_rooms
    assign fill_room[r] = ~fill_active[2*r] | ~fill_active[2*r+1];
    assign large_room_row[r] = ~stream_busy[2*r+1];
  end

  // Register the rows with a free channel in the next cycle, for the rebuild register's issue. A
  // channel whose stream ends counts from the cycle after, so the flags come from registers.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (rst) begin
        rebuild_room[r] <= 1'b0;
      end else begin
        rebuild_room[r] <= (~stream_busy[2*r] & ~take_rebuild[2*r]) |
                           (~stream_busy[2*r+1] & ~take_rebuild[2*r+1] & ~take_large[2*r+1]);
      end
    end
  end

  // Compute the first words of tasks that can start
  logic [4:0] ctu_next;
  source_t    rebuild_first [2];
  source_t    large_first [2];
  source_t    fill_first;

  assign ctu_next = ctu_x + 5'd1;

  always_comb begin
    rebuild_first = rebuild_pend_first;
    large_first = large_pend_first;
    fill_first = fill_source(fill_region, 3'd0, 3'd0, 1'b0, ctu_x, ctu_next, cur_half);
  end

  // The word each channel offers in this cycle; a stream goes before a fill
  logic                stream_now [CHANNELS];
  logic [1:0]          stream_now_lane [CHANNELS];
  logic                want_held [CHANNELS];
  logic [CHANNELS-1:0] abort_now;
  logic [1:0]          want_class [CHANNELS];
  source_t             want_source [CHANNELS];
  logic [3:0]          want_port [CHANNELS];
  logic                want_last [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      stream_now[c] = stream_active[c] | start_rebuild[c] | start_large[c];
      stream_now_lane[c] = stream_active[c] ? stream_lane[c] : (start_rebuild[c] ? rebuild_pend_lane[1:0] : large_pend_lane[1:0]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic conflict;
      // Hold a fill word while a stream of the same row goes to the same lane
      conflict = 1'b0;
      for (int d = 0; d < CHANNELS; d++) begin
        if (d / 2 == c / 2 && d != c && stream_now[d] && stream_now_lane[d] == fill_task_lane[c]) begin
          conflict = 1'b1;
        end
      end
      if (start_rebuild[c]) begin
        want_source[c] = rebuild_first[0];
      end else if (start_large[c]) begin
        want_source[c] = large_first[0];
      end else begin
        want_source[c] = offer_source[c];
      end
      // Keep the fill's abort apart, since it comes late from the scheduler
      if (stream_now[c]) begin
        want_held[c] = 1'b1;
        abort_now[c] = 1'b0;
        want_class[c] = (stream_active[c] ? stream_rebuild[c] : start_rebuild[c]) ? 2'd2 : 2'd1;
        want_last[c] = stream_active[c] & (stream_word[c] == 3'd6);
      end else begin
        want_held[c] = fill_active[c] & ~conflict;
        abort_now[c] = lane_abort(fill_abort, c / 2, fill_task_lane[c]);
        want_class[c] = 2'd0;
        want_last[c] = fill_word[c] == 6'd44;
      end
      want_port[c] = source_port(want_source[c]);
    end
  end

  // Arbitrate the read ports: the CTU sequence first, then rebuild streams, large streams and
  // fills, each class in channel order. The channels ahead are found without the aborts, which
  // then only mask them.
  logic [CHANNELS-1:0] grant;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic                blocked;
      logic [CHANNELS-1:0] ahead;
      blocked = (~want_port[c][3] & seq_field_read) | ((want_port[c] == PORT_EDGE) & (seq_corner_read | seq_above_write));
      for (int d = 0; d < CHANNELS; d++) begin
        ahead[d] = (d != c) & want_held[d] & ~want_source[d].zero & (want_port[d] == want_port[c]) &
                   ((want_class[d] > want_class[c]) | ((want_class[d] == want_class[c]) & (d < c)));
      end
      grant[c] = want_held[c] & ~abort_now[c] & (want_source[c].zero | (~blocked & ~|(ahead & ~abort_now)));
    end
  end

  // Compute the stream's next word and the fill's word due in the next cycle
  source_t    stream_next [CHANNELS];
  source_t    fill_stay [CHANNELS];
  source_t    fill_step [CHANNELS];
  logic       fill_advance [CHANNELS];
  logic       fill_next_collocated [CHANNELS];
  logic [2:0] fill_next_dx [CHANNELS];
  logic [2:0] fill_next_dy [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      // Spatial words in raster order, then the 3x3 collocated words
      fill_next_collocated[c] = fill_word[c] >= 6'd35;
      if (fill_word[c] == 6'd35 || (fill_word[c] > 6'd35 && fill_dx[c] == 3'd2)) begin
        fill_next_dx[c] = 3'd0;
        fill_next_dy[c] = (fill_word[c] == 6'd35) ? 3'd0 : fill_dy[c] + 3'd1;
      end else if (fill_word[c] < 6'd36 && fill_dx[c] == 3'd5) begin
        fill_next_dx[c] = 3'd0;
        fill_next_dy[c] = fill_dy[c] + 3'd1;
      end else begin
        fill_next_dx[c] = fill_dx[c] + 3'd1;
        fill_next_dy[c] = fill_dy[c];
      end
      // Form both words from flops and let the late grant only choose
      fill_advance[c] = fill_active[c] & grant[c] & ~stream_now[c];
      fill_stay[c] = fill_source(fill_task_region[c], fill_dx[c], fill_dy[c], fill_word[c] >= 6'd36, ctu_x, ctu_next, cur_half);
      fill_step[c] = fill_source(fill_task_region[c], fill_next_dx[c], fill_next_dy[c], fill_next_collocated[c], ctu_x, ctu_next, cur_half);
      stream_next[c] = stream_source(stream_geometry[c], stream_word[c] + 3'd1, ctu_x, ctu_next, cur_half);
    end
  end

  // Task registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst || ctu_end) begin
        stream_active[c] <= 1'b0;
        fill_active[c] <= 1'b0;
      end else begin
        if (start_rebuild[c] || start_large[c]) begin
          stream_active[c] <= 1'b1;
        end else if (stream_active[c] && grant[c] && stream_word[c] == 3'd6) begin
          stream_active[c] <= 1'b0;
        end
        if (start_fill[c]) begin
          fill_active[c] <= 1'b1;
        end else if (fill_active[c] && lane_abort(fill_abort, c / 2, fill_task_lane[c])) begin
          fill_active[c] <= 1'b0;
        end else if (fill_active[c] && grant[c] && !stream_now[c] && fill_word[c] == 6'd44) begin
          fill_active[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (start_rebuild[c] || start_large[c]) begin
        stream_rebuild[c] <= start_rebuild[c];
        stream_lane[c] <= start_rebuild[c] ? rebuild_pend_lane[1:0] : large_pend_lane[1:0];
        stream_geometry[c] <= start_rebuild[c] ? rebuild_pend_geometry : large_pend_geometry;
        stream_word[c] <= {2'b00, grant[c]};
      end else if (stream_active[c] && grant[c]) begin
        stream_word[c] <= stream_word[c] + 3'd1;
      end
      if (start_fill[c]) begin
        fill_task_lane[c] <= fill_lane[1:0];
        fill_task_context[c] <= fill_context;
        fill_task_region[c] <= fill_region;
        fill_word[c] <= 6'd0;
        fill_dx[c] <= 3'd0;
        fill_dy[c] <= 3'd0;
      end else if (fill_advance[c]) begin
        fill_word[c] <= fill_word[c] + 6'd1;
        fill_dx[c] <= fill_next_dx[c];
        fill_dy[c] <= fill_next_dy[c];
      end
    end
  end

  // Offer the stream's word while a stream runs, else the fill's. Form the word for both outcomes
  // of the grant, which then only chooses.
  source_t offer_granted [CHANNELS];
  source_t offer_waiting [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (start_rebuild[c]) begin
        offer_granted[c] = rebuild_first[1];
        offer_waiting[c] = rebuild_first[0];
      end else if (start_large[c]) begin
        offer_granted[c] = large_first[1];
        offer_waiting[c] = large_first[0];
      end else if (stream_active[c]) begin
        if (stream_word[c] != 3'd6) begin
          offer_granted[c] = stream_next[c];
        end else if (start_fill[c]) begin
          offer_granted[c] = fill_first;
        end else begin
          offer_granted[c] = fill_stay[c];
        end
        offer_waiting[c] = offer_source[c];
      end else if (start_fill[c]) begin
        offer_granted[c] = fill_first;
        offer_waiting[c] = fill_first;
      end else begin
        offer_granted[c] = fill_active[c] ? fill_step[c] : fill_stay[c];
        offer_waiting[c] = fill_stay[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      offer_source[c] <= grant[c] ? offer_granted[c] : offer_waiting[c];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_streaming[l] = 1'b0;
      for (int c = 2 * (l / 4); c < 2 * (l / 4) + 2; c++) begin
        if (stream_active[c] && stream_lane[c] == 2'(l)) begin
          lane_streaming[l] = 1'b1;
        end
      end
      if ((rebuild_pend_valid && rebuild_pend_lane == 4'(l)) || (large_pend_valid && large_pend_lane == 4'(l))) begin
        lane_streaming[l] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port reads

  // Motion field banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      field_rd_en[b] = seq_field_read;
      field_rd_addr[b] = seq_field_read ? seq_field_addr[b] : 7'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant[c] && !want_source[c].zero && want_port[c] == 4'(b)) begin
          field_rd_en[b] = 1'b1;
          field_rd_addr[b] = field_rd_addr[b] | want_source[c].addr[6:0];
        end
      end
    end
  end

  // Edge port: one above bank or the left column
  logic       edge_read;
  logic       edge_left;
  logic [1:0] edge_unit;
  logic [7:0] edge_addr;

  always_comb begin
    edge_read = 1'b0;
    edge_left = 1'b0;
    edge_unit = 2'd0;
    edge_addr = 8'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c] && !want_source[c].zero && want_port[c] == PORT_EDGE) begin
        edge_read = 1'b1;
        edge_left = edge_left | want_source[c].kind[0];
        edge_unit = edge_unit | want_source[c].unit[1:0];
        edge_addr = edge_addr | want_source[c].addr;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above_en[j] = 1'b0;
      above_we[j] = 1'b0;
      above_addr[j] = edge_addr;
      if (seq_above_write) begin
        above_en[j] = 1'b1;
        above_we[j] = 1'b1;
        above_addr[j] = seq_above_addr;
      end else if (seq_corner_read && j == 3) begin
        above_en[j] = 1'b1;
        above_addr[j] = {ctu_x, 3'b111};
      end else if (edge_read && !edge_left && edge_unit == 2'(j)) begin
        above_en[j] = 1'b1;
      end
    end
  end

  // Collocated banks: reads first, the intake writes into idle banks
  logic       col_read [4];
  logic [7:0] col_read_addr [4];

  always_comb begin
    col_wr_grant = 1'b0;
    for (int j = 0; j < 4; j++) begin
      col_read[j] = 1'b0;
      col_read_addr[j] = 8'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant[c] && !want_source[c].zero && want_port[c] == {2'b10, 2'(j)}) begin
          col_read[j] = 1'b1;
          col_read_addr[j] = col_read_addr[j] | want_source[c].addr;
        end
      end
      col_en[j] = col_read[j];
      col_we[j] = 1'b0;
      col_addr[j] = col_read_addr[j];
      if (!col_read[j] && col_wr_valid && col_wr_bank == 2'(j)) begin
        col_en[j] = 1'b1;
        col_we[j] = 1'b1;
        col_addr[j] = col_wr_addr;
        col_wr_grant = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipelines, matching the two-cycle memory read

  logic        pipe_valid [2][CHANNELS];
  logic        pipe_stream [2][CHANNELS];
  logic        pipe_last [2][CHANNELS];
  logic [1:0]  pipe_lane [2][CHANNELS];
  logic [6:0]  pipe_addr [2][CHANNELS];
  logic        pipe_zero [2][CHANNELS];
  logic [1:0]  pipe_kind [2][CHANNELS];
  logic [2:0]  pipe_unit [2][CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst || ctu_end) begin
        pipe_valid[0][c] <= 1'b0;
        pipe_valid[1][c] <= 1'b0;
      end else begin
        pipe_valid[0][c] <= grant[c];
        pipe_valid[1][c] <= pipe_valid[0][c] & ~(~pipe_stream[0][c] & lane_abort(fill_abort, c / 2, pipe_lane[0][c]));
      end
      pipe_stream[0][c] <= stream_now[c];
      pipe_last[0][c] <= want_last[c];
      pipe_lane[0][c] <= stream_now[c] ? stream_now_lane[c] : fill_task_lane[c];
      pipe_addr[0][c] <= {fill_task_context[c], fill_word[c]};
      pipe_zero[0][c] <= want_source[c].zero;
      pipe_kind[0][c] <= want_source[c].kind;
      pipe_unit[0][c] <= want_source[c].unit;
      pipe_stream[1][c] <= pipe_stream[0][c];
      pipe_last[1][c] <= pipe_last[0][c];
      pipe_lane[1][c] <= pipe_lane[0][c];
      pipe_addr[1][c] <= pipe_addr[0][c];
      pipe_zero[1][c] <= pipe_zero[0][c];
      pipe_kind[1][c] <= pipe_kind[0][c];
      pipe_unit[1][c] <= pipe_unit[0][c];
    end
  end

  logic       edge_left_pipe [2];
  logic [1:0] edge_unit_pipe [2];
  logic [5:0] edge_entry;

  always_ff @(posedge clk) begin
    edge_left_pipe[0] <= edge_left;
    edge_unit_pipe[0] <= edge_unit;
    edge_entry <= edge_addr[5:0];
    edge_left_pipe[1] <= edge_left_pipe[0];
    edge_unit_pipe[1] <= edge_unit_pipe[0];
  end

  // ---------------------------------------------------------------------------
  // Field read checks, one cycle after the read: committed map and forwarding

  // A read at cycle t sees the writes up to the edge before t. Its check runs in t+1 against the beat
  // writing in t+1 or, when that beat ended at t, against the registered beat of t, so a write at the
  // read's own edge is forwarded as well.
  logic        forward_was;
  logic [19:0] forward_rect_was;
  logic        forward_parity_was;
  logic        check_active;
  logic [19:0] check_rect;
  logic        check_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_was <= 1'b0;
    end else begin
      forward_was <= forward_active;
    end
    forward_rect_was <= forward_rect;
    forward_parity_was <= forward_parity;
  end

  assign check_active = forward_active | forward_was;
  assign check_rect = forward_active ? forward_rect : forward_rect_was;
  assign check_parity = forward_active ? forward_parity : forward_parity_was;

  logic [6:0]  field_check_addr [8];
  logic        field_use [8];
  logic        field_hit [8];
  logic        forward_select;
  logic [63:0] forward_record;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      field_check_addr[b] <= field_rd_addr[b];
    end
    forward_select <= check_parity;
  end

  // Committed map seen per bank: word {y, x[4:3]} of bank b holds x[2:0] = b - y
  logic [127:0] bank_map [8];

  for (genvar b = 0; b < 8; b++) begin : gen_bank_map
    for (genvar a = 0; a < 128; a++) begin : gen_word
      localparam int Y = a / 4;
      localparam int X = (a % 4) * 8 + ((b - Y) & 7);
      assign bank_map[b][a] = committed[32 * Y + X];
    end
  end

  // Check every bank's last address; the flags come out with the wrapper's read data
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [4:0] row;
      logic [4:0] column;
      logic       hit;
      row = field_check_addr[b][6:2];
      column = {field_check_addr[b][1:0], 3'(3'(b) - row[2:0])};
      hit = check_active & (column >= check_rect[4:0]) & (column <= check_rect[14:10]) &
            (row >= check_rect[9:5]) & (row <= check_rect[19:15]);
      field_use[b] <= bank_map[b][field_check_addr[b]] & ~hit;
      field_hit[b] <= hit;
    end
  end

  assign forward_record = forward_records[64*forward_select +: 64];

  // Gate each bank's record for the CTU-end sequence, which no commit write overlaps
  logic [63:0] field_record [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      field_record[b] = field_use[b] ? field_rd_data[b] : 64'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Left column: row y in entry y, and the corner
  // Rows 8k to 8k+7 come in together at step 2 + k, each group behind a clock gate of its own, so
  // that the 2,048 flops need no hold multiplexers and are clocked only then.
  // Each group is a packed word of its own, so that no tool takes the rows for a memory with four
  // write clocks.
  logic [2047:0] left_rows;
  logic [63:0]   left_corner;

  for (genvar k = 0; k < 4; k++) begin : gen_left
    logic         gclk;
    logic [511:0] rows;

    mrg_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (seq_active & (seq_step == 5'(2 + k)))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int i = 0; i < 8; i++) begin
        rows[64*i +: 64] <= field_record[(8*k + i + 7) % 8];
      end
    end

    assign left_rows[512*k +: 512] = rows;
  end

  always_ff @(posedge clk) begin
    if (seq_active && seq_step == 5'd2) begin
      left_corner <= above_rdata[3];
    end
  end

  logic [5:0] edge_slot;

  always_ff @(posedge clk) begin
    edge_slot <= edge_entry;
  end

  logic [63:0] edge_record;

  always_comb begin
    if (!edge_left_pipe[1]) begin
      edge_record = above_rdata[edge_unit_pipe[1]];
    end else begin
      edge_record = edge_slot[5] ? left_corner : left_rows[64*edge_slot[4:0] +: 64];
    end
  end

  // Above line data: the bottom row's two halves of each group
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above_wdata[j] = seq_above_upper ? field_record[(j + 3) % 8] : field_record[(j + 7) % 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Channel data in the data cycle, then each lane takes the channel of its row that addresses it

  logic [63:0] channel_data [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [2:0] unit;
      unit = pipe_unit[1][c];
      channel_data[c] = 64'd0;
      if (!pipe_zero[1][c]) begin
        case (pipe_kind[1][c])
          KIND_FIELD: begin
            if (field_hit[unit]) begin
              channel_data[c] = forward_record;
            end else if (field_use[unit]) begin
              channel_data[c] = field_rd_data[unit];
            end
          end
          KIND_COL: channel_data[c] = col_rdata[unit[1:0]];
          default: channel_data[c] = edge_record;
        endcase
      end
    end
  end

  always_comb begin
    fill_done = '0;
    for (int l = 0; l < LANES; l++) begin
      int   r;
      logic pick;
      r = l / 4;
      pick = pipe_valid[1][2*r+1] & (pipe_lane[1][2*r+1] == 2'(l));
      snap_wr_en[l] = 1'b0;
      stream_valid[l] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (pipe_valid[1][2*r+k] && pipe_lane[1][2*r+k] == 2'(l)) begin
          if (pipe_stream[1][2*r+k]) begin
            stream_valid[l] = 1'b1;
          end else begin
            snap_wr_en[l] = 1'b1;
            if (pipe_last[1][2*r+k]) begin
              fill_done[l] = 1'b1;
            end
          end
        end
      end
      snap_wr_addr[7*l +: 7] = pick ? pipe_addr[1][2*r+1] : pipe_addr[1][2*r];
      snap_wr_data[64*l +: 64] = pick ? channel_data[2*r+1] : channel_data[2*r];
    end
  end

  // ---------------------------------------------------------------------------
  // History broadcast at the end of the CTU-end sequence

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_wr_en <= 1'b0;
      hist_wr_index <= 3'd0;
      hist_count <= 3'd0;
    end else begin
      hist_wr_en <= seq_active & (seq_step >= 5'd14) & (seq_step <= 5'd18);
      hist_wr_index <= 3'(seq_step - 5'd14);
      if (seq_active && seq_step == 5'd14) begin
        hist_count <= hist_table_count;
      end
    end
  end

  // Select the entry a cycle ahead, so that the broadcast to the lanes leaves from flops. The commit
  // unit holds its table still while the sequence runs.
  always_ff @(posedge clk) begin
    hist_wr_data <= hist_table[63:0];
    for (int i = 1; i < 5; i++) begin
      if (3'(seq_step - 5'd14) == 3'(i)) begin
        hist_wr_data <= hist_table[64*i +: 64];
      end
    end
  end

endmodule
