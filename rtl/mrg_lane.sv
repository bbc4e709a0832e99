// Merge list build lane

module mrg_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         snap_wr_en,
  input  logic [6:0]   snap_wr_addr,
  input  logic [63:0]  snap_wr_data,
  input  logic         stream_valid,
  input  logic         hist_wr_en,
  input  logic [2:0]   hist_wr_index,
  input  logic [63:0]  hist_wr_data,
  input  logic [2:0]   hist_count,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [31:0]  job_header,
  input  logic         job_stream,
  input  logic         job_context,
  input  logic [41:0]  job_words,
  input  logic [6:0]   job_usable,
  input  logic [9:0]   job_origin,
  input  logic [1:0]   kill_valid,
  input  logic [19:0]  kill_slot,
  input  logic         kill_all,
  input  logic         cfg_slice_b,
  input  logic         cfg_col_from_l0,
  input  logic         cfg_no_backward_pred,
  input  logic [3:0]   cfg_num_ref_l0,
  input  logic [3:0]   cfg_num_ref_l1,
  input  logic [415:0] cfg_scale,
  output logic         scale_busy,
  output logic         list_valid,
  output logic         list_next,
  input  logic         list_ready,
  output logic [415:0] list_data,
  output logic [9:0]   list_origin
);

  // Locate record fields
  localparam int REC_MV0X = 0;
  localparam int REC_MV0Y = 13;
  localparam int REC_MV1X = 26;
  localparam int REC_MV1Y = 39;
  localparam int REC_REF0 = 52;
  localparam int REC_REF1 = 55;
  localparam int REC_DIR = 58;
  localparam int REC_UPPER = 52;

  // Keep streamed records in the unused words 120 to 126 of the snapshot
  localparam logic [3:0] STREAM_AREA = 4'b1111;

  // Cancel the inverted Booth sign bits
  localparam logic [25:0] BOOTH_SIGN_CONSTANT = 26'h1556000;

  // Pick the collocated list for target X
  function automatic logic collocated_list(
    input logic [1:0] dir,
    input logic       target,
    input logic       no_backward,
    input logic       from_l0
  );
    logic list;
    if (dir == 2'd1) begin
      list = 1'b0;
    end else if (dir == 2'd2) begin
      list = 1'b1;
    end else if (no_backward) begin
      list = target;
    end else begin
      list = from_l0;
    end
    return list;
  endfunction

  // Average two list entries
  // Records are canonical, so a list that only one entry uses takes the plain sum, which is that entry's
  // motion. The average rounds toward zero; both sums are formed at once, so the rounding only selects.
  function automatic logic [63:0] pairwise(
    input logic [63:0] first,
    input logic [63:0] second
  );
    logic [1:0]  first_lists;
    logic [1:0]  second_lists;
    logic [63:0] record;
    first_lists = first[REC_DIR +: 2];
    second_lists = second[REC_DIR +: 2];
    record = '0;
    for (int c = 0; c < 4; c++) begin
      logic [13:0] sum;
      logic [12:0] half_up;
      sum = {first[13*c+12], first[13*c +: 13]} + {second[13*c+12], second[13*c +: 13]};
      half_up = 13'(({first[13*c+12], first[13*c +: 13]} + {second[13*c+12], second[13*c +: 13]} + 14'd1) >> 1);
      if (!(first_lists[c/2] && second_lists[c/2])) begin
        record[13*c +: 13] = sum[12:0];
      end else if (sum[13]) begin
        record[13*c +: 13] = half_up;
      end else begin
        record[13*c +: 13] = sum[13:1];
      end
    end
    record[REC_REF0 +: 3] = first_lists[0] ? first[REC_REF0 +: 3] : second[REC_REF0 +: 3];
    record[REC_REF1 +: 3] = first_lists[1] ? first[REC_REF1 +: 3] : second[REC_REF1 +: 3];
    record[REC_DIR +: 2] = first_lists | second_lists;
    record[63] = first[63] & second[63];
    return record;
  endfunction

  // Add three rows in carry-save form
  function automatic logic [51:0] carry_save(
    input logic [25:0] a,
    input logic [25:0] b,
    input logic [25:0] c
  );
    logic [25:0] sum;
    logic [25:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Match kill events against a slot
  function automatic logic killed(
    input logic [9:0]  slot,
    input logic [1:0]  event_valid,
    input logic [19:0] event_slot,
    input logic        event_all
  );
    return event_all | (event_valid[0] & (event_slot[9:0] == slot)) | (event_valid[1] & (event_slot[19:10] == slot));
  endfunction

  // Gate the lane clock
  logic gclk;
  logic lane_busy;
  logic clock_enable;

  assign clock_enable = rst | job_valid | snap_wr_en | stream_valid | lane_busy;

  mrg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Configuration of the job, taken with its C0 read
  logic       slice_b;
  logic       col_from_l0;
  logic       no_backward_pred;
  logic [3:0] num_ref;

  // Write the history table
  // Each entry has its own clock gate, so that an entry that is not written needs no hold path. Like
  // every gate of the lane it is open during reset, which leaves the table to be written again.
  logic [63:0] history [5];
  logic [2:0]  history_entries;

  for (genvar i = 0; i < 5; i++) begin : gen_history
    logic        history_clock;
    logic [63:0] held;

    mrg_clock_gate u_history_gate (
      .clk       (clk),
      .enable    (rst | (hist_wr_en & (hist_wr_index == 3'(i)))),
      .test_mode (test_mode),
      .gclk      (history_clock)
    );

    always_ff @(posedge history_clock) begin
      held <= hist_wr_data;
    end

    assign history[i] = held;
  end

  assign history_entries = (hist_count > 3'd5) ? 3'd5 : hist_count;

  // List register, held inverted
  // The library's flops have an inverted output only, so the list leaves the lane without inverters.
  logic [415:0] list_held_n;
  logic [63:0]  entry [6];
  logic         list_build;
  logic         list_dead;
  logic         list_free;
  logic         list_killed;

  assign list_data = ~list_held_n;

  for (genvar p = 0; p < 6; p++) begin : gen_entry
    assign entry[p] = list_data[32 + 64*p +: 64];
  end

  assign list_free = ~list_build & ~list_valid;
  assign list_killed = (list_build | list_valid) & killed(list_data[19:10], kill_valid, kill_slot, kill_all);

  // Hold the accepted job until its last read
  logic        job_fire;
  logic        read_valid;
  logic        read_dead;
  logic        read_owned;
  logic        read_stream;
  logic        read_context;
  logic [31:0] read_header;
  logic [41:0] read_words;
  logic [6:0]  read_usable;
  logic [9:0]  read_origin;
  logic [2:0]  read_next;
  logic [2:0]  stream_count;
  logic        read_go;
  logic        read_drop;
  logic        abort;
  logic        checkpoint_bad;
  logic        checkpoint_good;

  assign job_ready = ~read_valid & ~rst;
  assign job_fire = job_valid & job_ready;

  // A job killed before it owns the list is dropped; a streamed one waits for its last record first.
  assign read_drop = read_valid & read_dead & ~read_owned;

  // End the job, its reads and its list with the kill of all lists, which marks the CTU end. The hub
  // stops every stream in that cycle, so a streamed job would wait for records that never come.
  always_ff @(posedge gclk) begin
    if (rst || kill_all) begin
      read_valid <= 1'b0;
    end else if (job_fire) begin
      read_valid <= 1'b1;
    end else if (read_go && (read_next == 3'd6)) begin
      read_valid <= 1'b0;
    end else if (read_drop && (!read_stream || (stream_count == 3'd7))) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (job_fire) begin
      read_dead <= killed(job_header[19:10], kill_valid, kill_slot, kill_all);
      read_owned <= 1'b0;
      read_next <= 3'd0;
    end else begin
      read_dead <= read_dead | (read_valid & killed(read_header[19:10], kill_valid, kill_slot, kill_all));
      if (checkpoint_good) begin
        read_owned <= 1'b1;
      end
      if (abort) begin
        read_next <= 3'd0;
      end else if (read_go) begin
        read_next <= read_next + 3'd1;
      end
    end
  end

  // Keep the job, which comes only in the cycle of its acceptance
  logic job_clock;

  mrg_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (rst | job_fire),
    .test_mode (test_mode),
    .gclk      (job_clock)
  );

  always_ff @(posedge job_clock) begin
    read_stream <= job_stream;
    read_context <= job_context;
    read_header <= job_header;
    read_words <= job_words;
    read_usable <= job_usable;
    read_origin <= job_origin;
  end

  // Count the streamed records of the job
  logic [2:0] stream_word;

  assign stream_word = job_fire ? 3'd0 : stream_count;

  always_ff @(posedge gclk) begin
    if (rst) begin
      stream_count <= 3'd0;
    end else if (stream_valid) begin
      stream_count <= stream_word + 3'd1;
    end else if (job_fire) begin
      stream_count <= 3'd0;
    end
  end

  // Read the records in the order C0, C1, B1, A1, B0, A0, B2
  // The reads of a job may start while the previous list waits for the port. If that list is still there
  // when the first list write is due, the job starts its reads again at once.
  logic [5:0]  read_word;
  logic        read_usable_bit;
  logic [6:0]  snap_rd_addr;
  logic [63:0] record;
  logic        write_enable;
  logic [6:0]  write_addr;

  always_comb begin
    read_word = '0;
    read_usable_bit = 1'b0;
    for (int k = 0; k < 7; k++) begin
      read_word = read_word | (read_words[6*k +: 6] & {6{read_next == 3'(k)}});
      read_usable_bit = read_usable_bit | (read_usable[k] & (read_next == 3'(k)));
    end
  end

  assign read_go = read_valid & ~(read_dead & ~read_owned) & (read_next != 3'd7) & (~read_stream | (read_next < stream_count));
  assign snap_rd_addr = read_stream ? {STREAM_AREA, read_next} : {read_context, read_word};

  // Streamed records come on the fill bus, which never carries a fill for the lane in the same cycle.
  assign write_enable = snap_wr_en | stream_valid;
  assign write_addr = stream_valid ? {STREAM_AREA, stream_word} : snap_wr_addr;

  mrg_sram_1r1w u_snapshot (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_addr),
    .wr_data (snap_wr_data),
    .rd_en   (read_go),
    .rd_addr (snap_rd_addr),
    .rd_data (record)
  );

  // Follow the reads to the record register
  logic       fetch_valid;
  logic [2:0] fetch_index;
  logic       fetch_usable;
  logic       take_valid;
  logic [2:0] take_index;
  logic       take_usable;

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      fetch_valid <= 1'b0;
      take_valid <= 1'b0;
    end else begin
      fetch_valid <= read_go;
      take_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_index <= read_next;
    fetch_usable <= read_usable_bit;
    take_index <= fetch_index;
    take_usable <= fetch_usable;
  end

  // Copy the configuration with C0. A new configuration is applied only after a cycle in which
  // scale_busy is low in every lane, so a job reads one configuration and one scale table.
  always_ff @(posedge gclk) begin
    if (rst || (fetch_valid && fetch_index == 3'd0)) begin
      slice_b <= cfg_slice_b;
      col_from_l0 <= cfg_col_from_l0;
      no_backward_pred <= cfg_no_backward_pred;
      num_ref <= (cfg_slice_b && (cfg_num_ref_l1 < cfg_num_ref_l0)) ? cfg_num_ref_l1 : cfg_num_ref_l0;
    end
  end

  // Claim the list register two cycles after C0
  // The first list write of a job comes at the earliest two cycles after its C0 arrives.
  logic [1:0] checkpoint_delay;
  logic       take;
  logic       take_c0;

  assign checkpoint_good = checkpoint_delay[1] & list_free & ~read_dead;
  assign checkpoint_bad = checkpoint_delay[1] & ~checkpoint_good;
  assign abort = checkpoint_bad | read_drop | kill_all;
  assign take = take_valid & ~checkpoint_bad;
  assign take_c0 = take & (take_index == 3'd0);

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      checkpoint_delay <= 2'b00;
    end else begin
      checkpoint_delay <= {checkpoint_delay[0], take_c0};
    end
  end

  // Decode the record in hand
  logic [6:0] step;
  logic       record_use;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      step[k] = take & (take_index == 3'(k));
    end
  end

  assign record_use = take_usable & (record[REC_DIR+1] | record[REC_DIR]);

  // Compare the record with the list and the two newest history entries
  // B1 always sits in entry 0 once added, and A1's motion in entry 0 or 1, so three comparators serve.
  logic        temporal_used;
  logic        temporal;
  logic        temporal_known;
  logic        first_added;
  logic        second_usable;
  logic        second_in_entry1;
  logic        same_entry0;
  logic        same_other;
  logic        same_history1;
  logic        same_second;
  logic [59:0] other;

  assign other = (take_index < 3'd4) ? history[0][59:0] : entry[1][59:0];
  assign same_entry0 = record[59:0] == entry[0][59:0];
  assign same_other = record[59:0] == other;
  assign same_history1 = record[59:0] == history[1][59:0];
  assign same_second = second_in_entry1 ? same_other : same_entry0;

  // Decide the spatial candidates
  logic [2:0] spatial;
  logic       add_b1;
  logic       add_a1;
  logic       add_b0;
  logic       add_a0;
  logic       add_b2;
  logic       add_spatial;

  assign add_b1 = step[2] & record_use;
  assign add_a1 = step[3] & record_use & ~(first_added & same_entry0);
  assign add_b0 = step[4] & record_use & ~(first_added & same_entry0);
  assign add_a0 = step[5] & record_use & ~(second_usable & same_second);
  assign add_b2 = step[6] & record_use & ~(second_usable & same_second) & ~(first_added & same_entry0) & (spatial != 3'd4);
  assign add_spatial = add_b1 | add_a1 | add_b0 | add_a0 | add_b2;

  // Choose the next history candidate
  // History goes into free write cycles in table order. H1 may go in before A1 is known, and A1 then
  // replaces it if the two match; H2 and later wait until A1 is known.
  logic [2:0] history_length;
  logic [2:0] history_next;
  logic       history_first_in;
  logic       skip_first;
  logic       skip_second;
  logic       decided_b1;
  logic       decided_a1;
  logic       known_b1;
  logic       known_a1;
  logic [2:0] history_pick;
  logic       history_found;
  logic [3:0] history_position;
  logic       history_ready;
  logic       history_insert;
  logic       delete_first;
  logic       own;
  logic       fixup;

  always_comb begin
    history_found = 1'b0;
    history_pick = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if ((3'(i) >= history_next) && (3'(i) < history_entries) && !((i == 0) && skip_first) && !((i == 1) && skip_second)) begin
        history_found = 1'b1;
        history_pick = 3'(i);
      end
    end
  end

  assign own = list_build | checkpoint_good;
  assign known_b1 = decided_b1 | step[2];
  assign known_a1 = decided_a1 | step[3];
  assign history_position = {1'b0, spatial} + {3'd0, temporal} + {1'b0, history_length};
  assign history_ready = own & temporal_known & history_found & (history_position < 4'd5) &
                         ((history_pick == 3'd0) ? known_b1 : known_a1);
  assign history_insert = history_ready & ~add_spatial;
  assign delete_first = add_a1 & same_other & history_first_in;

  // Track the list contents of the job
  always_ff @(posedge gclk) begin
    if (step[0]) begin
      temporal_used <= record_use;
      temporal <= record_use;
      temporal_known <= record_use;
      spatial <= 3'd0;
      history_length <= 3'd0;
      history_next <= 3'd0;
      history_first_in <= 1'b0;
      skip_first <= 1'b0;
      skip_second <= 1'b0;
      first_added <= 1'b0;
      second_usable <= 1'b0;
      second_in_entry1 <= 1'b0;
      decided_b1 <= 1'b0;
      decided_a1 <= 1'b0;
    end else begin
      if (step[1]) begin
        temporal_known <= 1'b1;
        temporal <= temporal_used | record_use;
      end
      if (step[2]) begin
        decided_b1 <= 1'b1;
        first_added <= record_use;
      end
      if (step[3]) begin
        decided_a1 <= 1'b1;
        second_usable <= record_use;
        second_in_entry1 <= add_a1 & first_added;
      end
      if (add_b1 || add_a1) begin
        skip_first <= skip_first | same_other;
        skip_second <= skip_second | same_history1;
      end
      if (add_spatial) begin
        spatial <= spatial + 3'd1;
      end
      if (history_insert) begin
        history_next <= history_pick + 3'd1;
        history_length <= history_length + 3'd1;
        if (history_pick == 3'd0) begin
          history_first_in <= 1'b1;
        end
      end
      if (delete_first) begin
        history_length <= history_length - 3'd1;
        history_first_in <= 1'b0;
      end
    end
  end

  // Scale the temporal candidate, one component per cycle
  // The components go in the order mv0x, mv0y, mv1x, mv1y of the target lists. The queue holds the raw
  // components still to launch and takes the scaled ones behind them, so that after the fourth result it
  // holds the first three.
  logic [12:0] queue [3];
  logic [3:0]  collocated_index [2];
  logic        launch_first;
  logic [1:0]  launch_next;
  logic        launch;
  logic [1:0]  launch_index;
  logic        record_list0;
  logic        record_list1;
  logic [12:0] component;
  logic [4:0]  factor_index;
  logic [12:0] factor;
  logic [12:0] temporal_component;

  assign record_list0 = collocated_list(record[REC_DIR +: 2], 1'b0, no_backward_pred, col_from_l0);
  assign record_list1 = collocated_list(record[REC_DIR +: 2], 1'b1, no_backward_pred, col_from_l0);
  assign launch_first = record_use & (step[0] | (step[1] & ~temporal_used));
  assign launch = launch_first | (launch_next != 2'd0);
  assign launch_index = launch_first ? 2'd0 : launch_next;

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      launch_next <= 2'd0;
    end else if (launch_first) begin
      launch_next <= 2'd1;
    end else if (launch_next != 2'd0) begin
      launch_next <= launch_next + 2'd1;
    end
  end

  // Flag the lane from its job's acceptance to its last factor lookup
  assign scale_busy = read_valid | fetch_valid | take_valid | (launch_next != 2'd0);

  // Shift the component queue every cycle
  // Each raw component leaves the queue head the cycle after it is launched, in time for the scaled ones.
  always_ff @(posedge gclk) begin
    if (launch_first) begin
      queue[0] <= record_list0 ? record[REC_MV1Y +: 13] : record[REC_MV0Y +: 13];
      queue[1] <= record_list1 ? record[REC_MV1X +: 13] : record[REC_MV0X +: 13];
      queue[2] <= record_list1 ? record[REC_MV1Y +: 13] : record[REC_MV0Y +: 13];
    end else begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
      queue[2] <= temporal_component;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch_first) begin
      collocated_index[0] <= {record_list0, record_list0 ? record[REC_REF1 +: 3] : record[REC_REF0 +: 3]};
      collocated_index[1] <= {record_list1, record_list1 ? record[REC_REF1 +: 3] : record[REC_REF0 +: 3]};
    end
  end

  assign component = launch_first ? (record_list0 ? record[REC_MV1X +: 13] : record[REC_MV0X +: 13]) : queue[0];

  always_comb begin
    case (launch_index)
      2'd0: factor_index = {1'b0, record_list0, record_list0 ? record[REC_REF1 +: 3] : record[REC_REF0 +: 3]};
      2'd1: factor_index = {1'b0, collocated_index[0]};
      default: factor_index = {1'b1, collocated_index[1]};
    endcase
  end

  // Look up the factor for list X, collocated list L and its reference, index X*16 + L*8 + r
  always_comb begin
    factor = cfg_scale[12:0];
    for (int i = 1; i < 32; i++) begin
      if (factor_index == 5'(i)) begin
        factor = cfg_scale[13*i +: 13];
      end
    end
  end

  // Recode the component to Booth digits
  logic [14:0] component_ext;
  logic        operand_valid;
  logic [1:0]  operand_index;
  logic [12:0] operand_factor;
  logic [6:0]  operand_one;
  logic [6:0]  operand_two;
  logic [6:0]  operand_negative;

  assign component_ext = {component[12], component, 1'b0};

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= launch;
    end
  end

  always_ff @(posedge gclk) begin
    operand_index <= launch_index;
    operand_factor <= factor;
    for (int i = 0; i < 7; i++) begin
      operand_one[i] <= component_ext[2*i+1] ^ component_ext[2*i];
      operand_two[i] <= (component_ext[2*i+2] & ~component_ext[2*i+1] & ~component_ext[2*i]) |
                        (~component_ext[2*i+2] & component_ext[2*i+1] & component_ext[2*i]);
      operand_negative[i] <= component_ext[2*i+2];
    end
  end

  // Reduce the partial products to two rows
  // Each row carries its sign bit inverted, and the constant row corrects that and adds the rounding term.
  logic [13:0] partial_signed [7];
  logic [25:0] partial_row [8];
  logic        product_sign;
  logic [51:0] reduce_a;
  logic [51:0] reduce_b;
  logic [51:0] reduce_c;
  logic [51:0] reduce_d;
  logic [51:0] reduce_e;
  logic [51:0] reduce_f;

  assign product_sign = operand_factor[12] ^ operand_negative[6];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      partial_signed[i] = (({14{operand_one[i]}} & {operand_factor[12], operand_factor}) |
                           ({14{operand_two[i]}} & {operand_factor, 1'b0})) ^ {14{operand_negative[i]}};
      partial_row[i] = {12'd0, ~partial_signed[i][13], partial_signed[i][12:0]} << (2 * i);
      if (i > 0) begin
        partial_row[i][2*i-2] = operand_negative[i-1];
      end
    end
    partial_row[7] = BOOTH_SIGN_CONSTANT | {13'd0, operand_negative[6], 4'd0, product_sign, {7{~product_sign}}};
  end

  assign reduce_a = carry_save(partial_row[0], partial_row[1], partial_row[2]);
  assign reduce_b = carry_save(partial_row[3], partial_row[4], partial_row[5]);
  assign reduce_c = carry_save(reduce_a[25:0], reduce_a[51:26], reduce_b[25:0]);
  assign reduce_d = carry_save(reduce_b[51:26], partial_row[6], partial_row[7]);
  assign reduce_e = carry_save(reduce_c[25:0], reduce_c[51:26], reduce_d[25:0]);
  assign reduce_f = carry_save(reduce_e[25:0], reduce_e[51:26], reduce_d[51:26]);

  // Register the two rows in full
  // The carry out of the eight dropped bits is left to the last stage, which has time for it.
  logic        product_valid;
  logic [1:0]  product_index;
  logic [25:0] product_sum;
  logic [25:0] product_carry;

  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge gclk) begin
    product_index <= operand_index;
    product_sum <= reduce_f[25:0];
    product_carry <= reduce_f[51:26];
  end

  // Add, scale by 1/256 and clip
  logic [17:0] scaled;
  logic [12:0] scaled_clipped;
  logic        temporal_write;
  logic [63:0] temporal_record;

  assign scaled = 18'((product_sum + product_carry) >> 8);

  always_comb begin
    scaled_clipped = scaled[12:0];
    if (!scaled[17] && (scaled[16:12] != 5'b00000)) begin
      scaled_clipped = 13'h0fff;
    end
    if (scaled[17] && (scaled[16:12] != 5'b11111)) begin
      scaled_clipped = 13'h1000;
    end
  end

  assign temporal_component = (product_index[1] && !slice_b) ? 13'd0 : scaled_clipped;

  // Write the temporal candidate whole with its last component
  assign temporal_write = product_valid & (product_index == 2'd3) & own;
  assign temporal_record = {4'd0, slice_b, 1'b1, 6'd0, temporal_component, queue[2], queue[1], queue[0]};

  // Finish the list the cycle after B2
  logic [3:0]  count;
  logic [3:0]  filled;
  logic [2:0]  pair_position;
  logic        pair_present;
  logic [3:0]  zero_start;
  logic [63:0] pair_record;

  assign count = history_position + {3'd0, history_ready};
  assign filled = (count > 4'd5) ? 4'd5 : count;
  assign pair_present = filled > 4'd1;
  assign pair_position = filled[2:0];
  assign zero_start = filled + {3'd0, pair_present};
  assign pair_record = pairwise(entry[0], entry[1]);

  // Select the candidate bus
  logic [63:0] history_record;
  logic [63:0] bus;

  always_comb begin
    history_record = history[0];
    for (int i = 1; i < 5; i++) begin
      if (history_pick == 3'(i)) begin
        history_record = history[i];
      end
    end
  end

  assign bus = add_spatial ? record : (history_ready ? history_record : pair_record);

  // Write the entries
  // A candidate goes in at its position and moves the entries above it up by one; an A1 that replaces H1
  // moves only the entries up to H1. The temporal candidate goes into the entry after the spatial ones.
  // The decision to add a spatial candidate comes late, so it selects last.
  logic [11:0] pattern [6];
  logic [4:0]  write_bus;
  logic [4:0]  write_shift;
  logic [4:0]  write_temporal;
  logic [4:0]  write_zero;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      logic [2:0] zero_index;
      logic [2:0] zero_ref;
      zero_index = 3'(4'(p) - zero_start);
      zero_ref = ({1'b0, zero_index} < num_ref) ? zero_index : 3'd0;
      pattern[p] = {4'd0, slice_b, 1'b1, {3{slice_b}} & zero_ref, zero_ref};
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      logic at_spatial;
      logic above_spatial;
      logic above_temporal;
      at_spatial = spatial == 3'(p);
      above_spatial = 3'(p) > spatial;
      above_temporal = 4'(p) > {1'b0, spatial} + {3'd0, temporal};
      write_bus[p] = own & (add_spatial ? at_spatial :
                                          ((history_ready & (history_position == 4'(p))) |
                                           (fixup & pair_present & (pair_position == 3'(p)))));
      write_shift[p] = own & add_spatial & above_spatial & ~(delete_first & above_temporal);
      write_temporal[p] = temporal_write & (add_spatial ? (spatial == 3'(p - 1)) : at_spatial);
      write_zero[p] = fixup & (4'(p) >= zero_start);
    end
  end

  // Load each entry through a clock gate that opens while a list is built, and hold it otherwise.
  // The write flags come from the pruning compares, too late for a gate's enable, so they only
  // select the data.
  logic entries_open;

  assign entries_open = rst | own | fixup;

  for (genvar p = 0; p < 5; p++) begin : gen_entry_write
    logic        entry_clock;
    logic        take_previous;
    logic        entry_load;
    logic [63:0] held_n;

    assign take_previous = write_shift[p] & ~write_temporal[p];
    assign entry_load = rst | write_bus[p] | write_shift[p] | write_temporal[p] | write_zero[p];

    mrg_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entries_open),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (entry_load) begin
        held_n[51:0] <= ~(({52{write_bus[p]}} & bus[51:0]) |
                          ({52{take_previous}} & entry[(p > 0) ? p - 1 : 0][51:0]) |
                          ({52{write_temporal[p]}} & temporal_record[51:0]));
        held_n[REC_UPPER +: 12] <= ~(({12{write_bus[p]}} & bus[REC_UPPER +: 12]) |
                                     ({12{take_previous}} & entry[(p > 0) ? p - 1 : 0][REC_UPPER +: 12]) |
                                     ({12{write_temporal[p]}} & temporal_record[REC_UPPER +: 12]) |
                                     ({12{write_zero[p]}} & pattern[p]));
      end
    end

    assign list_held_n[32 + 64*p +: 64] = held_n;
  end

  // Write the last entry and the header
  logic        last_clock;
  logic        header_clock;
  logic [63:0] last_held_n;
  logic [31:0] header_held_n;

  mrg_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (rst | fixup),
    .test_mode (test_mode),
    .gclk      (last_clock)
  );

  mrg_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (rst | checkpoint_good),
    .test_mode (test_mode),
    .gclk      (header_clock)
  );

  always_ff @(posedge last_clock) begin
    last_held_n <= ~((filled == 4'd5) ? pair_record : {pattern[5], 52'd0});
  end

  always_ff @(posedge header_clock) begin
    header_held_n <= ~read_header;
    list_origin <= read_origin;
  end

  assign list_held_n[32 + 64*5 +: 64] = last_held_n;
  assign list_held_n[31:0] = header_held_n;

  // Offer the list once complete
  always_ff @(posedge gclk) begin
    if (rst) begin
      list_build <= 1'b0;
      list_valid <= 1'b0;
      list_dead <= 1'b0;
      fixup <= 1'b0;
    end else begin
      fixup <= step[6] & ~kill_all;
      if (kill_all) begin
        list_build <= 1'b0;
        list_valid <= 1'b0;
      end else if (checkpoint_good) begin
        list_build <= 1'b1;
        list_dead <= killed(read_header[19:10], kill_valid, kill_slot, kill_all);
      end else if (fixup) begin
        list_build <= 1'b0;
        list_valid <= ~list_dead & ~list_killed;
      end else begin
        list_dead <= list_dead | list_killed;
        if (list_ready || list_killed) begin
          list_valid <= 1'b0;
        end
      end
    end
  end

  // Tell the port a cycle ahead, so that it can choose the lane from registers
  assign list_next = (fixup & ~list_dead) | list_valid;

  // Keep the clock running while anything is in flight
  assign lane_busy = read_valid | fetch_valid | take_valid | (|checkpoint_delay) | (launch_next != 2'd0) |
                     operand_valid | product_valid | fixup | list_build | list_valid;

endmodule
