// Configuration and status registers

module mrg_csr (
  input  logic         clk,
  input  logic         rst,
  input  logic         axi_clk,
  input  logic         axi_rst,
  input  logic         axi_port_open,
  input  logic         test_mode,

  input  logic         awvalid,
  output logic         awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  awaddr,
  input  logic [2:0]   awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         wvalid,
  output logic         wready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  araddr,
  input  logic [2:0]   arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,

  output logic [12:0]  cfg_pic_width,
  output logic [12:0]  cfg_pic_height,
  output logic         cfg_slice_b,
  output logic         cfg_col_from_l0,
  output logic         cfg_no_backward_pred,
  output logic         cfg_tmvp_enable,
  output logic [3:0]   cfg_num_ref_l0,
  output logic [3:0]   cfg_num_ref_l1,
  output logic [15:0]  cfg_poc_cur,
  output logic [15:0]  cfg_poc_col,
  output logic [31:0]  cfg_poc_target,
  output logic [255:0] cfg_poc_colref,
  output logic         cfg_load,
  input  logic         cfg_apply,

  input  logic         scale_ready,
  input  logic [10:0]  live_slots,
  input  logic [1:0]   list_pulse,
  input  logic [1:0]   rebuild_pulse,
  input  logic         commit_pulse,

  input  logic [9:0]   sensor_code,
  input  logic         sensor_code_valid,
  input  logic         sensor_droop_sync,
  output logic         sensor_enable_req,
  output logic [5:0]   sensor_trim_req
);

  // Register words (byte address divided by four)
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CTRL          = 10'h001;
  localparam logic [9:0] REG_PIC_SIZE      = 10'h002;
  localparam logic [9:0] REG_SLICE         = 10'h003;
  localparam logic [9:0] REG_POC_CUR       = 10'h004;
  localparam logic [9:0] REG_POC_COL       = 10'h005;
  localparam logic [9:0] REG_POC_TARGET    = 10'h006;
  localparam logic [9:0] REG_COL_REF_POC   = 10'h008;
  localparam logic [9:0] REG_SENSOR_CTRL   = 10'h010;
  localparam logic [9:0] REG_SENSOR_STATUS = 10'h011;
  localparam logic [9:0] REG_STATUS        = 10'h012;
  localparam logic [9:0] REG_LIST_COUNT    = 10'h013;
  localparam logic [9:0] REG_REBUILD_COUNT = 10'h014;
  localparam logic [9:0] REG_COMMIT_COUNT  = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4701;

  typedef struct packed {
    logic [12:0]  pic_width;
    logic [12:0]  pic_height;
    logic [11:0]  slice;
    logic [15:0]  poc_cur;
    logic [15:0]  poc_col;
    logic [31:0]  poc_target;
    logic [255:0] poc_colref;
  } picture_t;

  // Reset values: 1920x1080 B slice with TMVP and one reference per list.
  // Collocated reference k sits at POC 12-4k (L0) and 20+4k (L1).
  localparam picture_t PICTURE_RESET = '{
    pic_width:  13'd1920,
    pic_height: 13'd1080,
    slice:      12'h119,
    poc_cur:    16'd8,
    poc_col:    16'd16,
    poc_target: {16'd12, 16'd4},
    poc_colref: {16'd48, 16'hFFF0,
                 16'd44, 16'hFFF4,
                 16'd40, 16'hFFF8,
                 16'd36, 16'hFFFC,
                 16'd32, 16'd0,
                 16'd28, 16'd4,
                 16'd24, 16'd8,
                 16'd20, 16'd12}
  };

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return result;
  endfunction

  // AXI domain
  logic        axi_gclk;
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;
  logic        bvalid_reg;
  logic        rvalid_reg;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        do_write;
  logic        do_read;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] rdata_reg;

  picture_t    picture_reg;
  logic        sensor_enable_reg;
  logic [5:0]  sensor_trim_reg;
  logic        load_toggle;
  logic        axi_reset_reg;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] pic_size_merged;
  logic [31:0] slice_merged;
  logic [31:0] poc_cur_merged;
  logic [31:0] poc_col_merged;
  logic [31:0] poc_target_merged;
  logic [31:0] sensor_ctrl_merged;
  logic [7:0][31:0] colref_merged;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        axi_scale_ready;
  logic [10:0] axi_live_slots;
  logic        axi_core_reset;
  logic [31:0] axi_list_count;
  logic [31:0] axi_rebuild_count;
  logic [31:0] axi_commit_count;

  // Core domain
  picture_t    picture_capture;
  picture_t    picture_shadow;
  logic [12:0] applied_width;
  logic [12:0] applied_height;
  logic [11:0] applied_slice;
  logic        load_toggle_core;
  logic        load_toggle_seen;
  logic        axi_reset_core;
  logic        load_request;
  logic        was_in_reset;
  logic        cfg_load_reg;
  logic        core_scale_ready;
  logic [10:0] core_live_slots;
  logic        core_reset;
  logic [31:0] list_count;
  logic [31:0] rebuild_count;
  logic [31:0] commit_count;

  // Open the register clock on a write and in reset
  mrg_clock_gate u_clock_gate (
    .clk       (axi_clk),
    .enable    (do_write | axi_rst),
    .test_mode (test_mode),
    .gclk      (axi_gclk)
  );

  // Write channel handshakes; the address and data buffers take nothing while
  // a response waits, so one write is outstanding
  assign aw_take = awvalid & awready_reg & ~axi_rst;
  assign w_take = wvalid & wready_reg & ~axi_rst;
  assign do_write = aw_full & w_full;
  assign aw_full_next = aw_take | (aw_full & ~do_write);
  assign w_full_next = w_take | (w_full & ~do_write);
  assign bvalid_next = do_write | (bvalid_reg & ~bready);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      bvalid_reg <= 1'b0;
      awready_reg <= 1'b1;
      wready_reg <= 1'b1;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      bvalid_reg <= bvalid_next;
      awready_reg <= ~aw_full_next & ~bvalid_next;
      wready_reg <= ~w_full_next & ~bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_word <= awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_take) begin
      write_data <= wdata;
      write_strb <= wstrb;
    end
  end

  // Read channel handshakes, one read outstanding
  assign ar_take = arvalid & arready_reg & ~axi_rst;
  assign do_read = ar_full & ~rvalid_reg;
  assign ar_full_next = ar_take | (ar_full & ~do_read);
  assign rvalid_next = do_read | (rvalid_reg & ~rready);

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      ar_full <= 1'b0;
      rvalid_reg <= 1'b0;
      arready_reg <= 1'b1;
    end else begin
      ar_full <= ar_full_next;
      rvalid_reg <= rvalid_next;
      arready_reg <= ~ar_full_next & ~rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      read_word <= araddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (do_read) begin
      rdata_reg <= read_value;
    end
  end

  // Close the channels from the reset pin. The handshakes above follow axi_rst, so that the pin
  // reaches no register. The master shares the reset and drives no valid meanwhile.
  assign awready = awready_reg & axi_port_open;
  assign wready = wready_reg & axi_port_open;
  assign arready = arready_reg & axi_port_open;
  assign bvalid = bvalid_reg & axi_port_open;
  assign rvalid = rvalid_reg & axi_port_open;
  assign bresp = 2'b00;
  assign rresp = 2'b00;
  assign rdata = rdata_reg;

  // Merge strobed bytes into each writable register
  assign pic_size_merged = merge_bytes({3'd0, picture_reg.pic_height, 3'd0, picture_reg.pic_width}, write_data, write_strb);
  assign slice_merged = merge_bytes({20'd0, picture_reg.slice}, write_data, write_strb);
  assign poc_cur_merged = merge_bytes({16'd0, picture_reg.poc_cur}, write_data, write_strb);
  assign poc_col_merged = merge_bytes({16'd0, picture_reg.poc_col}, write_data, write_strb);
  assign poc_target_merged = merge_bytes(picture_reg.poc_target, write_data, write_strb);
  assign sensor_ctrl_merged = merge_bytes({18'd0, sensor_trim_reg, 7'd0, sensor_enable_reg}, write_data, write_strb);

  for (genvar k = 0; k < 8; k++) begin : gen_colref_merge
    assign colref_merged[k] = merge_bytes(picture_reg.poc_colref[32*k +: 32], write_data, write_strb);
  end

  // Register writes
  always_ff @(posedge axi_gclk) begin
    if (axi_rst) begin
      picture_reg <= PICTURE_RESET;
      sensor_enable_reg <= 1'b0;
      sensor_trim_reg <= 6'd0;
      load_toggle <= 1'b0;
    end else if (do_write) begin
      case (write_word)
        REG_CTRL: begin
          if (write_strb[0] & write_data[0]) begin
            load_toggle <= ~load_toggle;
          end
        end
        REG_PIC_SIZE: begin
          picture_reg.pic_width <= pic_size_merged[12:0];
          picture_reg.pic_height <= pic_size_merged[28:16];
        end
        REG_SLICE: begin
          picture_reg.slice <= slice_merged[11:0];
        end
        REG_POC_CUR: begin
          picture_reg.poc_cur <= poc_cur_merged[15:0];
        end
        REG_POC_COL: begin
          picture_reg.poc_col <= poc_col_merged[15:0];
        end
        REG_POC_TARGET: begin
          picture_reg.poc_target <= poc_target_merged;
        end
        REG_SENSOR_CTRL: begin
          sensor_enable_reg <= sensor_ctrl_merged[0];
          sensor_trim_reg <= sensor_ctrl_merged[13:8];
        end
        default: begin
          for (int k = 0; k < 8; k++) begin
            if (write_word == REG_COL_REF_POC + 10'(k)) begin
              picture_reg.poc_colref[32*k +: 32] <= colref_merged[k];
            end
          end
        end
      endcase
    end
  end

  assign sensor_enable_req = sensor_enable_reg;
  assign sensor_trim_req = sensor_trim_reg;

  // Select the read word
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      REG_ID: read_value = ID_VALUE;
      REG_PIC_SIZE: read_value = {3'd0, picture_reg.pic_height, 3'd0, picture_reg.pic_width};
      REG_SLICE: read_value = {20'd0, picture_reg.slice};
      REG_POC_CUR: read_value = {16'd0, picture_reg.poc_cur};
      REG_POC_COL: read_value = {16'd0, picture_reg.poc_col};
      REG_POC_TARGET: read_value = picture_reg.poc_target;
      REG_SENSOR_CTRL: read_value = {18'd0, sensor_trim_reg, 7'd0, sensor_enable_reg};
      REG_SENSOR_STATUS: read_value = {14'd0, sensor_droop_sync, sensor_code_valid, 6'd0, sensor_code};
      REG_STATUS: read_value = {5'd0, axi_live_slots, 14'd0, axi_core_reset, axi_scale_ready};
      REG_LIST_COUNT: read_value = axi_list_count;
      REG_REBUILD_COUNT: read_value = axi_rebuild_count;
      REG_COMMIT_COUNT: read_value = axi_commit_count;
      default: begin
        for (int k = 0; k < 8; k++) begin
          if (read_word == REG_COL_REF_POC + 10'(k)) begin
            read_value = picture_reg.poc_colref[32*k +: 32];
          end
        end
      end
    endcase
  end

  // Send the reset state with the load toggle, so that the toggle's own reset
  // is not taken for a load request on the core side.
  always_ff @(posedge axi_clk) begin
    axi_reset_reg <= axi_rst;
  end

  // Sample the core status and counters
  always_ff @(posedge axi_clk) begin
    axi_scale_ready <= core_scale_ready;
    axi_live_slots <= core_live_slots;
    axi_core_reset <= core_reset;
    axi_list_count <= list_count;
    axi_rebuild_count <= rebuild_count;
    axi_commit_count <= commit_count;
  end

  // Capture the picture registers and the load toggle in the core domain. The
  // shadows load from this copy, so that no logic sits between the two clocks.
  always_ff @(posedge clk) begin
    picture_capture <= picture_reg;
    load_toggle_core <= load_toggle;
    axi_reset_core <= axi_reset_reg;
    load_toggle_seen <= load_toggle_core;
  end

  assign load_request = (load_toggle_core ^ load_toggle_seen) & ~axi_reset_core & ~rst;

  // Load the shadows on a request; reset gives the register reset values
  always_ff @(posedge clk) begin
    if (rst) begin
      picture_shadow <= PICTURE_RESET;
    end else if (load_request) begin
      picture_shadow <= picture_capture;
    end
  end

  // Pulse cfg_load after each load and once after reset
  always_ff @(posedge clk) begin
    was_in_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load_reg <= 1'b0;
    end else begin
      cfg_load_reg <= was_in_reset | load_request;
    end
  end

  // Give the scheduler and the lanes the new picture size and slice fields only with the new scale
  // table, which the shadow's POC values compute
  always_ff @(posedge clk) begin
    if (rst) begin
      applied_width <= PICTURE_RESET.pic_width;
      applied_height <= PICTURE_RESET.pic_height;
      applied_slice <= PICTURE_RESET.slice;
    end else if (cfg_apply) begin
      applied_width <= picture_shadow.pic_width;
      applied_height <= picture_shadow.pic_height;
      applied_slice <= picture_shadow.slice;
    end
  end

  assign cfg_pic_width = applied_width;
  assign cfg_pic_height = applied_height;
  assign cfg_slice_b = applied_slice[0];
  assign cfg_col_from_l0 = applied_slice[1];
  assign cfg_no_backward_pred = applied_slice[2];
  assign cfg_tmvp_enable = applied_slice[3];
  assign cfg_num_ref_l0 = applied_slice[7:4];
  assign cfg_num_ref_l1 = applied_slice[11:8];
  assign cfg_poc_cur = picture_shadow.poc_cur;
  assign cfg_poc_col = picture_shadow.poc_col;
  assign cfg_poc_target = picture_shadow.poc_target;
  assign cfg_poc_colref = picture_shadow.poc_colref;
  assign cfg_load = cfg_load_reg;

  // Register core status for the crossing
  always_ff @(posedge clk) begin
    core_scale_ready <= scale_ready;
    core_live_slots <= live_slots;
    core_reset <= rst;
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      list_count <= 32'd0;
    end else if (|list_pulse) begin
      list_count <= list_count + {30'd0, list_pulse[1] & list_pulse[0], list_pulse[1] ^ list_pulse[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild_count <= 32'd0;
    end else if (|rebuild_pulse) begin
      rebuild_count <= rebuild_count + {30'd0, rebuild_pulse[1] & rebuild_pulse[0], rebuild_pulse[1] ^ rebuild_pulse[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_count <= 32'd0;
    end else if (commit_pulse) begin
      commit_count <= commit_count + 32'd1;
    end
  end

endmodule
