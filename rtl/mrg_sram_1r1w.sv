// Two-port memory wrapper

module mrg_sram_1r1w (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  sram_1r1w_128x64 u_macro (
    .clk0  (clk),
    .csb0  (~wr_en),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .clk1  (clk),
    .csb1  (~rd_en),
    .addr1 (rd_addr),
    .dout1 (macro_data)
  );

  // Register the read data next to the macro
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
