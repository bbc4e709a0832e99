// Clock gate model for the scan shift simulation

module CLOCK_GATE_CELL (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
