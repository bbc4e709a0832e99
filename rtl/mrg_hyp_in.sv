// Hypothesis intake

module mrg_hyp_in (
  input  logic           clk,
  input  logic           rst,
  input  logic           port_open,
  input  logic           hyp0_valid,
  output logic           hyp0_ready,
  input  logic [47:0]    hyp0_data,
  input  logic           hyp1_valid,
  output logic           hyp1_ready,
  input  logic [47:0]    hyp1_data,
  input  logic           take_commit,
  input  logic           take_cu,
  input  logic [9:0]     beat_serial,
  input  logic [9:0]     beat_serial_more,
  input  logic           take_ctu_end,
  input  logic           ctu_end,
  input  logic           search_start,
  input  logic           search_skip,
  output logic [5:0]     eval_valid,
  output logic [95:0]    eval_geometry,
  output logic [29:0]    eval_first_beat,
  input  logic           eval_done,
  input  logic [5:0]     eval_loser,
  input  logic [5:0]     eval_dependant,
  output logic [23:0]    query_region,
  input  logic [63:0]    query_live,
  output logic [19:0]    verify_slot,
  input  logic [1:0]     verify_busy,
  output logic [1:0]     alloc_valid,
  output logic [19:0]    alloc_slot,
  output logic [1:0]     alloc_pend,
  output logic [1:0]     alloc_large,
  output logic [7:0]     alloc_reach,
  output logic [1:0]     alloc_partial,
  output logic [3:0]     desc_wr_valid,
  output logic [3:0]     desc_wr_old,
  output logic [31:0]    desc_wr_addr,
  output logic [255:0]   desc_wr_data,
  input  logic [3:0]     desc_wr_grant
);

  localparam int DEPTH = 3;

  // Request needs a streamed job: larger than a region side, or crossing a region edge
  function automatic logic is_large(
    input logic [1:0] x_low,
    input logic [1:0] y_low,
    input logic [2:0] lw,
    input logic [2:0] lh
  );
    logic [3:0] x_reach;
    logic [3:0] y_reach;
    x_reach = {2'b00, x_low} + (4'd1 << lw[1:0]);
    y_reach = {2'b00, y_low} + (4'd1 << lh[1:0]);
    return (lw > 3'd2) | (lh > 3'd2) | (x_reach > 4'd4) | (y_reach > 4'd4);
  endfunction

  // A request accepted before the commit whose search starts now (its number is behind the search
  // count) is evaluated against that commit; a request accepted after it is not
  function automatic logic behind(input logic [7:0] number, input logic [7:0] started);
    logic [7:0] difference;
    difference = started - number;
    return (difference != 8'd0) & ~difference[7];
  endfunction

  // How far a CU reaches past its region along one axis: {crosses the far edge, reaches it}
  function automatic logic [1:0] reach(
    input logic [1:0] low,
    input logic [2:0] l
  );
    logic [3:0] far;
    far = {2'b00, low} + (4'd1 << l[1:0]);
    return {(l > 3'd2) | (far > 4'd4), (l > 3'd2) | (far >= 4'd4)};
  endfunction

  // Commit and CTU numbering
  logic [7:0] commits_taken;
  logic [9:0] stamp_next;
  logic [7:0] commits_taken_next;
  logic [7:0] searches_started;
  logic [7:0] searches_started_next;
  logic [1:0] ctu_taken;
  logic [1:0] ctu_taken_next;
  logic [1:0] ctu_flushed;
  logic [1:0] ctu_flushed_next;

  // The commit port's transfer arrives late, so it only selects between two counts. Each count
  // keeps its successor in flops of its own, because a select between a count and its increment
  // is otherwise built as a sum with the transfer as the carry in.
  logic [7:0] commits_taken_more;
  logic [1:0] ctu_taken_more;

  assign commits_taken_next = take_commit ? commits_taken_more : commits_taken;
  assign stamp_next = take_cu ? beat_serial_more : beat_serial;
  assign ctu_taken_next = take_ctu_end ? ctu_taken_more : ctu_taken;
  assign searches_started_next = searches_started + {7'd0, search_start | search_skip};
  assign ctu_flushed_next = ctu_flushed + {1'b0, ctu_end};

  // CU beats of the open commit; a request may lose only to the beats accepted after it. The
  // count stops at 16, where the rectangle store ends, and its successor is held in flops too.
  logic [4:0] beats_open;
  logic [4:0] beats_more;
  logic [4:0] beats_open_next;

  assign beats_open_next = take_commit ? 5'd0 : (take_cu ? beats_more : beats_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      commits_taken_more <= 8'd1;
      ctu_taken_more <= 2'd1;
      beats_more <= 5'd1;
    end else begin
      if (take_commit) begin
        commits_taken_more <= commits_taken + 8'd2;
        beats_more <= 5'd1;
      end else if (take_cu) begin
        beats_more <= (beats_open >= 5'd15) ? 5'd16 : beats_open + 5'd2;
      end
      if (take_ctu_end) begin
        ctu_taken_more <= ctu_taken + 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commits_taken <= 8'd0;
      searches_started <= 8'd0;
      ctu_taken <= 2'd0;
      ctu_flushed <= 2'd0;
      beats_open <= 5'd0;
    end else begin
      commits_taken <= commits_taken_next;
      searches_started <= searches_started_next;
      ctu_taken <= ctu_taken_next;
      ctu_flushed <= ctu_flushed_next;
      beats_open <= beats_open_next;
    end
  end

  // A request taken in the cycle of a CTU end is dropped when it belongs to the CTU that ends. Both
  // counts are compared ahead, so the commit port's transfer only selects.
  logic port_ctu_lost;

  assign port_ctu_lost = ctu_end & ((take_ctu_end & (ctu_taken_more != ctu_flushed_next)) |
                                    (~take_ctu_end & (ctu_taken != ctu_flushed_next)));

  // Request queues, entry 0 is the oldest
  logic        port_valid [2];
  logic [36:0] port_data [2];
  logic        port_take [2];
  logic        ready_reg [2];

  logic [36:0] entry_data [2][DEPTH];
  logic [7:0]  entry_commit [2][DEPTH];
  logic [9:0]  entry_stamp [2][DEPTH];
  logic [4:0]  entry_first [2][DEPTH];
  logic [1:0]  entry_ctu [2][DEPTH];
  logic        entry_dependant [2][DEPTH];
  logic [1:0]  entry_extra [2][DEPTH];
  logic        entry_loser [2][DEPTH];
  logic        entry_eval [2][DEPTH];
  logic [1:0]  entry_count [2];
  logic [1:0]  count_next [2];
  logic        head_pop [2];
  logic        head_drop [2];

  assign port_valid[0] = hyp0_valid;
  assign port_valid[1] = hyp1_valid;
  assign port_data[0] = hyp0_data[36:0];
  assign port_data[1] = hyp1_data[36:0];
  // Close the ports from the reset pin. The queues go on by rst, which rises two or three edges
  // later, and a request that they take meanwhile is cleared by it.
  assign hyp0_ready = ready_reg[0] & port_open;
  assign hyp1_ready = ready_reg[1] & port_open;

  // Pick stage: a free slot is chosen for the head and checked and taken one cycle later.
  // While the head holds a pick, the next request is picked for, assuming the head is taken.
  logic        pick_valid [2];
  logic [3:0]  pick_index [2];
  logic [15:0] exclude [2];
  logic        pick_next [2];
  logic [5:0]  next_region [2];
  logic [5:0]  query_copy [2][2];
  logic        found [2];
  logic [3:0]  found_index [2];

  // Allocation checks
  logic [5:0]  head_region [2];
  logic        head_large [2];
  logic        head_allowed [2];
  logic        head_frozen [2];
  logic        bank_free [2];
  logic        slot_clash [2];
  logic        slot_failed [2];
  logic        take_slot [2];
  logic [1:0]  pick_bank [2];

  // Descriptor write places
  logic        place_valid [4];
  logic        place_old [4];
  logic [7:0]  place_addr [4];
  logic [63:0] place_data [4];

  for (genvar p = 0; p < 2; p++) begin : gen_port
    logic [2:0] waiting;

    assign port_take[p] = port_valid[p] & ready_reg[p] & ~rst;
    assign head_region[p] = {entry_data[p][0][19:17], entry_data[p][0][14:12]};
    assign head_large[p] = is_large(entry_data[p][0][11:10], entry_data[p][0][16:15], entry_data[p][0][22:20], entry_data[p][0][25:23]);
    assign pick_bank[p] = pick_index[p][1:0];

    // Entries keep their places while the evaluators look at them
    for (genvar e = 0; e < DEPTH; e++) begin : gen_waiting
      assign waiting[e] = entry_eval[p][e];
    end
    assign head_frozen[p] = search_start | (|waiting);

    // Requests of the next CTU wait for the flush; those after a commit wait for its search
    assign head_allowed[p] = (entry_count[p] != 2'd0) & ~head_frozen[p] & ~entry_loser[p][0] &
                             (entry_ctu[p][0] == ctu_flushed) & (entry_commit[p][0] == searches_started);

    assign bank_free[p] = ~place_valid[pick_bank[p]];
    assign slot_failed[p] = verify_busy[p] | ~bank_free[p] | slot_clash[p];
    assign take_slot[p] = pick_valid[p] & head_allowed[p] & ~slot_failed[p];
    assign head_drop[p] = (entry_count[p] != 2'd0) & entry_loser[p][0] & ~head_frozen[p];
    assign head_pop[p] = take_slot[p] | head_drop[p];
    assign count_next[p] = entry_count[p] + {1'b0, port_take[p]} - {1'b0, head_pop[p]};

    assign verify_slot[10*p +: 10] = {head_region[p], pick_index[p]};

    // Query the regions of the head and of the next request
    assign pick_next[p] = pick_valid[p] & (entry_count[p] > 2'd1);
    assign next_region[p] = {entry_data[p][1][19:17], entry_data[p][1][14:12]};
    assign query_region[12*p +: 6] = query_copy[p][0];
    assign query_region[12*p+6 +: 6] = query_copy[p][1];
  end

  // Port 1 gives way to port 0 on a bank or a slot
  assign slot_clash[0] = 1'b0;
  assign slot_clash[1] = take_slot[0] & ((pick_bank[0] == pick_bank[1]) |
                         ((head_region[0] == head_region[1]) & (pick_index[0] == pick_index[1])));

  // Lowest free slot of a mask
  function automatic logic [4:0] first_free(input logic [15:0] mask);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        result = {1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

  // Banks whose places the picks under check fill in this cycle. A pick is checked one cycle
  // later, when such a place still waits for its write, so new picks avoid these banks. Own picks
  // count only when the next request is picked for, since a head that stays takes no place.
  logic [3:0] pick_banks [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick_banks[p] = pick_valid[p] ? (4'd1 << pick_index[p][1:0]) : 4'd0;
    end
  end

  // Free slots for the head (case 0) and for the next request (case 1): not live, not excluded,
  // not picked by either port, not in a bank being filled. Both cases are formed from flops and
  // searched side by side, and pick_next only chooses between their results.
  logic [15:0] free_base [2][2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        logic [5:0]  region;
        logic [15:0] avoid;
        region = (c == 0) ? head_region[p] : next_region[p];
        avoid = {4{pick_banks[1 - p]}} | ((c == 0) ? exclude[p] : {4{pick_banks[p]}});
        free_base[p][c] = ~query_live[16*(2*p + c) +: 16] & ~avoid;
        for (int q = 0; q < 2; q++) begin
          if (pick_valid[q] && head_region[q] == region) begin
            free_base[p][c][pick_index[q]] = 1'b0;
          end
        end
      end
    end
  end

  logic [4:0] first_case [2];
  logic [4:0] second_case [2];
  logic [4:0] second_case_without [2][4];
  logic [4:0] second_any;
  logic [4:0] second_without [4];
  logic [4:0] second_after [2];
  logic [4:0] first_pick;
  logic [4:0] second_pick;

  // Pick for port 1 once per bank that port 0's pick can take, and select by that bank, so that
  // the two priority searches run side by side
  for (genvar c = 0; c < 2; c++) begin : gen_case
    assign first_case[c] = first_free(free_base[0][c]);
    assign second_case[c] = first_free(free_base[1][c]);
    for (genvar b = 0; b < 4; b++) begin : gen_without
      assign second_case_without[c][b] = first_free(free_base[1][c] & ~{4{4'(4'd1 << b)}});
    end
  end

  // Choose port 1's own case
  assign second_any = pick_next[1] ? second_case[1] : second_case[0];
  for (genvar b = 0; b < 4; b++) begin : gen_second
    assign second_without[b] = pick_next[1] ? second_case_without[1][b] : second_case_without[0][b];
  end

  // Select port 1's pick by the bank of either case of port 0, then both ports by port 0's case
  for (genvar c = 0; c < 2; c++) begin : gen_after
    assign second_after[c] = ((entry_count[0] != 2'd0) & first_case[c][4]) ? second_without[first_case[c][1:0]] : second_any;
  end
  assign first_pick = pick_next[0] ? first_case[1] : first_case[0];
  assign second_pick = pick_next[0] ? second_after[1] : second_after[0];
  assign found[0] = first_pick[4];
  assign found_index[0] = first_pick[3:0];
  assign found[1] = second_pick[4];
  assign found_index[1] = second_pick[3:0];

  // Pick registers; a slot that failed its check is excluded for the head
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || ctu_end) begin
        pick_valid[p] <= 1'b0;
        exclude[p] <= 16'd0;
      end else begin
        if (head_pop[p]) begin
          exclude[p] <= 16'd0;
        end else if (pick_valid[p] && head_allowed[p] && slot_failed[p]) begin
          exclude[p][pick_index[p]] <= 1'b1;
        end else if (!pick_next[p] && !found[p]) begin
          exclude[p] <= 16'd0;
        end
        if (head_pop[p]) begin
          pick_valid[p] <= found[p] & pick_next[p];
        end else if (pick_next[p]) begin
          pick_valid[p] <= 1'b0;
        end else begin
          pick_valid[p] <= found[p] & (entry_count[p] != 2'd0);
        end
        pick_index[p] <= found_index[p];
      end
    end
  end

  // Queue contents
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        entry_count[p] <= 2'd0;
        ready_reg[p] <= 1'b0;
      end else begin
        entry_count[p] <= count_next[p];
        ready_reg[p] <= count_next[p] != 2'(DEPTH);
      end
    end
  end

  // Queue entry; each place is brought up to date where it stands, and the late head pop then
  // only chooses between the place, the one behind it and the port
  typedef struct packed {
    logic [36:0] data;
    logic [7:0]  commit;
    logic [9:0]  stamp;
    logic [4:0]  first;
    logic [1:0]  ctu;
    logic        dependant;
    logic [1:0]  extra;
    logic        loser;
    logic        eval;
  } entry_t;

  entry_t kept [2][DEPTH];
  entry_t arrival [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < DEPTH; s++) begin
        entry_t now;
        now.data = entry_data[p][s];
        now.commit = entry_commit[p][s];
        now.stamp = entry_stamp[p][s];
        now.first = entry_first[p][s];
        now.ctu = entry_ctu[p][s];
        now.dependant = entry_dependant[p][s];
        now.extra = entry_extra[p][s];
        now.loser = entry_loser[p][s];
        now.eval = entry_eval[p][s];
        if (s < int'(entry_count[p])) begin
          // Search start: older requests go to the evaluators
          if (search_start && behind(now.commit, searches_started_next)) begin
            now.eval = 1'b1;
          end
          // Evaluation results
          if (eval_done && now.eval) begin
            now.eval = 1'b0;
            now.loser = now.loser | eval_loser[3*p + s];
            // Count each dependence after the first in the build sequence of the first list
            if (now.dependant && eval_dependant[3*p + s]) begin
              now.extra = now.extra + 2'd1;
            end
            now.dependant = now.dependant | eval_dependant[3*p + s];
            now.commit = searches_started;
            now.first = 5'd0;
          end
        end
        // A CTU end drops the requests of the CTU that ends
        if (ctu_end && now.ctu != ctu_flushed_next) begin
          now.loser = 1'b1;
          now.eval = 1'b0;
        end
        // Places beyond the count hold old flags, so a reset clears the evaluation flags too
        if (ctu_end || rst) begin
          now.eval = 1'b0;
        end
        kept[p][s] = now;
      end

      // Form the request at the port
      arrival[p].data = port_data[p];
      arrival[p].commit = commits_taken_next;
      arrival[p].stamp = stamp_next;
      arrival[p].first = beats_open_next;
      arrival[p].ctu = ctu_taken_next;
      arrival[p].dependant = 1'b0;
      arrival[p].extra = 2'd0;
      arrival[p].loser = port_ctu_lost;
      arrival[p].eval = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_t stay;
        entry_t shift;
        entry_t chosen;
        stay = (port_take[p] && e == int'(entry_count[p])) ? arrival[p] : kept[p][e];
        if (e + 1 < DEPTH && !(port_take[p] && e + 1 == int'(entry_count[p]))) begin
          shift = kept[p][(e + 1 < DEPTH) ? e + 1 : e];
        end else begin
          shift = arrival[p];
        end
        chosen = head_pop[p] ? shift : stay;
        entry_data[p][e] <= chosen.data;
        entry_commit[p][e] <= chosen.commit;
        entry_stamp[p][e] <= chosen.stamp;
        entry_first[p][e] <= chosen.first;
        entry_ctu[p][e] <= chosen.ctu;
        entry_dependant[p][e] <= chosen.dependant;
        entry_extra[p][e] <= chosen.extra;
        entry_loser[p][e] <= chosen.loser;
        entry_eval[p][e] <= chosen.eval;
        // Copy the queried regions into flops of their own, which drive only the distant lookup
        if (e < 2) begin
          query_copy[p][e] <= {chosen.data[19:17], chosen.data[14:12]};
        end
      end
    end
  end

  // Requests shown to the evaluators at a search start
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        eval_valid[3*p + e] = search_start & (e < int'(entry_count[p])) & behind(entry_commit[p][e], searches_started_next) & ~entry_loser[p][e];
        eval_geometry[16*(3*p + e) +: 16] = {entry_data[p][e][25:20], entry_data[p][e][19:15], entry_data[p][e][14:10]};
        eval_first_beat[5*(3*p + e) +: 5] = entry_first[p][e];
      end
    end
  end

  // Allocation
  for (genvar p = 0; p < 2; p++) begin : gen_alloc
    assign alloc_valid[p] = take_slot[p];
    assign alloc_slot[10*p +: 10] = {head_region[p], pick_index[p]};
    assign alloc_large[p] = head_large[p];
    assign alloc_pend[p] = ~head_large[p];
    assign alloc_partial[p] = entry_first[p][0] != 5'd0;
    // {down: crosses, reaches; right: crosses, reaches}
    assign alloc_reach[4*p +: 4] = {reach(entry_data[p][0][16:15], entry_data[p][0][25:23]),
                                    reach(entry_data[p][0][11:10], entry_data[p][0][22:20])};
  end

  // Descriptor places, one per bank, drained by the scheduler
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst || ctu_end) begin
        place_valid[b] <= 1'b0;
        place_old[b] <= 1'b0;
      end else begin
        if (desc_wr_grant[b]) begin
          place_valid[b] <= 1'b0;
          place_old[b] <= 1'b0;
        end else if (search_start) begin
          place_old[b] <= place_valid[b];
        end
        for (int p = 0; p < 2; p++) begin
          if (take_slot[p] && pick_bank[p] == 2'(b)) begin
            place_valid[b] <= 1'b1;
            place_old[b] <= 1'b0;
            place_addr[b] <= {head_region[p], pick_index[p][3:2]};
            place_data[b] <= {11'd0, 1'b1, entry_stamp[p][0], 3'd0, entry_first[p][0], entry_dependant[p][0],
                              entry_extra[p][0], entry_data[p][0][36:32], entry_data[p][0][25:0]};
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_place_out
    assign desc_wr_valid[b] = place_valid[b];
    assign desc_wr_old[b] = place_old[b] | search_start;
    assign desc_wr_addr[8*b +: 8] = place_addr[b];
    assign desc_wr_data[64*b +: 64] = place_data[b];
  end

endmodule
