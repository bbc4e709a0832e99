// Context hub

module mrg_ctx_hub #(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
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
  localparam int UNITS = 16;

  // Source units: 0-7 motion field banks (with the left column), 8-11 above line, 12-15 collocated
  localparam int UNIT_ABOVE = 8;
  localparam int UNIT_COL = 12;

  // Word source: {zero, unit, left, entry, address}
  typedef struct packed {
    logic       zero;
    logic [3:0] unit;
    logic       left;
    logic [2:0] entry;
    logic [7:0] addr;
  } source_t;

  // Source of a spatial position in 4-sample units relative to the CTU, -1 .. 32
  function automatic source_t spatial_source(
    input logic signed [7:0] px,
    input logic signed [7:0] py,
    input logic [4:0]        column_base
  );
    source_t s;
    logic [7:0] column;
    s = '{zero: 1'b0, unit: 4'd0, left: 1'b0, entry: 3'd0, addr: 8'd0};
    column = {column_base, 3'b000} + {2'b00, px[7:2]};
    if (py < 8'sd0) begin
      if (px < 8'sd0) begin
        s.unit = 4'd6;
        s.left = 1'b1;
        s.entry = 3'd4;
      end else begin
        s.unit = 4'(UNIT_ABOVE) + {2'b00, px[1:0]};
        s.addr = column;
      end
    end else if (py >= 8'sd32 || px >= 8'sd32) begin
      s.zero = 1'b1;
    end else if (px < 8'sd0) begin
      s.unit = {1'b0, 3'(py[2:0] - 3'd1)};
      s.left = 1'b1;
      s.entry = {1'b0, py[4:3]};
    end else begin
      s.unit = {1'b0, 3'(px[2:0] + py[2:0])};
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
    s = '{zero: 1'b0, unit: 4'd0, left: 1'b0, entry: 3'd0, addr: 8'd0};
    if (cy >= 6'd16) begin
      s.zero = 1'b1;
    end else begin
      s.unit = 4'(UNIT_COL) + {2'b00, 2'(cx[1:0] + cy[1:0])};
      s.addr = {half, cx[4], cy[3:0], cx[3:2]};
    end
    return s;
  endfunction

  // Stream word k of a CU {lh, lw, y, x}: C0, C1, B1, A1, B0, A0, B2
  function automatic source_t stream_source(
    input logic [15:0] geometry,
    input logic [2:0]  k,
    input logic [4:0]  column_base,
    input logic        half
  );
    logic signed [7:0] x;
    logic signed [7:0] y;
    logic signed [7:0] w;
    logic signed [7:0] h;
    source_t s;
    x = {3'b000, geometry[4:0]};
    y = {3'b000, geometry[9:5]};
    w = 8'sd1 <<< geometry[12:10];
    h = 8'sd1 <<< geometry[15:13];
    case (k)
      3'd0: s = col_source(5'((x + w) >>> 1), 6'((y + h) >>> 1), half);
      3'd1: s = col_source(5'((x + (w >>> 1)) >>> 1), 6'((y + (h >>> 1)) >>> 1), half);
      3'd2: s = spatial_source(x + w - 8'sd1, y - 8'sd1, column_base);
      3'd3: s = spatial_source(x - 8'sd1, y + h - 8'sd1, column_base);
      3'd4: s = spatial_source(x + w, y - 8'sd1, column_base);
      3'd5: s = spatial_source(x - 8'sd1, y + h, column_base);
      default: s = spatial_source(x - 8'sd1, y - 8'sd1, column_base);
    endcase
    return s;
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

  // Reads: right column at steps 0-3, bottom row at steps 4, 6, 8, 10, corner at step 0
  logic       seq_field_read;
  logic [6:0] seq_field_addr [8];
  logic       seq_corner_read;

  logic [1:0] seq_row_group;
  logic [2:0] seq_write_group;

  assign seq_row_group = 2'((seq_step - 5'd4) >> 1);
  assign seq_write_group = 3'((seq_step - 5'd6) >> 1);

  always_comb begin
    seq_field_read = seq_active & ((seq_step < 5'd4) | ((seq_step >= 5'd4) & (seq_step <= 5'd10) & ~seq_step[0]));
    seq_corner_read = seq_active & (seq_step == 5'd0);
    for (int b = 0; b < 8; b++) begin
      logic [4:0] row;
      row = {seq_step[1:0], 3'(b + 1)};
      if (seq_step < 5'd4) begin
        seq_field_addr[b] = {row, 2'b11};
      end else begin
        seq_field_addr[b] = {5'd31, seq_row_group};
      end
    end
  end

  // Writes of the bottom row: the two halves of a group of eight, two and three steps after the read
  logic       seq_above_write;
  logic [7:0] seq_above_addr;
  logic       seq_above_upper;

  assign seq_above_write = seq_active & (seq_step >= 5'd6) & (seq_step <= 5'd13);
  assign seq_above_upper = seq_step[0];
  assign seq_above_addr = {ctu_x, 3'b000} + {4'd0, seq_write_group, seq_above_upper};

  // ---------------------------------------------------------------------------
  // Channels: two per row of four lanes, each with a fill task and a stream task

  logic            ch_fill [CHANNELS];
  logic [3:0]      ch_fill_lane [CHANNELS];
  logic            ch_fill_context [CHANNELS];
  logic [5:0]      ch_fill_region [CHANNELS];
  logic [5:0]      ch_fill_word [CHANNELS];
  logic [2:0]      ch_fill_dx [CHANNELS];
  logic [2:0]      ch_fill_dy [CHANNELS];
  logic            ch_stream [CHANNELS];
  logic            ch_stream_rebuild [CHANNELS];
  logic [3:0]      ch_stream_lane [CHANNELS];
  logic [15:0]     ch_stream_geometry [CHANNELS];
  logic [2:0]      ch_stream_word [CHANNELS];

  // Task starts in this cycle
  logic [CHANNELS-1:0] start_rebuild;
  logic [CHANNELS-1:0] start_large;
  logic [CHANNELS-1:0] start_fill;

  always_comb begin
    int r;
    start_rebuild = '0;
    start_large = '0;
    start_fill = '0;
    r = int'(rebuild_stream_lane[3:2]);
    if (rebuild_stream_valid) begin
      if (!ch_stream[2*r]) begin
        start_rebuild[2*r] = 1'b1;
      end else if (!ch_stream[2*r+1]) begin
        start_rebuild[2*r+1] = 1'b1;
      end
    end
    r = int'(large_stream_lane[3:2]);
    if (large_stream_valid && !ch_stream[2*r+1] && !start_rebuild[2*r+1]) begin
      start_large[2*r+1] = 1'b1;
    end
    r = int'(fill_lane[3:2]);
    if (fill_valid) begin
      if (!ch_fill[2*r]) begin
        start_fill[2*r] = 1'b1;
      end else if (!ch_fill[2*r+1]) begin
        start_fill[2*r+1] = 1'b1;
      end
    end
  end

  assign large_stream_accept = |start_large;

  for (genvar r = 0; r < ROWS; r++) begin : gen_rooms
    assign fill_room[r] = ~ch_fill[2*r] | ~ch_fill[2*r+1];
    assign rebuild_room[r] = ~ch_stream[2*r] | ~ch_stream[2*r+1];
    assign large_room_row[r] = ~ch_stream[2*r+1];
  end

  // The word each channel wants in this cycle; a stream goes before a fill
  logic            want [CHANNELS];
  logic            want_stream [CHANNELS];
  logic [1:0]      want_class [CHANNELS];
  source_t         want_source [CHANNELS];
  logic [3:0]      want_lane [CHANNELS];
  logic [6:0]      want_addr [CHANNELS];
  logic            want_last [CHANNELS];
  logic [15:0]     cur_geometry [CHANNELS];
  logic [2:0]      cur_word [CHANNELS];
  logic            cur_stream [CHANNELS];
  logic            cur_rebuild [CHANNELS];
  logic [3:0]      cur_stream_lane [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      cur_stream[c] = ch_stream[c] | start_rebuild[c] | start_large[c];
      cur_rebuild[c] = ch_stream[c] ? ch_stream_rebuild[c] : start_rebuild[c];
      cur_geometry[c] = ch_stream[c] ? ch_stream_geometry[c] : (start_rebuild[c] ? rebuild_stream_geometry : large_stream_geometry);
      cur_word[c] = ch_stream[c] ? ch_stream_word[c] : 3'd0;
      cur_stream_lane[c] = ch_stream[c] ? ch_stream_lane[c] : (start_rebuild[c] ? rebuild_stream_lane : large_stream_lane);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic conflict;
      logic signed [7:0] px;
      logic signed [7:0] py;
      // A fill word waits while a stream of the same row goes to the same lane
      conflict = 1'b0;
      for (int d = 0; d < CHANNELS; d++) begin
        if (d / 2 == c / 2 && d != c && cur_stream[d] && cur_stream_lane[d] == ch_fill_lane[c]) begin
          conflict = 1'b1;
        end
      end
      px = {2'b00, ch_fill_region[c][2:0], 2'b00} - 8'sd1 + {5'd0, ch_fill_dx[c]};
      py = {2'b00, ch_fill_region[c][5:3], 2'b00} - 8'sd1 + {5'd0, ch_fill_dy[c]};
      want[c] = 1'b0;
      want_stream[c] = 1'b0;
      want_class[c] = 2'd0;
      want_source[c] = spatial_source(px, py, ctu_x);
      want_lane[c] = ch_fill_lane[c];
      want_addr[c] = {ch_fill_context[c], ch_fill_word[c]};
      want_last[c] = ch_fill_word[c] == 6'd44;
      if (ch_fill_word[c] >= 6'd36) begin
        want_source[c] = col_source({1'b0, ch_fill_region[c][2:0], 1'b0} + {2'd0, ch_fill_dx[c]},
                                    {2'b00, ch_fill_region[c][5:3], 1'b0} + {3'd0, ch_fill_dy[c]}, cur_half);
      end
      if (cur_stream[c]) begin
        want[c] = 1'b1;
        want_stream[c] = 1'b1;
        want_class[c] = cur_rebuild[c] ? 2'd2 : 2'd1;
        want_source[c] = stream_source(cur_geometry[c], cur_word[c], ctu_x, cur_half);
        want_lane[c] = cur_stream_lane[c];
        want_last[c] = cur_word[c] == 3'd6;
      end else if (ch_fill[c] && !conflict && !fill_abort[ch_fill_lane[c]]) begin
        want[c] = 1'b1;
      end
    end
  end

  // Unit arbitration: the CTU sequence, then rebuild streams, large streams and fills
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] unit_grant [UNITS];
  logic                unit_busy [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic taken;
      unit_grant[u] = '0;
      taken = 1'b0;
      if (u < 8) begin
        taken = seq_field_read;
      end else if (u == UNIT_ABOVE + 3) begin
        taken = seq_corner_read | seq_above_write;
      end else if (u < UNIT_COL) begin
        taken = seq_above_write;
      end
      for (int cls = 2; cls >= 0; cls--) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (!taken && want[c] && !want_source[c].zero && want_source[c].unit == 4'(u) && want_class[c] == 2'(cls)) begin
            taken = 1'b1;
            unit_grant[u][c] = 1'b1;
          end
        end
      end
      unit_busy[u] = taken;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      grant[c] = want[c] & want_source[c].zero;
      for (int u = 0; u < UNITS; u++) begin
        grant[c] = grant[c] | unit_grant[u][c];
      end
    end
  end

  // Task registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst || ctu_end) begin
        ch_fill[c] <= 1'b0;
        ch_stream[c] <= 1'b0;
      end else begin
        // Streams
        if (start_rebuild[c] || start_large[c]) begin
          ch_stream[c] <= 1'b1;
          ch_stream_rebuild[c] <= start_rebuild[c];
          ch_stream_lane[c] <= start_rebuild[c] ? rebuild_stream_lane : large_stream_lane;
          ch_stream_geometry[c] <= start_rebuild[c] ? rebuild_stream_geometry : large_stream_geometry;
          ch_stream_word[c] <= grant[c] ? 3'd1 : 3'd0;
        end else if (ch_stream[c] && grant[c]) begin
          ch_stream_word[c] <= ch_stream_word[c] + 3'd1;
          if (ch_stream_word[c] == 3'd6) begin
            ch_stream[c] <= 1'b0;
          end
        end
        // Fills: spatial words in raster order, then the 3x3 collocated words
        if (start_fill[c]) begin
          ch_fill[c] <= 1'b1;
          ch_fill_lane[c] <= fill_lane;
          ch_fill_context[c] <= fill_context;
          ch_fill_region[c] <= fill_region;
          ch_fill_word[c] <= 6'd0;
          ch_fill_dx[c] <= 3'd0;
          ch_fill_dy[c] <= 3'd0;
        end else if (ch_fill[c] && fill_abort[ch_fill_lane[c]]) begin
          ch_fill[c] <= 1'b0;
        end else if (ch_fill[c] && grant[c] && !cur_stream[c]) begin
          ch_fill_word[c] <= ch_fill_word[c] + 6'd1;
          if (ch_fill_word[c] == 6'd35 || (ch_fill_word[c] > 6'd35 && ch_fill_dx[c] == 3'd2)) begin
            ch_fill_dx[c] <= 3'd0;
            ch_fill_dy[c] <= (ch_fill_word[c] == 6'd35) ? 3'd0 : ch_fill_dy[c] + 3'd1;
          end else if (ch_fill_word[c] < 6'd36 && ch_fill_dx[c] == 3'd5) begin
            ch_fill_dx[c] <= 3'd0;
            ch_fill_dy[c] <= ch_fill_dy[c] + 3'd1;
          end else begin
            ch_fill_dx[c] <= ch_fill_dx[c] + 3'd1;
          end
          if (ch_fill_word[c] == 6'd44) begin
            ch_fill[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_streaming[l] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (ch_stream[c] && ch_stream_lane[c] == 4'(l)) begin
          lane_streaming[l] = 1'b1;
        end
      end
    end
  end

  // Channel pipelines, matching the two-cycle memory read
  logic        pipe_valid [2][CHANNELS];
  logic        pipe_stream [2][CHANNELS];
  logic        pipe_last [2][CHANNELS];
  logic [3:0]  pipe_lane [2][CHANNELS];
  logic [6:0]  pipe_addr [2][CHANNELS];
  logic [3:0]  pipe_unit [2][CHANNELS];
  logic        pipe_zero [2][CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst || ctu_end) begin
        pipe_valid[0][c] <= 1'b0;
        pipe_valid[1][c] <= 1'b0;
      end else begin
        pipe_valid[0][c] <= grant[c];
        pipe_valid[1][c] <= pipe_valid[0][c] & ~(~pipe_stream[0][c] & fill_abort[pipe_lane[0][c]]);
      end
      pipe_stream[0][c] <= want_stream[c];
      pipe_last[0][c] <= want_last[c];
      pipe_lane[0][c] <= want_lane[c];
      pipe_addr[0][c] <= want_addr[c];
      pipe_unit[0][c] <= want_source[c].unit;
      pipe_zero[0][c] <= want_source[c].zero;
      pipe_stream[1][c] <= pipe_stream[0][c];
      pipe_last[1][c] <= pipe_last[0][c];
      pipe_lane[1][c] <= pipe_lane[0][c];
      pipe_addr[1][c] <= pipe_addr[0][c];
      pipe_unit[1][c] <= pipe_unit[0][c];
      pipe_zero[1][c] <= pipe_zero[0][c];
    end
  end

  // ---------------------------------------------------------------------------
  // Unit reads

  source_t unit_source [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_source[u] = '{zero: 1'b0, unit: 4'(u), left: 1'b0, entry: 3'd0, addr: 8'd0};
      for (int c = 0; c < CHANNELS; c++) begin
        if (unit_grant[u][c]) begin
          unit_source[u] = want_source[c];
        end
      end
    end
  end

  // Motion field banks: committed map looked up with the read, left column entries in flops
  logic [63:0] left_entry [8][5];
  logic        field_left [2][8];
  logic [2:0]  field_entry [2][8];
  logic        field_valid_bit [2][8];
  logic        field_forward [2][8];
  logic        field_parity [2][8];
  logic        field_hit [8];
  logic [63:0] field_out [8];

  // A read inside the CU whose writes are still going on takes the CU's record
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [4:0] row;
      logic [4:0] column;
      row = field_rd_addr[b][6:2];
      column = {field_rd_addr[b][1:0], 3'(3'(b) - row[2:0])};
      field_hit[b] = forward_active & (column >= forward_rect[4:0]) & (column <= forward_rect[14:10]) &
                     (row >= forward_rect[9:5]) & (row <= forward_rect[19:15]);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      field_rd_en[b] = 1'b0;
      field_rd_addr[b] = unit_source[b].addr[6:0];
      if (seq_field_read) begin
        field_rd_en[b] = 1'b1;
        field_rd_addr[b] = seq_field_addr[b];
      end else if (unit_busy[b] && !unit_source[b].left) begin
        field_rd_en[b] = 1'b1;
      end
    end
  end

  // Committed map seen per bank: word {y, x[4:3]} of bank b holds x[2:0] = b - y
  logic         field_map [8];
  logic [127:0] bank_map [8];

  for (genvar b = 0; b < 8; b++) begin : gen_bank_map
    for (genvar a = 0; a < 128; a++) begin : gen_word
      localparam int Y = a / 4;
      localparam int X = (a % 4) * 8 + ((b - Y) & 7);
      assign bank_map[b][a] = committed[32 * Y + X];
    end
    assign field_map[b] = bank_map[b][field_rd_addr[b]];
  end

  // The flags follow the last access, so that a record read once can be used for two cycles
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (field_rd_en[b] || (unit_busy[b] && unit_source[b].left)) begin
        field_left[0][b] <= unit_busy[b] & unit_source[b].left & ~seq_field_read;
        field_entry[0][b] <= unit_source[b].entry;
        field_valid_bit[0][b] <= field_map[b];
        field_forward[0][b] <= field_hit[b];
        field_parity[0][b] <= forward_parity;
      end
      field_left[1][b] <= field_left[0][b];
      field_entry[1][b] <= field_entry[0][b];
      field_valid_bit[1][b] <= field_valid_bit[0][b];
      field_forward[1][b] <= field_forward[0][b];
      field_parity[1][b] <= field_parity[0][b];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (field_left[1][b]) begin
        field_out[b] = left_entry[b][field_entry[1][b]];
      end else if (field_forward[1][b]) begin
        field_out[b] = forward_records[64*field_parity[1][b] +: 64];
      end else if (field_valid_bit[1][b]) begin
        field_out[b] = field_rd_data[b];
      end else begin
        field_out[b] = 64'd0;
      end
    end
  end

  // Left column: row y sits with bank (y - 1) mod 8, entry y / 8; the corner is entry 4 of bank 6
  always_ff @(posedge clk) begin
    if (seq_active && seq_step >= 5'd2 && seq_step <= 5'd5) begin
      for (int b = 0; b < 8; b++) begin
        left_entry[b][{1'b0, seq_step[1:0] - 2'd2}] <= field_out[b];
      end
    end
    if (seq_active && seq_step == 5'd2) begin
      left_entry[6][4] <= above_rdata[3];
    end
  end

  // Above line banks
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above_en[j] = 1'b0;
      above_we[j] = 1'b0;
      above_addr[j] = unit_source[UNIT_ABOVE + j].addr;
      above_wdata[j] = field_out[seq_above_upper ? ((j + 3) % 8) : ((j + 7) % 8)];
      if (seq_above_write) begin
        above_en[j] = 1'b1;
        above_we[j] = 1'b1;
        above_addr[j] = seq_above_addr;
      end else if (seq_corner_read && j == 3) begin
        above_en[j] = 1'b1;
        above_addr[j] = {ctu_x, 3'b111};
      end else if (unit_busy[UNIT_ABOVE + j]) begin
        above_en[j] = 1'b1;
      end
    end
  end

  // Collocated banks: reads first, the intake writes into idle banks
  always_comb begin
    col_wr_grant = 1'b0;
    for (int j = 0; j < 4; j++) begin
      col_en[j] = 1'b0;
      col_we[j] = 1'b0;
      col_addr[j] = unit_source[UNIT_COL + j].addr;
      if (unit_busy[UNIT_COL + j]) begin
        col_en[j] = 1'b1;
      end else if (col_wr_valid && col_wr_bank == 2'(j)) begin
        col_en[j] = 1'b1;
        col_we[j] = 1'b1;
        col_addr[j] = col_wr_addr;
        col_wr_grant = 1'b1;
      end
    end
  end

  // Unit outputs in the data cycle
  logic [63:0] unit_out [UNITS];

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      unit_out[u] = field_out[u];
    end
    for (int j = 0; j < 4; j++) begin
      unit_out[UNIT_ABOVE + j] = above_rdata[j];
      unit_out[UNIT_COL + j] = col_rdata[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane outputs: each lane takes the channel of its row that addresses it

  logic [63:0] channel_data [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_data[c] = pipe_zero[1][c] ? 64'd0 : unit_out[pipe_unit[1][c]];
    end
  end

  always_comb begin
    fill_done = '0;
    for (int l = 0; l < LANES; l++) begin
      int   r;
      logic pick;
      r = l / 4;
      pick = pipe_valid[1][2*r+1] & (pipe_lane[1][2*r+1] == 4'(l));
      snap_wr_en[l] = 1'b0;
      stream_valid[l] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (pipe_valid[1][2*r+k] && pipe_lane[1][2*r+k] == 4'(l)) begin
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

  logic [2:0] hist_index;

  assign hist_index = (seq_step >= 5'd14 && seq_step <= 5'd18) ? 3'(seq_step - 5'd14) : 3'd0;

  always_ff @(posedge clk) begin
    hist_wr_data <= hist_table[64*hist_index +: 64];
  end

endmodule
