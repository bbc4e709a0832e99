// Scan shift through every chain of the placed netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 8192;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sns_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs held at zero
  logic         hyp0_valid = 1'b0;
  logic [47:0]  hyp0_data = '0;
  logic         hyp1_valid = 1'b0;
  logic [47:0]  hyp1_data = '0;
  logic         cmt_valid = 1'b0;
  logic         cmt_last = 1'b0;
  logic [127:0] cmt_data = '0;
  logic         lst0_ready = 1'b0;
  logic         lst1_ready = 1'b0;
  logic         col_valid = 1'b0;
  logic         col_last = 1'b0;
  logic [63:0]  col_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rready = 1'b0;
  logic         pix_n_valid = 1'b0;
  logic [255:0] pix_n_data = '0;
  logic         pix_s_ready = 1'b0;

  wire          hyp0_ready;
  wire          hyp1_ready;
  wire          cmt_ready;
  wire          lst0_valid;
  wire  [415:0] lst0_data;
  wire          lst1_valid;
  wire  [415:0] lst1_data;
  wire          col_ready;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          droop_alarm;
  wire          pix_n_ready;
  wire          pix_s_valid;
  wire  [255:0] pix_s_data;

  alphorn_mrg dut (.*);

  // Expected chain lengths, one hexadecimal figure a line
  int unsigned expected [CHAINS];
  int unsigned longest;
  int unsigned cycles;
  string       lengths_file;

  // Bits shifted in and seen at scan_out, per chain
  bit sent [CHAINS][MAX_LENGTH * 2];
  bit seen [CHAINS][MAX_LENGTH * 2];
  bit [31:0] lfsr [CHAINS];

  // Step a Galois LFSR (x^32 + x^22 + x^2 + x + 1)
  function automatic bit [31:0] lfsr_next(input bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
  endfunction

  // Delay in shifts at which the output repeats the input, with the inversion of each flop
  function automatic int measure(input int chain, input int unsigned length_limit);
    for (int delay = 0; delay < int'(length_limit); delay++) begin
      bit aligned = 1'b1;
      for (int shift = delay; shift < int'(cycles); shift++) begin
        if (seen[chain][shift] != (sent[chain][shift - delay] ^ bit'(delay[0] == 1'b0))) begin
          aligned = 1'b0;
          break;
        end
      end
      if (aligned) begin
        return delay + 1;
      end
    end
    return 0;
  endfunction

  initial begin
    int failures;
    int mismatches;
    int first_mismatch;
    int unsigned length;
    int measured;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan_shift: no +lengths=FILE");
    end
    $readmemh(lengths_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] == 0 || expected[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has no usable expected length (%0d)", chain, expected[chain]);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Fill every chain and push the fill out again
    cycles = 2 * longest + 64;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shifts with scan_en and test_mode high", CHAINS,
             longest, cycles);
    for (int shift = 0; shift < int'(cycles); shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][shift];
      end
      #5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #5;
      clk = 1'b0;
      axi_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
      end
      if (shift % 1000 == 999) begin
        $display("scan_shift: %0d shifts done", shift + 1);
      end
    end

    // After L shifts, scan_out shows what entered L - 1 shifts before, inverted when L is odd
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = expected[chain];
      mismatches = 0;
      first_mismatch = -1;
      for (int shift = int'(length) - 1; shift < int'(cycles); shift++) begin
        if (seen[chain][shift] != (sent[chain][shift - int'(length) + 1] ^ bit'(length[0]))) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = shift;
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %2d: %5d flops, %0d bits out as shifted in", chain, length,
                 int'(cycles) - int'(length) + 1);
      end else begin
        failures++;
        measured = measure(chain, longest + 64);
        if (measured > 0) begin
          $display("scan_shift: chain %2d: FAIL, %0d flops expected, the pattern comes out after %0d", chain,
                   length, measured);
        end else begin
          $display("scan_shift: chain %2d: FAIL, %0d flops expected, %0d of %0d bits wrong from shift %0d, no length fits",
                   chain, length, mismatches, int'(cycles) - int'(length) + 1, first_mismatch);
        end
      end
    end

    if (failures != 0) begin
      $display("scan_shift: FAIL (%0d of %0d chains)", failures, CHAINS);
      $fatal(1, "scan_shift: %0d chains failed", failures);
    end
    $display("scan_shift: PASS (%0d chains)", CHAINS);
    $finish;
  end

endmodule
