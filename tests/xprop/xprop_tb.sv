// Unknown control outputs after reset

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_PERIOD = 0.666667;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 14;
  localparam int HANDSHAKE_LIMIT = 32;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic sns_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;

  // Inputs, held at known values
  logic         hyp0_valid = 1'b0;
  logic [47:0]  hyp0_data = '0;
  logic         hyp1_valid = 1'b0;
  logic [47:0]  hyp1_data = '0;
  logic         cmt_valid = 1'b0;
  logic         cmt_last = 1'b0;
  logic [127:0] cmt_data = '0;
  logic         lst0_ready = 1'b1;
  logic         lst1_ready = 1'b1;
  logic         col_valid = 1'b0;
  logic         col_last = 1'b0;
  logic [63:0]  col_data = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b1;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic         pix_n_valid = 1'b0;
  logic [255:0] pix_n_data = '0;
  logic         pix_s_ready = 1'b1;

  // Outputs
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
  wire  [31:0]  scan_out;
  wire          pix_n_ready;
  wire          pix_s_valid;
  wire  [255:0] pix_s_data;

  alphorn_mrg dut (.*);

  // Core clock, with the AXI clock rising on every second core edge
  always begin
    #(CLK_PERIOD / 2.0);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(CLK_PERIOD / 2.0);
    clk = 1'b0;
  end

  // Sensor reference, 25 MHz and unrelated in phase
  initial begin
    #7.3;
    forever #20.0 sns_clk = ~sns_clk;
  end

  // Control outputs under check
  string control_names [CONTROLS] = '{
    "hyp0_ready", "hyp1_ready", "cmt_ready", "lst0_valid", "lst1_valid", "col_ready", "pix_n_ready",
    "pix_s_valid", "droop_alarm", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
    "s_axi_rvalid"
  };
  wire [CONTROLS-1:0] controls = {
    s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready, droop_alarm, pix_s_valid,
    pix_n_ready, col_ready, lst1_valid, lst0_valid, cmt_ready, hyp1_ready, hyp0_ready
  };

  int  cycle = 0;
  bit  checking = 1'b0;
  int  unknown_cycles [CONTROLS];
  int  first_unknown [CONTROLS];

  // Count core cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Look for unknown values between the edges
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
            $display("xprop: %s is %b at cycle %0d (%0.3f ns)", control_names[index], controls[index], cycle,
                     $realtime);
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  // Read one register over AXI, giving up on a handshake that stays low or unknown
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (waited == HANDSHAKE_LIMIT) begin
      $display("xprop: s_axi_arready not high within %0d AXI cycles", HANDSHAKE_LIMIT);
      return;
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(posedge axi_clk);
      waited++;
    end
    data = s_axi_rdata;
    @(posedge axi_clk);
  endtask

  // Pass a few beats through the relay stations
  task automatic pix_burst(input int beats, output int sent);
    int waited;
    sent = 0;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      pix_n_valid = 1'b1;
      pix_n_data = {8{32'hA5000000 | beat}};
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (pix_n_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
      if (waited == HANDSHAKE_LIMIT) begin
        $display("xprop: pix_n_ready not high within %0d cycles", HANDSHAKE_LIMIT);
        break;
      end
      sent++;
    end
    @(negedge clk);
    pix_n_valid = 1'b0;
  endtask

  initial begin
    logic [31:0] id;
    int beats;
    int failures;

    // Hold all three resets with the clocks running
    $display("xprop: resets low for %0d core cycles", RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    $display("xprop: checking %0d control outputs from cycle %0d", CONTROLS, cycle);
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);

    // Release them together, away from either clock edge
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    $display("xprop: resets released at cycle %0d (%0.3f ns)", cycle, $realtime);

    // Idle, then a little traffic on the register and pass-through ports
    repeat (100) @(negedge clk);
    axi_read(12'h000, id);
    $display("xprop: ID register reads %h at cycle %0d", id, cycle);
    pix_burst(8, beats);
    $display("xprop: %0d of 8 pass-through beats sent by cycle %0d", beats, cycle);
    while (cycle < RESET_CYCLES + CHECK_CYCLES) @(negedge clk);

    // Report
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failures++;
        $display("xprop: %s unknown in %0d cycles, first at cycle %0d", control_names[index],
                 unknown_cycles[index], first_unknown[index]);
      end
    end
    $display("xprop: cycles %0d to %0d checked, %0d after the resets, %0d of %0d control outputs unknown",
             SETTLE_CYCLES, cycle, cycle - RESET_CYCLES, failures, CONTROLS);
    if (failures != 0) begin
      $error("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
