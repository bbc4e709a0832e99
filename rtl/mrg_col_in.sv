// Collocated record intake

module mrg_col_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_open,
  input  logic        col_valid,
  output logic        col_ready,
  input  logic        col_last,
  input  logic [63:0] col_data,
  input  logic        ctu_switch,
  output logic        cur_half,
  output logic        cur_complete,
  output logic        wr_valid,
  output logic [1:0]  wr_bank,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_grant
);

  // Input buffer, two places so that ready can be a register
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_last;
  logic        write_place;
  logic        read_place;
  logic [1:0]  buffer_count;
  logic        ready_reg;
  logic        accept;
  logic        take_in;
  logic        take_out;
  logic [1:0]  count_next;

  // Store state
  logic       fill_half;
  logic [8:0] fill_index;
  logic       set_end;
  logic       fill_last;

  // Input side
  logic [8:0] take_index;
  logic       take_end;

  // Set k belongs to the k-th CTU after reset. The leads count the sets stored and the sets
  // taken in, less the CTU ends. They go negative when CTUs end ahead of their sets, and a set
  // that arrives for an ended CTU is stored but never made current.
  logic signed [11:0] store_lead;
  logic signed [11:0] store_lead_switched;
  logic signed [11:0] take_lead;
  logic signed [11:0] take_lead_switched;

  // Outcomes without and with a write grant
  logic       complete_kept;
  logic       complete_taken;
  logic [1:0] count_kept;
  logic       room_kept;
  logic       room_taken;
  logic       ready_kept;
  logic       ready_taken;

  assign accept = ready_reg & ~rst;
  assign take_in = col_valid & accept;
  assign take_out = wr_valid & wr_grant;
  assign count_next = buffer_count + {1'b0, take_in} - {1'b0, take_out};

  // A set ends at its 512th record, or earlier at a record marked last
  assign fill_last = (fill_index == 9'd511) | buffer_last[read_place];
  assign set_end = take_out & fill_last;
  assign take_end = take_in & ((take_index == 9'd511) | col_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      ready_reg <= 1'b0;
      take_index <= 9'd0;
      take_lead <= 12'sd0;
    end else begin
      buffer_count <= count_next;
      ready_reg <= take_out ? ready_taken : ready_kept;
      take_lead <= take_lead_switched + {11'd0, take_end};
      if (take_end) begin
        take_index <= 9'd0;
      end else if (take_in) begin
        take_index <= take_index + 9'd1;
      end
    end
  end

  // Use the buffer as a ring, so that the write grant, which comes late from the hub's read
  // arbitration, moves only the read place and not the record registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_place <= 1'b0;
      read_place <= 1'b0;
    end else begin
      write_place <= write_place ^ take_in;
      read_place <= read_place ^ take_out;
    end
  end

  always_ff @(posedge clk) begin
    if (take_in) begin
      buffer_data[write_place] <= col_data;
      buffer_last[write_place] <= col_last;
    end
  end

  // Fill position, current half and leads
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b0;
      fill_index <= 9'd0;
      cur_half <= 1'b0;
      store_lead <= 12'sd0;
      cur_complete <= 1'b0;
    end else begin
      if (set_end) begin
        fill_index <= 9'd0;
      end else if (take_out) begin
        fill_index <= fill_index + 9'd1;
      end
      if (set_end) begin
        fill_half <= ~fill_half;
      end
      cur_half <= cur_half ^ ctu_switch;
      store_lead <= store_lead_switched + {11'd0, set_end};
      cur_complete <= take_out ? complete_taken : complete_kept;
    end
  end

  // Work out both outcomes of the write grant, which comes late from the hub, and let it choose.
  // The current set is complete once more sets are stored than CTUs have ended.
  assign store_lead_switched = store_lead - {11'd0, ctu_switch};
  assign complete_kept = store_lead_switched > 12'sd0;
  assign complete_taken = fill_last ? (store_lead_switched >= 12'sd0) : complete_kept;

  // Take in no record of the set after the next CTU's, which goes into the current CTU's half
  assign take_lead_switched = take_lead - {11'd0, ctu_switch};
  assign room_kept = take_lead_switched < 12'sd2;
  assign room_taken = take_lead_switched < 12'sd1;
  assign count_kept = buffer_count + {1'b0, take_in};
  assign ready_kept = (count_kept != 2'd2) & (take_end ? room_taken : room_kept);
  assign ready_taken = (count_kept != 2'd3) & (take_end ? room_taken : room_kept);

  // Store address: bank (cx + cy) mod 4, word {half, part, cy, cx[3:2]}
  assign wr_valid = (buffer_count != 2'd0) & ~rst;
  assign wr_bank = fill_index[1:0] + fill_index[5:4];
  assign wr_addr = {fill_half, fill_index[8], fill_index[7:4], fill_index[3:2]};
  assign wr_data = buffer_data[read_place];

  // Close the port from the reset pin. A record taken by accept before rst rises is cleared by it.
  assign col_ready = ready_reg & port_open;

endmodule
