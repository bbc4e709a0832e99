// List output ports

module mrg_list_out #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_next,
  output logic [LANES-1:0]     lane_ready,
  input  logic [LANES*416-1:0] lane_data,
  output logic                 lst0_valid,
  input  logic                 lst0_ready,
  output logic [415:0]         lst0_data,
  output logic                 lst1_valid,
  input  logic                 lst1_ready,
  output logic [415:0]         lst1_data,
  output logic [1:0]           list_pulse,
  output logic [1:0]           rebuild_pulse
);

  localparam int HALF = LANES / 2;
  localparam int HDR_REBUILT = 28;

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
    logic            load;
    logic            taken;
    logic            held;
    logic [415:0]    chosen;
    logic [415:0]    held_n;

    always_comb begin
      for (int j = 0; j < HALF; j++) begin
        valid[j] = lane_valid[p*HALF + j];
        upcoming[j] = lane_next[p*HALF + j];
        rebuilt[j] = lane_data[(p*HALF + j)*416 + HDR_REBUILT];
      end
    end

    // Take the lane chosen in the previous cycle if its list is there
    // The choice is made a cycle ahead from the lanes' next state, so that the 416-bit select starts
    // from a register. A list killed meanwhile costs one idle cycle.
    assign load = ~held | port_ready[p];
    assign taken = load & (|(grant & valid));
    assign turn_taken = turn_after(grant);

    for (genvar j = 0; j < HALF; j++) begin : gen_ready
      assign lane_ready[p*HALF + j] = load & grant[j] & valid[j];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        grant <= '0;
        turn <= '0;
      end else if (taken) begin
        grant <= arbitrate(upcoming & ~grant, rebuilt, turn_taken);
        turn <= turn_taken;
      end else begin
        grant <= arbitrate(upcoming, rebuilt, turn);
      end
    end

    always_comb begin
      chosen = '0;
      for (int j = 0; j < HALF; j++) begin
        chosen = chosen | ({416{grant[j]}} & lane_data[(p*HALF + j)*416 +: 416]);
      end
    end

    // Hold the port register inverted, so that the port needs no inverters
    always_ff @(posedge clk) begin
      if (rst) begin
        held <= 1'b0;
      end else if (load) begin
        held <= taken;
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        held_n <= ~chosen;
      end
    end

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

    // Refuse transfers while in reset
    assign port_valid[p] = held & ~rst;
    assign port_data[p] = ~held_n;
  end

  assign lst0_valid = port_valid[0];
  assign lst0_data = port_data[0];
  assign lst1_valid = port_valid[1];
  assign lst1_data = port_data[1];

endmodule
