// Sensor interface

module mrg_sensor_if (
  input  logic       axi_clk,
  input  logic       axi_rst,
  input  logic       test_mode,
  input  logic       sensor_enable_req,
  input  logic [5:0] sensor_trim_req,
  output logic [9:0] sensor_code,
  output logic       sensor_code_valid,
  output logic       sensor_droop_sync,
  input  logic [9:0] sns_code,
  input  logic       sns_code_toggle,
  input  logic       sns_droop,
  output logic       sns_enable,
  output logic [5:0] sns_trim,
  output logic       droop_alarm
);

  logic       toggle_sync;
  logic       toggle_last;
  logic       code_load;
  logic [9:0] code_reg;
  logic       code_valid_reg;
  logic       enable_reg;
  logic [5:0] trim_reg;

  // Synchronize the code strobe
  mrg_sync #(
    .STAGES (4),
    .WIDTH  (1)
  ) u_toggle_sync (
    .clk (axi_clk),
    .d   (sns_code_toggle),
    .q   (toggle_sync)
  );

  // Capture the code once the strobe has left the fourth stage, at least four
  // axi_clk periods after it was first sampled, so the code has settled.
  assign code_load = toggle_sync ^ toggle_last;

  always_ff @(posedge axi_clk) begin
    toggle_last <= toggle_sync;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      code_valid_reg <= 1'b0;
    end else if (code_load) begin
      code_valid_reg <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (code_load) begin
      code_reg <= sns_code;
    end
  end

  assign sensor_code = code_valid_reg ? code_reg : 10'd0;
  assign sensor_code_valid = code_valid_reg;

  // Synchronize the droop alarm for the status register
  mrg_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_droop_sync (
    .clk (axi_clk),
    .d   (sns_droop),
    .q   (sensor_droop_sync)
  );

  // Hold enable and trim in test mode. Trim moves only while the enable pin is
  // low, and the enable pin rises only once trim already has its requested value.
  always_ff @(posedge axi_clk) begin
    if (!test_mode) begin
      if (axi_rst) begin
        enable_reg <= 1'b0;
      end else begin
        enable_reg <= sensor_enable_req & (enable_reg | (trim_reg == sensor_trim_req));
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!test_mode && !enable_reg) begin
      if (axi_rst) begin
        trim_reg <= 6'd0;
      end else begin
        trim_reg <= sensor_trim_req;
      end
    end
  end

  assign sns_enable = enable_reg;
  assign sns_trim = trim_reg;

  // Pass the droop alarm straight through
  assign droop_alarm = sns_droop;

endmodule
