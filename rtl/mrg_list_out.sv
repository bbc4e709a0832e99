// List output ports

module mrg_list_out #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_open,
  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_next,
  output logic [LANES-1:0]     lane_ready,
  input  logic [LANES*416-1:0] lane_data,
  input  logic [LANES*10-1:0]  lane_origin,
  input  logic [1:0]           kill_valid,
  input  logic [19:0]          kill_slot,
  input  logic                 kill_all,
  input  logic                 cmt_valid,
  input  logic                 cmt_accept,
  input  logic [27:0]          cmt_data,
  output logic                 lst0_valid,
  input  logic                 lst0_ready,
  output logic [415:0]         lst0_data,
  output logic                 lst1_valid,
  input  logic                 lst1_ready,
  output logic [415:0]         lst1_data,
  output logic [1:0]           taken_valid,
  output logic [19:0]          taken_slot,
  output logic [3:0]           taken_seq,
  output logic [1:0]           list_pulse,
  output logic [1:0]           rebuild_pulse
);

  localparam int HALF = LANES / 2;
  localparam int HDR_SLOT = 10;
  localparam int HDR_REBUILT = 28;
  localparam int HDR_SEQ = 29;
  localparam int WINDOW = 4;
  localparam int AGE_LIMIT = 8;

  localparam logic [1:0] KIND_CU = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_CTU_END = 2'd2;

  // Grant the first request at or after the turn, rebuilt lists first
  function automatic logic [HALF-1:0] arbitrate(
    input logic [HALF-1:0] request,
    input logic [HALF-1:0] rebuilt,
    input logic [HALF-1:0] turn
  );
    logic [HALF-1:0] preferred;
    logic [HALF-1:0] pool;
    logic [HALF-1:0] grant;
    logic            found;
    preferred = (|(request & rebuilt)) ? (request & rebuilt) : request;
    pool = (|(preferred & turn)) ? (preferred & turn) : preferred;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < HALF; i++) begin
      if (pool[i] && !found) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  // Move the turn past a granted lane
  function automatic logic [HALF-1:0] turn_after(input logic [HALF-1:0] grant);
    logic [HALF-1:0] turn;
    logic            passed;
    passed = 1'b0;
    for (int i = 0; i < HALF; i++) begin
      turn[i] = passed;
      passed = passed | grant[i];
    end
    return turn;
  endfunction

  // Test a position against a rectangle, all in 4-sample units
  // The rectangle may come late from the commit port, so each possible size is compared with the
  // position first and the size only selects a result.
  function automatic logic in_range(
    input logic [4:0] position,
    input logic [4:0] start,
    input logic [2:0] size_log
  );
    logic [5:0] reach;
    logic       reached;
    for (int k = 0; k < 6; k++) begin
      reach[k] = ({1'b0, position} < 6'(1 << k)) || (start > position - 5'(1 << k));
    end
    reached = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (size_log == 3'(k)) begin
        reached = reach[k];
      end
    end
    return (start <= position) & reached;
  endfunction

  // Test an origin against a CU rectangle {lh, lw, y, x}
  function automatic logic covers(
    input logic [15:0] rect,
    input logic [9:0]  origin
  );
    return in_range(origin[4:0], rect[4:0], rect[12:10]) & in_range(origin[9:5], rect[9:5], rect[15:13]);
  endfunction

  // Decide whether a commit beat ends the hypothesis of a list
  function automatic logic ends_list(
    input logic [27:0] beat,
    input logic [9:0]  slot,
    input logic [9:0]  origin
  );
    logic named;
    logic covered;
    named = ((beat[1:0] == KIND_CU) || (beat[1:0] == KIND_RELEASE)) && (beat[11:2] == slot);
    covered = (beat[1:0] == KIND_CU) && covers(beat[27:12], origin);
    return (beat[1:0] == KIND_CTU_END) | named | covered;
  endfunction

  // Match the scheduler's kill events against a slot
  function automatic logic killed(input logic [9:0] slot);
    return kill_all | (kill_valid[0] & (kill_slot[9:0] == slot)) | (kill_valid[1] & (kill_slot[19:10] == slot));
  endfunction

  // Keep the beat of the previous edge
  // The scheduler's kills for a beat leave its flops one edge or more after the beat, so a list that
  // reaches a port register at the next edge is compared with the beat itself.
  logic        beat_now;
  logic        beat_last;
  logic [27:0] beat_last_data;

  assign beat_now = cmt_valid & cmt_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_last <= 1'b0;
    end else begin
      beat_last <= beat_now;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_data <= cmt_data;
  end

  // Keep older CU rectangles until the scheduler's kills have caught up
  // Losers are killed two a cycle behind the winner, and a cycle with at most one kill event shows
  // that all losers of the beats up to the previous edge have been sent. The ports hold back when the
  // window overflows or ages, so that a later hypothesis inside an old rectangle keeps its list.
  logic              window_valid [WINDOW];
  logic [15:0]       window_rect [WINDOW];
  logic              window_overflow;
  logic [3:0]        window_age;
  logic              window_any;
  logic              window_retire;
  logic              window_add;
  logic              hold_back;

  assign window_retire = ~kill_valid[1] | kill_all;
  assign window_add = beat_last & (beat_last_data[1:0] == KIND_CU);

  always_comb begin
    window_any = window_overflow;
    for (int w = 0; w < WINDOW; w++) begin
      window_any = window_any | window_valid[w];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || window_retire) begin
      for (int w = 0; w < WINDOW; w++) begin
        window_valid[w] <= (w == 0) && !rst && window_add;
      end
      window_overflow <= 1'b0;
    end else if (window_add) begin
      logic placed;
      placed = 1'b0;
      for (int w = 0; w < WINDOW; w++) begin
        if (!window_valid[w] && !placed) begin
          window_valid[w] <= 1'b1;
          placed = 1'b1;
        end
      end
      if (!placed) begin
        window_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic placed;
    placed = 1'b0;
    for (int w = 0; w < WINDOW; w++) begin
      if ((window_retire ? (w == 0) : !window_valid[w]) && !placed) begin
        window_rect[w] <= beat_last_data[27:12];
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || window_retire) begin
      window_age <= 4'd0;
    end else if (window_any && window_age != 4'(AGE_LIMIT)) begin
      window_age <= window_age + 4'd1;
    end
  end

  assign hold_back = window_overflow | (window_age == 4'(AGE_LIMIT));

  logic [1:0]   port_ready;
  logic [1:0]   port_valid;
  logic [415:0] port_data [2];

  assign port_ready = {lst1_ready, lst0_ready};

  for (genvar p = 0; p < 2; p++) begin : gen_port
    logic [HALF-1:0] valid;
    logic [HALF-1:0] upcoming;
    logic [HALF-1:0] rebuilt;
    logic [HALF-1:0] grant;
    logic [HALF-1:0] turn;
    logic [HALF-1:0] turn_taken;
    logic            accept;
    logic            arrive;
    logic [415:0]    chosen;
    logic [9:0]      chosen_origin;
    logic            skid_valid;
    logic            skid_list;
    logic            skid_ended;
    logic [415:0]    skid_data;
    logic [9:0]      skid_origin;
    logic            held;
    logic            held_list;
    logic            held_ended;
    logic [415:0]    held_n;
    logic            load;
    logic            move;
    logic            source_valid;
    logic [9:0]      source_slot;
    logic [1:0]      source_seq;
    logic [9:0]      source_origin;
    logic            source_killed;
    logic            source_ended_now;
    logic            source_ended_before;
    logic            taken_sure;
    logic            taken_unless_beat;
    logic [9:0]      taken_origin;

    always_comb begin
      for (int j = 0; j < HALF; j++) begin
        valid[j] = lane_valid[p*HALF + j];
        upcoming[j] = lane_next[p*HALF + j];
        rebuilt[j] = lane_data[(p*HALF + j)*416 + HDR_REBUILT];
      end
    end

    // Take the lane chosen in the previous cycle while the skid register is free
    // The choice is made a cycle ahead from the lanes' next state, so that the 416-bit select starts
    // from a register. A list killed meanwhile costs one idle cycle.
    assign accept = ~skid_valid & ~hold_back;
    assign arrive = accept & (|(grant & valid));
    assign turn_taken = turn_after(grant);

    for (genvar j = 0; j < HALF; j++) begin : gen_ready
      assign lane_ready[p*HALF + j] = grant[j] & accept;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        grant <= '0;
        turn <= '0;
      end else if (arrive) begin
        grant <= arbitrate(upcoming & ~grant, rebuilt, turn_taken);
        turn <= turn_taken;
      end else begin
        grant <= arbitrate(upcoming, rebuilt, turn);
      end
    end

    always_comb begin
      chosen = '0;
      chosen_origin = '0;
      for (int j = 0; j < HALF; j++) begin
        chosen = chosen | ({416{grant[j]}} & lane_data[(p*HALF + j)*416 +: 416]);
        chosen_origin = chosen_origin | ({10{grant[j]}} & lane_origin[(p*HALF + j)*10 +: 10]);
      end
    end

    // Take the list in the skid register, or else the arriving one
    assign source_valid = skid_valid | arrive;
    assign source_slot = skid_valid ? skid_data[HDR_SLOT +: 10] : chosen[HDR_SLOT +: 10];
    assign source_seq = skid_valid ? skid_data[HDR_SEQ +: 2] : chosen[HDR_SEQ +: 2];
    assign source_origin = skid_valid ? skid_origin : chosen_origin;

    // Check it against the kills and the beats before it moves on
    // Only the valid bits depend on the commit port, which arrives late in the cycle.
    assign source_killed = killed(source_slot);

    always_comb begin
      source_ended_before = beat_last & ends_list(beat_last_data, source_slot, source_origin);
      for (int w = 0; w < WINDOW; w++) begin
        source_ended_before = source_ended_before | (window_valid[w] & covers(window_rect[w], source_origin));
      end
    end

    assign source_ended_now = beat_now & ends_list(cmt_data, source_slot, source_origin);

    // Fill the skid register from the lanes while it is free
    always_ff @(posedge clk) begin
      if (~skid_valid) begin
        skid_data <= chosen;
        skid_origin <= chosen_origin;
      end
    end

    // Load the port register when it is empty or taken
    assign load = ~held | port_ready[p];
    assign move = load & ~hold_back;

    // Keep the verdict of the beat at this edge in flops of their own, so that the commit port
    // reaches the two registers through its compare alone. A list that it ends counts as absent.
    always_ff @(posedge clk) begin
      if (rst) begin
        held_list <= 1'b0;
        held_ended <= 1'b0;
        skid_list <= 1'b0;
        skid_ended <= 1'b0;
      end else begin
        if (load) begin
          held_list <= source_valid & ~source_killed & ~source_ended_before & ~hold_back;
          held_ended <= source_ended_now;
        end
        skid_list <= source_valid & ~source_killed & ~source_ended_before & ~move;
        skid_ended <= source_ended_now;
      end
    end

    assign held = held_list & ~held_ended;
    assign skid_valid = skid_list & ~skid_ended;

    // Hold the port register inverted, so that the port needs no inverters
    always_ff @(posedge clk) begin
      if (load) begin
        held_n <= ~(skid_valid ? skid_data : chosen);
      end
    end

    // Report each list that leaves, delivered or ended, to the lists-in-flight table
    // A killed list is left out, because the kill frees its entries already. A list that stays only
    // for want of the beat at the same edge is matched against that beat a cycle later, from the
    // registered beat, so that the commit port does not reach these flops.
    always_ff @(posedge clk) begin
      if (rst) begin
        taken_sure <= 1'b0;
        taken_unless_beat <= 1'b0;
      end else begin
        taken_sure <= source_valid & ~source_killed & (move | source_ended_before);
        taken_unless_beat <= source_valid & ~source_killed & ~move & ~source_ended_before;
      end
    end

    always_ff @(posedge clk) begin
      taken_slot[10*p +: 10] <= source_slot;
      taken_seq[2*p +: 2] <= source_seq;
      taken_origin <= source_origin;
    end

    assign taken_valid[p] = taken_sure | (taken_unless_beat & beat_last & ends_list(beat_last_data, taken_slot[10*p +: 10], taken_origin));

    // Count lists handed over at this port
    always_ff @(posedge clk) begin
      if (rst) begin
        list_pulse[p] <= 1'b0;
        rebuild_pulse[p] <= 1'b0;
      end else begin
        list_pulse[p] <= held & port_ready[p];
        rebuild_pulse[p] <= held & port_ready[p] & ~held_n[HDR_REBUILT];
      end
    end

    // Close the port from the reset pin. The port register still follows rst, so a list can leave
    // it unseen before rst rises, and the reset drops every list in flight anyway.
    assign port_valid[p] = held & port_open;
    assign port_data[p] = ~held_n;
  end

  assign lst0_valid = port_valid[0];
  assign lst0_data = port_data[0];
  assign lst1_valid = port_valid[1];
  assign lst1_data = port_data[1];

endmodule
