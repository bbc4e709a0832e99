// Pass-through relay station

module mrg_relay (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         in_open,
  input  logic         out_open,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data
);

  localparam int SLICES = 16;
  localparam int SLICE_BITS = 256 / SLICES;

  logic gclk;
  logic clock_enable;
  logic main_valid;
  logic aux_valid;
  logic ready_reg;
  logic accept;
  logic offer;
  logic take_in;
  logic take_out;
  logic main_free;
  logic aux_load;
  logic main_valid_next;
  logic aux_valid_next;

  // Run the clock only while in reset, offered a beat or holding one
  assign clock_enable = rst | in_valid | main_valid | aux_valid;

  mrg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Handshakes
  assign accept = ready_reg & ~rst;
  assign offer = main_valid & ~rst;
  assign take_in = in_valid & accept;
  assign take_out = offer & out_ready;

  // Steer beats between the two places
  assign main_free = ~main_valid | take_out;
  assign aux_load = take_in & ~main_free;
  assign main_valid_next = ~main_free | aux_valid | take_in;
  assign aux_valid_next = aux_load | (aux_valid & ~main_free);

  // Occupancy and registered ready
  always_ff @(posedge gclk) begin
    if (rst) begin
      main_valid <= 1'b0;
      aux_valid <= 1'b0;
      ready_reg <= 1'b1;
    end else begin
      main_valid <= main_valid_next;
      aux_valid <= aux_valid_next;
      ready_reg <= ~aux_valid_next;
    end
  end

  // Data places, with a copy of the occupancy bits per slice
  // No register drives more than one slice of enables. The places load whenever they are free, so that
  // in_valid reaches only the occupancy registers.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic                  main_full;
    logic                  aux_full;
    logic [SLICE_BITS-1:0] main_data;
    logic [SLICE_BITS-1:0] aux_data;

    always_ff @(posedge gclk) begin
      if (rst) begin
        main_full <= 1'b0;
        aux_full <= 1'b0;
      end else begin
        main_full <= main_valid_next;
        aux_full <= aux_valid_next;
      end
    end

    always_ff @(posedge gclk) begin
      if (~main_full | out_ready) begin
        main_data <= aux_full ? aux_data : in_data[s*SLICE_BITS +: SLICE_BITS];
      end
    end

    always_ff @(posedge gclk) begin
      if (~aux_full) begin
        aux_data <= in_data[s*SLICE_BITS +: SLICE_BITS];
      end
    end

    assign out_data[s*SLICE_BITS +: SLICE_BITS] = main_data;
  end

  // Close the sides that are block ports from the reset pin. The station itself follows rst, so
  // that the pin reaches no register, and a beat that moves before rst rises is lost to the
  // reset, as the bus owner's protocol allows.
  assign in_ready = ready_reg & in_open;
  assign out_valid = main_valid & out_open;

endmodule
