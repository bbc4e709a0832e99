// Thermal and droop sensor, black box for synthesis

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
(* blackbox *)
module thermal_droop_sensor (
  input  wire       ref_clk,
  output wire [9:0] code,
  output wire       code_toggle,
  input  wire [5:0] trim,
  input  wire       enable,
  output wire       droop
);

endmodule
