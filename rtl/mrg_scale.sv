// Temporal scale factor table

module mrg_scale (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [15:0]  poc_cur,
  input  logic [15:0]  poc_col,
  input  logic [31:0]  poc_target,
  input  logic [255:0] poc_colref,
  input  logic         lanes_busy,
  output logic [415:0] scale_table,
  output logic         apply,
  output logic         ready
);

  typedef enum logic [3:0] {
    STATE_DONE,
    STATE_TB_SUBTRACT,
    STATE_TB_CLIP,
    STATE_TD_SELECT,
    STATE_TD_SUBTRACT,
    STATE_TD_CLIP,
    STATE_DIVIDE,
    STATE_MULTIPLY,
    STATE_ROUND,
    STATE_WRITE,
    STATE_APPLY
  } state_t;

  // Clip a 17-bit difference to -128..127
  function automatic logic [7:0] clip_difference(input logic [16:0] difference);
    logic [7:0] clipped;
    clipped = difference[7:0];
    if (!difference[16] && (difference[15:7] != 9'h000)) begin
      clipped = 8'h7f;
    end
    if (difference[16] && (difference[15:7] != 9'h1ff)) begin
      clipped = 8'h80;
    end
    return clipped;
  endfunction

  state_t       state;
  logic [3:0]   entry;
  logic [3:0]   count;
  logic [16:0]  tb_difference [2];
  logic [7:0]   tb_clipped [2];
  logic [15:0]  colref;
  logic [16:0]  td_difference;
  logic [7:0]   td_clipped;
  logic [7:0]   td_magnitude;
  logic         td_negative;
  logic         td_zero;
  logic [14:0]  dividend;
  logic         dividend_bit;
  logic [7:0]   remainder;
  logic [8:0]   remainder_shifted;
  logic [8:0]   remainder_reduced;
  logic [14:0]  quotient;
  logic [7:0]   tb_magnitude [2];
  logic [22:0]  product [2];
  logic         product_negative [2];
  logic [17:0]  rounded [2];
  logic [12:0]  factor [2];

  // Step through the table
  // Reset starts the table like a start pulse, so it is valid after reset without a register write.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      state <= STATE_TB_SUBTRACT;
      ready <= 1'b0;
    end else begin
      case (state)
        STATE_TB_SUBTRACT: state <= STATE_TB_CLIP;
        STATE_TB_CLIP: state <= STATE_TD_SELECT;
        STATE_TD_SELECT: state <= STATE_TD_SUBTRACT;
        STATE_TD_SUBTRACT: state <= STATE_TD_CLIP;
        STATE_TD_CLIP: state <= STATE_DIVIDE;
        STATE_DIVIDE: begin
          if (count == 4'd14 || td_zero) begin
            state <= STATE_MULTIPLY;
          end
        end
        STATE_MULTIPLY: begin
          if (count == 4'd7) begin
            state <= STATE_ROUND;
          end
        end
        STATE_ROUND: state <= STATE_WRITE;
        STATE_WRITE: begin
          if (entry == 4'd15) begin
            state <= STATE_APPLY;
          end else begin
            state <= STATE_TD_SELECT;
          end
        end
        STATE_APPLY: begin
          if (apply) begin
            state <= STATE_DONE;
            ready <= 1'b1;
          end
        end
        default: state <= STATE_DONE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      entry <= 4'd0;
    end else if (state == STATE_WRITE) begin
      entry <= entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_TD_CLIP || (state == STATE_DIVIDE && (count == 4'd14 || td_zero))) begin
      count <= 4'd0;
    end else begin
      count <= count + 4'd1;
    end
  end

  // Compute tb for both target lists
  always_ff @(posedge clk) begin
    if (state == STATE_TB_SUBTRACT) begin
      tb_difference[0] <= {poc_cur[15], poc_cur} - {poc_target[15], poc_target[15:0]};
      tb_difference[1] <= {poc_cur[15], poc_cur} - {poc_target[31], poc_target[31:16]};
    end
    if (state == STATE_TB_CLIP) begin
      tb_clipped[0] <= clip_difference(tb_difference[0]);
      tb_clipped[1] <= clip_difference(tb_difference[1]);
    end
  end

  // Compute td for entry L*8 + r
  always_ff @(posedge clk) begin
    if (state == STATE_TD_SELECT) begin
      colref <= poc_colref[32*entry[2:0] + 16*entry[3] +: 16];
    end
    if (state == STATE_TD_SUBTRACT) begin
      td_difference <= {poc_col[15], poc_col} - {colref[15], colref};
    end
  end

  assign td_clipped = clip_difference(td_difference);

  always_ff @(posedge clk) begin
    if (state == STATE_TD_CLIP) begin
      td_negative <= td_clipped[7];
      td_zero <= td_clipped == 8'd0;
      td_magnitude <= td_clipped[7] ? 8'd0 - td_clipped : td_clipped;
    end
  end

  // Divide 16384 + |td|/2 by |td|
  assign dividend = {1'b1, 7'd0, td_magnitude[7:1]};
  assign dividend_bit = dividend[4'd14 - count];
  assign remainder_shifted = {remainder, dividend_bit};
  assign remainder_reduced = remainder_shifted - {1'b0, td_magnitude};

  always_ff @(posedge clk) begin
    if (state == STATE_TD_CLIP) begin
      remainder <= 8'd0;
      quotient <= 15'd0;
    end else if (state == STATE_DIVIDE) begin
      if (!remainder_reduced[8]) begin
        remainder <= remainder_reduced[7:0];
        quotient <= {quotient[13:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[7:0];
        quotient <= {quotient[13:0], 1'b0};
      end
    end
  end

  // Multiply |tb| by tx for both lists
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (state == STATE_DIVIDE) begin
        tb_magnitude[x] <= tb_clipped[x][7] ? 8'd0 - tb_clipped[x] : tb_clipped[x];
        product[x] <= 23'd0;
      end else if (state == STATE_MULTIPLY) begin
        tb_magnitude[x] <= {tb_magnitude[x][6:0], 1'b0};
        product[x] <= {product[x][21:0], 1'b0} + (tb_magnitude[x][7] ? {8'd0, quotient} : 23'd0);
      end
    end
  end

  // Apply the sign and round
  // A negative product is rounded as ~M + 33, which equals -M + 32.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      product_negative[x] = tb_clipped[x][7] ^ td_negative;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (state == STATE_ROUND) begin
        rounded[x] <= 18'((({1'b0, product[x]} ^ {24{product_negative[x]}}) + (product_negative[x] ? 24'd33 : 24'd32)) >> 6);
      end
    end
  end

  // Clip to 13 bits

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      factor[x] = rounded[x][12:0];
      if (!rounded[x][17] && (rounded[x][16:12] != 5'b00000)) begin
        factor[x] = 13'h0fff;
      end
      if (rounded[x][17] && (rounded[x][16:12] != 5'b11111)) begin
        factor[x] = 13'h1000;
      end
      if (td_zero) begin
        factor[x] = 13'd256;
      end
    end
  end

  // Write both factors into the table being built
  logic [415:0] table_n;

  // Decode the entry rather than index the table with it. Yosys writes a variable part-select write as a
  // select at a negative offset, which Verilator misplaces, so the translated RTL would lose the table.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (state == STATE_WRITE && entry == 4'(e)) begin
        table_n[13*e +: 13] <= ~factor[0];
        table_n[13*(e + 16) +: 13] <= ~factor[1];
      end
    end
  end

  // Apply the new table, with the configuration that goes with it, in a cycle after one in which no
  // lane was between accepting a job and its last factor lookup. A lane takes its configuration with
  // its C0 read, so every list is built from one configuration.
  logic         lanes_quiet;
  logic [415:0] applied_n;

  always_ff @(posedge clk) begin
    lanes_quiet <= ~lanes_busy;
  end

  assign apply = (state == STATE_APPLY) & lanes_quiet & ~start;

  // Hold the applied table inverted, so that it leaves without inverters
  always_ff @(posedge clk) begin
    if (apply) begin
      applied_n <= table_n;
    end
  end

  assign scale_table = ~applied_n;

endmodule
