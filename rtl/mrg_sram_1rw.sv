// Single-port memory wrapper

module mrg_sram_1rw (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (macro_data)
  );

  // Register the read data next to the macro; write cycles leave it unchanged
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
