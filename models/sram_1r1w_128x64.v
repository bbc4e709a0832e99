// Two-port 128x64 memory, simulation model

module sram_1r1w_128x64 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire [6:0]  addr0,
  input  wire [63:0] din0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [6:0]  addr1,
  output reg  [63:0] dout1
);

  reg [63:0] mem [0:127];

  // Write port
  always @(posedge clk0) begin
    if (!csb0) begin
      mem[addr0] <= din0;
    end
  end

  // Read port; a read of the word written in the same cycle returns the old record
  always @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
    end
  end

endmodule
