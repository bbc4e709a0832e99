// Reset synchronizer

module mrg_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic port_open
);

  logic rst_n_sync;

  mrg_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  // Bypass the synchronizer in test mode so that the pin controls reset directly
  assign rst = test_mode ? ~rst_n_pin : ~rst_n_sync;

  // Close the domain's ports from the pin itself, and open them with the synchronized release.
  // This is a net of its own, apart from rst's tree, so that each port sees the pin through a few
  // gates. It is formed from rst (pin & (test_mode | synchronized release) in effect), so that
  // rst cannot be formed from it: synthesis did so when both were formed from the pin, and the
  // pin then reached the domain's registers through logic that test_mode = 0 does not block.
  assign port_open = rst_n_pin & ~rst;

endmodule
