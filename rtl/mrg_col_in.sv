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
  logic [1:0] complete;
  logic [1:0] complete_next;
  logic       fill_allowed;
  logic       set_end;
  logic       cur_half_next;

  // Input side: the half that the next accepted record belongs to
  logic       take_half;
  logic       take_half_next;
  logic [8:0] take_index;
  logic       take_end;

  // Outcomes without and with a write grant
  logic [1:0] complete_kept;
  logic [1:0] complete_taken;
  logic [1:0] count_kept;
  logic       ready_kept;
  logic       ready_taken;

  assign accept = ready_reg & ~rst;
  assign take_in = col_valid & accept;
  assign take_out = wr_valid & wr_grant;
  assign count_next = buffer_count + {1'b0, take_in} - {1'b0, take_out};

  // A half can be filled unless it is complete or still holds the current CTU's set
  assign fill_allowed = ~complete[fill_half] & ((fill_half != cur_half) | ~complete[cur_half]);

  // A set ends at its 512th record, or earlier at a record marked last
  assign set_end = take_out & ((fill_index == 9'd511) | buffer_last[read_place]);

  // Accept only records of a set whose half is free: one set ahead of the current CTU at most
  assign take_end = take_in & ((take_index == 9'd511) | col_last);
  assign take_half_next = take_half ^ take_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      ready_reg <= 1'b0;
      take_half <= 1'b0;
      take_index <= 9'd0;
    end else begin
      buffer_count <= count_next;
      ready_reg <= take_out ? ready_taken : ready_kept;
      take_half <= take_half_next;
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

  // Fill position and completed halves
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half <= 1'b0;
      fill_index <= 9'd0;
      complete <= 2'b00;
      cur_half <= 1'b0;
    end else begin
      if (set_end) begin
        fill_index <= 9'd0;
      end else if (take_out) begin
        fill_index <= fill_index + 9'd1;
      end
      if (set_end) begin
        fill_half <= ~fill_half;
      end
      cur_half <= cur_half_next;
      complete <= complete_next;
    end
  end

  assign cur_half_next = cur_half ^ ctu_switch;

  // Work out both outcomes of the write grant, which comes late from the hub, and let it choose
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      complete_kept[h] = complete[h] & ~(ctu_switch & (cur_half == 1'(h)));
      complete_taken[h] = complete_kept[h] | (((fill_index == 9'd511) | buffer_last[read_place]) & (fill_half == 1'(h)));
    end
  end

  assign complete_next = take_out ? complete_taken : complete_kept;
  assign count_kept = buffer_count + {1'b0, take_in};
  assign ready_kept = (count_kept != 2'd2) & ~complete_kept[take_half_next];
  assign ready_taken = (count_kept != 2'd3) & ~complete_taken[take_half_next];

  assign cur_complete = complete[cur_half];

  // Store address: bank (cx + cy) mod 4, word {half, part, cy, cx[3:2]}
  assign wr_valid = (buffer_count != 2'd0) & fill_allowed & ~rst;
  assign wr_bank = fill_index[1:0] + fill_index[5:4];
  assign wr_addr = {fill_half, fill_index[8], fill_index[7:4], fill_index[3:2]};
  assign wr_data = buffer_data[read_place];

  // Close the port from the reset pin. A record taken by accept before rst rises is cleared by it.
  assign col_ready = ready_reg & port_open;

endmodule
