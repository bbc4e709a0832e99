// Pass-through relay station

module mrg_relay (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  logic         gclk;
  logic         clock_enable;
  logic         main_valid;
  logic         aux_valid;
  logic         ready_reg;
  logic [255:0] main_data;
  logic [255:0] aux_data;
  logic         take_in;
  logic         take_out;
  logic         main_free;
  logic         main_load;
  logic         aux_load;
  logic         aux_valid_next;

  // Run the clock only while in reset, offered a beat or holding one
  assign clock_enable = rst | in_valid | main_valid | aux_valid;

  mrg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Handshakes
  assign take_in = in_valid & in_ready;
  assign take_out = out_valid & out_ready;

  // Steer beats between the two places
  assign main_free = ~main_valid | take_out;
  assign main_load = main_free & (aux_valid | take_in);
  assign aux_load = take_in & ~main_free;
  assign aux_valid_next = aux_load | (aux_valid & ~main_free);

  // Occupancy and registered ready
  always_ff @(posedge gclk) begin
    if (rst) begin
      main_valid <= 1'b0;
      aux_valid <= 1'b0;
      ready_reg <= 1'b1;
    end else begin
      main_valid <= ~main_free | aux_valid | take_in;
      aux_valid <= aux_valid_next;
      ready_reg <= ~aux_valid_next;
    end
  end

  // Data places
  always_ff @(posedge gclk) begin
    if (main_load) begin
      main_data <= aux_valid ? aux_data : in_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (aux_load) begin
      aux_data <= in_data;
    end
  end

  // Refuse transfers while in reset
  assign in_ready = ready_reg & ~rst;
  assign out_valid = main_valid & ~rst;
  assign out_data = main_data;

endmodule
