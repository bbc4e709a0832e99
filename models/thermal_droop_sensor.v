// Thermal and droop sensor, behavioural model

`timescale 1ns / 1ps

/* verilator lint_off ZERODLY */
module thermal_droop_sensor (
  input  wire       ref_clk,
  output reg  [9:0] code,
  output reg        code_toggle,
  input  wire [5:0] trim,
  input  wire       enable,
  output reg        droop
);

  reg [9:0] lfsr;
  reg [9:0] new_code;
  integer   toggle_ps;
  integer   code_ps;
  integer   droop_period;
  integer   droop_width;
  integer   enabled_edges;
  integer   ref_edges;
  integer   droop_left;
  reg       enable_last;
  reg       fall_seen;
  reg       trim_seen;
  time      fall_time;
  time      trim_time;

  // Step the LFSR x^10 + x^7 + 1
  function [9:0] lfsr_next;
    input [9:0] state;
    begin
      lfsr_next = {state[8:0], state[9] ^ state[6]};
    end
  endfunction

  // Read the plusargs: sensor_seed (first LFSR state, default 1),
  // sensor_toggle_ps and sensor_code_ps (toggle and code delays after ref_clk,
  // default 4000 each), sensor_droop_period (droop rises on every Nth ref_clk
  // edge, default 0 for never) and sensor_droop_width (cycles high, default 1)
  initial begin
    code = 10'd0;
    code_toggle = 1'b0;
    droop = 1'b0;
    if (!$value$plusargs("sensor_seed=%d", lfsr)) begin
      lfsr = 10'd1;
    end
    if (lfsr == 10'd0) begin
      lfsr = 10'd1;
    end
    if (!$value$plusargs("sensor_toggle_ps=%d", toggle_ps)) begin
      toggle_ps = 4000;
    end
    if (!$value$plusargs("sensor_code_ps=%d", code_ps)) begin
      code_ps = 4000;
    end
    if (!$value$plusargs("sensor_droop_period=%d", droop_period)) begin
      droop_period = 0;
    end
    if (!$value$plusargs("sensor_droop_width=%d", droop_width)) begin
      droop_width = 1;
    end
  end

  // Present a new code every eighth enabled reference cycle. The codes are the
  // successive LFSR states after the seed, carried on across disabled periods.
  // Until the code settles it shows the complement of the new value, so that
  // a capture taken too early reads a code that was never presented.
  initial begin
    enabled_edges = 0;
    forever begin
      @(posedge ref_clk);
      if (enable === 1'b1) begin
        enabled_edges = enabled_edges + 1;
      end else begin
        enabled_edges = 0;
      end
      if (enabled_edges == 8) begin
        enabled_edges = 0;
        lfsr = lfsr_next(lfsr);
        new_code = lfsr;
        fork
          begin
            #(toggle_ps * 0.001);
            code_toggle = ~code_toggle;
          end
          begin
            if (code_ps > toggle_ps) begin
              #(toggle_ps * 0.001);
              code = ~new_code;
              #((code_ps - toggle_ps) * 0.001);
            end else begin
              #(code_ps * 0.001);
            end
            code = new_code;
          end
        join_none
      end
    end
  end

  // Run the droop pattern, enabled or not
  initial begin
    ref_edges = 0;
    droop_left = 0;
    forever begin
      @(posedge ref_clk);
      ref_edges = ref_edges + 1;
      if (droop_period > 0 && ref_edges % droop_period == 0) begin
        droop_left = droop_width;
      end
      if (droop_left > 0) begin
        droop = 1'b1;
        droop_left = droop_left - 1;
      end else begin
        droop = 1'b0;
      end
    end
  end

  // Report trim moving while enabled or together with an enable edge
  initial begin
    enable_last = 1'b0;
    fall_seen = 1'b0;
    fall_time = 0;
    forever begin
      @(enable);
      if (trim_seen && trim_time == $time && (enable === 1'b1 || enable_last === 1'b1)) begin
        $error("thermal_droop_sensor: enable changed together with trim at %0t", $time);
      end
      if (enable_last === 1'b1) begin
        fall_time = $time;
        fall_seen = 1'b1;
      end
      enable_last = enable;
    end
  end

  initial begin
    trim_seen = 1'b0;
    trim_time = 0;
    forever begin
      @(trim);
      trim_time = $time;
      trim_seen = 1'b1;
      if (enable === 1'b1 || (fall_seen && fall_time == $time)) begin
        $error("thermal_droop_sensor: trim changed to %b while enabled at %0t", trim, $time);
      end
    end
  end

endmodule
