// Merge-candidate list engine, top level

module alphorn_mrg #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           axi_clk,
  input  logic           sns_clk,
  input  logic           rst_n,
  input  logic           axi_rst_n,
  input  logic           pix_rst_n,
  input  logic           hyp0_valid,
  output logic           hyp0_ready,
  input  logic [47:0]    hyp0_data,
  input  logic           hyp1_valid,
  output logic           hyp1_ready,
  input  logic [47:0]    hyp1_data,
  input  logic           cmt_valid,
  output logic           cmt_ready,
  input  logic           cmt_last,
  input  logic [127:0]   cmt_data,
  output logic           lst0_valid,
  input  logic           lst0_ready,
  output logic [415:0]   lst0_data,
  output logic           lst1_valid,
  input  logic           lst1_ready,
  output logic [415:0]   lst1_data,
  input  logic           col_valid,
  output logic           col_ready,
  input  logic           col_last,
  input  logic [63:0]    col_data,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic [2:0]     s_axi_awprot,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  input  logic [2:0]     s_axi_arprot,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           droop_alarm,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [31:0]    scan_in,
  output logic [31:0]    scan_out,
  input  logic           pix_n_valid,
  output logic           pix_n_ready,
  input  logic [255:0]   pix_n_data,
  output logic           pix_s_valid,
  input  logic           pix_s_ready,
  output logic [255:0]   pix_s_data
);

  localparam int HALF = LANES / 2;
  localparam int ROWS = (LANES + 3) / 4;

  // Scan chains are stitched by the flow
  assign scan_out = 32'd0;

  // ---------------------------------------------------------------------------
  // Resets

  logic rst;
  logic axi_rst;
  logic pix_rst;
  logic port_open;
  logic axi_port_open;
  logic pix_port_open;

  mrg_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .port_open ()
  );

  // Close the core's ports from the pin alone. Their ready and valid registers are cleared by rst
  // and stay clear until the core leaves reset, so the synchronizer needs no path to the ports.
  assign port_open = rst_n;

  mrg_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n_pin (axi_rst_n),
    .test_mode (test_mode),
    .rst       (axi_rst),
    .port_open (axi_port_open)
  );

  mrg_reset_sync u_rst_pix (
    .clk       (clk),
    .rst_n_pin (pix_rst_n),
    .test_mode (test_mode),
    .rst       (pix_rst),
    .port_open (pix_port_open)
  );

  // ---------------------------------------------------------------------------
  // Registers, scale factors and sensor

  logic [12:0]  cfg_pic_width;
  logic [12:0]  cfg_pic_height;
  logic         cfg_slice_b;
  logic         cfg_col_from_l0;
  logic         cfg_no_backward_pred;
  logic         cfg_tmvp_enable;
  logic [3:0]   cfg_num_ref_l0;
  logic [3:0]   cfg_num_ref_l1;
  logic [15:0]  cfg_poc_cur;
  logic [15:0]  cfg_poc_col;
  logic [31:0]  cfg_poc_target;
  logic [255:0] cfg_poc_colref;
  logic         cfg_load;
  logic         cfg_apply;
  logic [415:0] scale_table;
  logic         scale_ready;
  logic         lanes_scale_busy;
  logic [10:0]  live_slots;
  logic [1:0]   list_pulses;
  logic [1:0]   rebuild_pulses;
  logic         commit_pulse;
  logic [9:0]   sensor_code;
  logic         sensor_code_valid;
  logic         sensor_droop_sync;
  logic         sensor_enable_req;
  logic [5:0]   sensor_trim_req;
  logic [9:0]   sns_code;
  logic         sns_code_toggle;
  logic         sns_droop;
  logic         sns_enable;
  logic [5:0]   sns_trim;

  mrg_csr u_csr (
    .clk                  (clk),
    .rst                  (rst),
    .axi_clk              (axi_clk),
    .axi_rst              (axi_rst),
    .axi_port_open        (axi_port_open),
    .test_mode            (test_mode),
    .awvalid              (s_axi_awvalid),
    .awready              (s_axi_awready),
    .awaddr               (s_axi_awaddr),
    .awprot               (s_axi_awprot),
    .wvalid               (s_axi_wvalid),
    .wready               (s_axi_wready),
    .wdata                (s_axi_wdata),
    .wstrb                (s_axi_wstrb),
    .bvalid               (s_axi_bvalid),
    .bready               (s_axi_bready),
    .bresp                (s_axi_bresp),
    .arvalid              (s_axi_arvalid),
    .arready              (s_axi_arready),
    .araddr               (s_axi_araddr),
    .arprot               (s_axi_arprot),
    .rvalid               (s_axi_rvalid),
    .rready               (s_axi_rready),
    .rdata                (s_axi_rdata),
    .rresp                (s_axi_rresp),
    .cfg_pic_width        (cfg_pic_width),
    .cfg_pic_height       (cfg_pic_height),
    .cfg_slice_b          (cfg_slice_b),
    .cfg_col_from_l0      (cfg_col_from_l0),
    .cfg_no_backward_pred (cfg_no_backward_pred),
    .cfg_tmvp_enable      (cfg_tmvp_enable),
    .cfg_num_ref_l0       (cfg_num_ref_l0),
    .cfg_num_ref_l1       (cfg_num_ref_l1),
    .cfg_poc_cur          (cfg_poc_cur),
    .cfg_poc_col          (cfg_poc_col),
    .cfg_poc_target       (cfg_poc_target),
    .cfg_poc_colref       (cfg_poc_colref),
    .cfg_load             (cfg_load),
    .cfg_apply            (cfg_apply),
    .scale_ready          (scale_ready),
    .live_slots           (live_slots),
    .list_pulse           (list_pulses),
    .rebuild_pulse        (rebuild_pulses),
    .commit_pulse         (commit_pulse),
    .sensor_code          (sensor_code),
    .sensor_code_valid    (sensor_code_valid),
    .sensor_droop_sync    (sensor_droop_sync),
    .sensor_enable_req    (sensor_enable_req),
    .sensor_trim_req      (sensor_trim_req)
  );

  mrg_scale u_scale (
    .clk         (clk),
    .rst         (rst),
    .start       (cfg_load),
    .poc_cur     (cfg_poc_cur),
    .poc_col     (cfg_poc_col),
    .poc_target  (cfg_poc_target),
    .poc_colref  (cfg_poc_colref),
    .lanes_busy  (lanes_scale_busy),
    .scale_table (scale_table),
    .apply       (cfg_apply),
    .ready       (scale_ready)
  );

  mrg_sensor_if u_sensor_if (
    .axi_clk           (axi_clk),
    .axi_rst           (axi_rst),
    .test_mode         (test_mode),
    .sensor_enable_req (sensor_enable_req),
    .sensor_trim_req   (sensor_trim_req),
    .sensor_code       (sensor_code),
    .sensor_code_valid (sensor_code_valid),
    .sensor_droop_sync (sensor_droop_sync),
    .sns_code          (sns_code),
    .sns_code_toggle   (sns_code_toggle),
    .sns_droop         (sns_droop),
    .sns_enable        (sns_enable),
    .sns_trim          (sns_trim),
    .droop_alarm       (droop_alarm)
  );

  thermal_droop_sensor u_sensor (
    .ref_clk     (sns_clk),
    .code        (sns_code),
    .code_toggle (sns_code_toggle),
    .trim        (sns_trim),
    .enable      (sns_enable),
    .droop       (sns_droop)
  );

  // ---------------------------------------------------------------------------
  // Pass-through relay stations; only their block-side ports close from the pin

  logic         pix_mid_valid;
  logic         pix_mid_ready;
  logic [255:0] pix_mid_data;

  mrg_relay u_relay_n (
    .clk       (clk),
    .rst       (pix_rst),
    .test_mode (test_mode),
    .in_open   (pix_port_open),
    .out_open  (1'b1),
    .in_valid  (pix_n_valid),
    .in_ready  (pix_n_ready),
    .in_data   (pix_n_data),
    .out_valid (pix_mid_valid),
    .out_ready (pix_mid_ready),
    .out_data  (pix_mid_data)
  );

  mrg_relay u_relay_s (
    .clk       (clk),
    .rst       (pix_rst),
    .test_mode (test_mode),
    .in_open   (1'b1),
    .out_open  (pix_port_open),
    .in_valid  (pix_mid_valid),
    .in_ready  (pix_mid_ready),
    .in_data   (pix_mid_data),
    .out_valid (pix_s_valid),
    .out_ready (pix_s_ready),
    .out_data  (pix_s_data)
  );

  // ---------------------------------------------------------------------------
  // Commit unit

  logic           take_commit;
  logic           take_ctu_end;
  logic           take_end;
  logic [9:0]     take_slot;
  logic           waiting_end;
  logic           waiting_cu;
  logic [9:0]     waiting_slot;
  logic           end_valid;
  logic [9:0]     end_slot;
  logic           ctu_end;
  logic           effect_valid;
  logic [15:0]    effect_masks;
  logic           take_cu;
  logic [15:0]    take_rect;
  logic [1:0]     wait_valid;
  logic [31:0]    wait_rect;
  logic [19:0]    wait_serial;
  logic           search_start;
  logic           search_skip;
  logic [7:0]     search_number;
  logic [11:0]    search_box;
  logic [4:0]     rect_count;
  logic [255:0]   rect_store;
  logic [15:0]    rect_live;
  logic [9:0]     rect_base;
  logic [9:0]     beat_serial;
  logic [9:0]     beat_serial_more;
  logic           search_done;
  logic [7:0]     commit_count;
  logic           ctu_busy;
  logic [4:0]     ctu_x;
  logic [5:0]     ctu_y;
  logic           seq_start;
  logic           seq_done;
  logic [319:0]   hist_table;
  logic [2:0]     hist_table_count;
  logic           col_switch;
  logic [7:0]     field_wr_en;
  logic [55:0]    field_wr_addr;
  logic [63:0]    field_wr_data;
  logic [1023:0]  committed;
  logic           forward_active;
  logic [19:0]    forward_rect;
  logic           forward_parity;
  logic [127:0]   forward_records;
  logic           cmt_accept;
  logic           loser_hold;

  mrg_commit u_commit (
    .clk            (clk),
    .rst            (rst),
    .port_open      (port_open),
    .loser_hold     (loser_hold),
    .cmt_valid      (cmt_valid),
    .cmt_ready      (cmt_ready),
    .cmt_accept     (cmt_accept),
    .cmt_last       (cmt_last),
    .cmt_data       (cmt_data),
    .take_commit    (take_commit),
    .take_ctu_end   (take_ctu_end),
    .take_end       (take_end),
    .take_slot      (take_slot),
    .waiting_end    (waiting_end),
    .waiting_cu     (waiting_cu),
    .waiting_slot   (waiting_slot),
    .end_valid      (end_valid),
    .end_slot       (end_slot),
    .ctu_end        (ctu_end),
    .effect_valid   (effect_valid),
    .effect_masks   (effect_masks),
    .take_cu        (take_cu),
    .take_rect      (take_rect),
    .wait_valid     (wait_valid),
    .wait_rect      (wait_rect),
    .wait_serial    (wait_serial),
    .search_start   (search_start),
    .search_skip    (search_skip),
    .search_number  (search_number),
    .search_box     (search_box),
    .rect_count     (rect_count),
    .rect_store     (rect_store),
    .rect_live      (rect_live),
    .rect_base      (rect_base),
    .beat_serial    (beat_serial),
    .beat_serial_more (beat_serial_more),
    .search_done    (search_done),
    .commit_count   (commit_count),
    .commit_pulse   (commit_pulse),
    .ctu_busy       (ctu_busy),
    .ctu_x          (ctu_x),
    .ctu_y          (ctu_y),
    .seq_start      (seq_start),
    .seq_done       (seq_done),
    .hist_table     (hist_table),
    .hist_count     (hist_table_count),
    .col_switch     (col_switch),
    .field_wr_en    (field_wr_en),
    .field_wr_addr  (field_wr_addr),
    .field_wr_data  (field_wr_data),
    .forward_active (forward_active),
    .forward_rect   (forward_rect),
    .forward_parity (forward_parity),
    .forward_records (forward_records),
    .committed      (committed)
  );

  // ---------------------------------------------------------------------------
  // Intake, collocated input and scheduler

  logic [5:0]   eval_valid;
  logic [95:0]  eval_geometry;
  logic [29:0]  eval_first_beat;
  logic         eval_done;
  logic [5:0]   eval_loser;
  logic [5:0]   eval_dependant;
  logic [23:0]  query_region;
  logic [63:0]  query_live;
  logic [19:0]  verify_slot;
  logic [1:0]   verify_busy;
  logic [1:0]   alloc_valid;
  logic [19:0]  alloc_slot;
  logic [1:0]   alloc_pend;
  logic [1:0]   alloc_large;
  logic [7:0]   alloc_reach;
  logic [1:0]   alloc_partial;
  logic [3:0]   desc_wr_valid;
  logic [3:0]   desc_wr_old;
  logic [31:0]  desc_wr_addr;
  logic [255:0] desc_wr_data;
  logic [3:0]   desc_wr_grant;

  mrg_hyp_in u_hyp_in (
    .clk            (clk),
    .rst            (rst),
    .port_open      (port_open),
    .hyp0_valid     (hyp0_valid),
    .hyp0_ready     (hyp0_ready),
    .hyp0_data      (hyp0_data),
    .hyp1_valid     (hyp1_valid),
    .hyp1_ready     (hyp1_ready),
    .hyp1_data      (hyp1_data),
    .take_commit    (take_commit),
    .take_cu        (take_cu),
    .beat_serial    (beat_serial),
    .beat_serial_more (beat_serial_more),
    .take_ctu_end   (take_ctu_end),
    .ctu_end        (ctu_end),
    .search_start   (search_start),
    .search_skip    (search_skip),
    .eval_valid     (eval_valid),
    .eval_geometry  (eval_geometry),
    .eval_first_beat (eval_first_beat),
    .eval_done      (eval_done),
    .eval_loser     (eval_loser),
    .eval_dependant (eval_dependant),
    .query_region   (query_region),
    .query_live     (query_live),
    .verify_slot    (verify_slot),
    .verify_busy    (verify_busy),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_pend     (alloc_pend),
    .alloc_large    (alloc_large),
    .alloc_reach    (alloc_reach),
    .alloc_partial  (alloc_partial),
    .desc_wr_valid  (desc_wr_valid),
    .desc_wr_old    (desc_wr_old),
    .desc_wr_addr   (desc_wr_addr),
    .desc_wr_data   (desc_wr_data),
    .desc_wr_grant  (desc_wr_grant)
  );

  logic        col_cur_half;
  logic        col_cur_complete;
  logic        col_wr_valid;
  logic [1:0]  col_wr_bank;
  logic [7:0]  col_wr_addr;
  logic [63:0] col_wr_data;
  logic        col_wr_grant;

  mrg_col_in u_col_in (
    .clk          (clk),
    .rst          (rst),
    .port_open    (port_open),
    .col_valid    (col_valid),
    .col_ready    (col_ready),
    .col_last     (col_last),
    .col_data     (col_data),
    .ctu_switch   (col_switch),
    .cur_half     (col_cur_half),
    .cur_complete (col_cur_complete),
    .wr_valid     (col_wr_valid),
    .wr_bank      (col_wr_bank),
    .wr_addr      (col_wr_addr),
    .wr_data      (col_wr_data),
    .wr_grant     (col_wr_grant)
  );

  logic              fill_valid;
  logic [3:0]        fill_lane;
  logic              fill_context;
  logic [5:0]        fill_region;
  logic [LANES-1:0]  fill_abort;
  logic [LANES-1:0]  fill_done;
  logic [ROWS-1:0]   fill_room;
  logic              rebuild_stream_valid;
  logic [3:0]        rebuild_stream_lane;
  logic [15:0]       rebuild_stream_geometry;
  logic              large_stream_valid;
  logic [3:0]        large_stream_lane;
  logic [15:0]       large_stream_geometry;
  logic              large_stream_accept;
  logic [ROWS-1:0]   rebuild_room;
  logic [ROWS-1:0]   large_room_row;
  logic [LANES-1:0]  lane_streaming;
  logic [LANES-1:0]  job_valid;
  logic [LANES-1:0]  job_ready;
  logic [LANES-1:0]  lane_stalled;
  logic [63:0]       job_header;
  logic [1:0]        job_stream;
  logic [1:0]        job_context;
  logic [83:0]       job_words;
  logic [13:0]       job_usable;
  logic [19:0]       job_origin;
  logic [1:0]        taken_valid;
  logic [19:0]       taken_slot;
  logic [3:0]        taken_seq;
  logic [1:0]        kill_valid;
  logic [19:0]       kill_slot;
  logic              kill_all;

  mrg_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                     (clk),
    .rst                     (rst),
    .cfg_pic_width           (cfg_pic_width),
    .cfg_pic_height          (cfg_pic_height),
    .cfg_tmvp_enable         (cfg_tmvp_enable),
    .scale_ready             (scale_ready),
    .end_valid               (end_valid),
    .end_slot                (end_slot),
    .loser_hold              (loser_hold),
    .ctu_end                 (ctu_end),
    .take_end                (take_end),
    .take_slot               (take_slot),
    .waiting_end             (waiting_end),
    .waiting_cu              (waiting_cu),
    .waiting_slot            (waiting_slot),
    .take_ctu_end            (take_ctu_end),
    .effect_valid            (effect_valid),
    .effect_masks            (effect_masks),
    .take_cu                 (take_cu),
    .take_rect               (take_rect),
    .wait_valid              (wait_valid),
    .wait_rect               (wait_rect),
    .wait_serial             (wait_serial),
    .search_start            (search_start),
    .search_skip             (search_skip),
    .search_number           (search_number),
    .search_box              (search_box),
    .rect_count              (rect_count),
    .rect_store              (rect_store),
    .rect_live               (rect_live),
    .rect_base               (rect_base),
    .search_done             (search_done),
    .commit_count            (commit_count),
    .ctu_busy                (ctu_busy),
    .ctu_x                   (ctu_x),
    .ctu_y                   (ctu_y),
    .col_complete            (col_cur_complete),
    .eval_valid              (eval_valid),
    .eval_geometry           (eval_geometry),
    .eval_first_beat         (eval_first_beat),
    .eval_done               (eval_done),
    .eval_loser              (eval_loser),
    .eval_dependant          (eval_dependant),
    .query_region            (query_region),
    .query_live              (query_live),
    .verify_slot             (verify_slot),
    .verify_busy             (verify_busy),
    .alloc_valid             (alloc_valid),
    .alloc_slot              (alloc_slot),
    .alloc_pend              (alloc_pend),
    .alloc_large             (alloc_large),
    .alloc_reach             (alloc_reach),
    .alloc_partial           (alloc_partial),
    .desc_wr_valid           (desc_wr_valid),
    .desc_wr_old             (desc_wr_old),
    .desc_wr_addr            (desc_wr_addr),
    .desc_wr_data            (desc_wr_data),
    .desc_wr_grant           (desc_wr_grant),
    .fill_valid              (fill_valid),
    .fill_lane               (fill_lane),
    .fill_context            (fill_context),
    .fill_region             (fill_region),
    .fill_abort              (fill_abort),
    .fill_done               (fill_done),
    .fill_room               (fill_room),
    .rebuild_stream_valid    (rebuild_stream_valid),
    .rebuild_stream_lane     (rebuild_stream_lane),
    .rebuild_stream_geometry (rebuild_stream_geometry),
    .large_stream_valid      (large_stream_valid),
    .large_stream_lane       (large_stream_lane),
    .large_stream_geometry   (large_stream_geometry),
    .large_stream_accept     (large_stream_accept),
    .rebuild_room            (rebuild_room),
    .large_room_row          (large_room_row),
    .lane_streaming          (lane_streaming),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .lane_stalled            (lane_stalled),
    .job_header              (job_header),
    .job_stream              (job_stream),
    .job_context             (job_context),
    .job_words               (job_words),
    .job_usable              (job_usable),
    .job_origin              (job_origin),
    .taken_valid             (taken_valid),
    .taken_slot              (taken_slot),
    .taken_seq               (taken_seq),
    .kill_valid              (kill_valid),
    .kill_slot               (kill_slot),
    .kill_all                (kill_all),
    .live_slots              (live_slots)
  );

  // ---------------------------------------------------------------------------
  // Context hub

  logic [LANES-1:0]     snap_wr_en;
  logic [LANES*7-1:0]   snap_wr_addr;
  logic [LANES*64-1:0]  snap_wr_data;
  logic [LANES-1:0]     stream_valid;
  logic                 hist_wr_en;
  logic [2:0]           hist_wr_index;
  logic [63:0]          hist_wr_data;
  logic [2:0]           hist_count;

  mrg_ctx_hub #(
    .LANES (LANES)
  ) u_hub (
    .clk                     (clk),
    .rst                     (rst),
    .test_mode               (test_mode),
    .field_wr_en             (field_wr_en),
    .field_wr_addr           (field_wr_addr),
    .field_wr_data           (field_wr_data),
    .committed               (committed),
    .forward_active          (forward_active),
    .forward_rect            (forward_rect),
    .forward_parity          (forward_parity),
    .forward_records         (forward_records),
    .ctu_end                 (ctu_end),
    .ctu_x                   (ctu_x),
    .seq_start               (seq_start),
    .seq_done                (seq_done),
    .hist_table              (hist_table),
    .hist_table_count        (hist_table_count),
    .cur_half                (col_cur_half),
    .col_wr_valid            (col_wr_valid),
    .col_wr_bank             (col_wr_bank),
    .col_wr_addr             (col_wr_addr),
    .col_wr_data             (col_wr_data),
    .col_wr_grant            (col_wr_grant),
    .fill_valid              (fill_valid),
    .fill_lane               (fill_lane),
    .fill_context            (fill_context),
    .fill_region             (fill_region),
    .fill_abort              (fill_abort),
    .fill_done               (fill_done),
    .fill_room               (fill_room),
    .rebuild_stream_valid    (rebuild_stream_valid),
    .rebuild_stream_lane     (rebuild_stream_lane),
    .rebuild_stream_geometry (rebuild_stream_geometry),
    .large_stream_valid      (large_stream_valid),
    .large_stream_lane       (large_stream_lane),
    .large_stream_geometry   (large_stream_geometry),
    .large_stream_accept     (large_stream_accept),
    .rebuild_room            (rebuild_room),
    .large_room_row          (large_room_row),
    .lane_streaming          (lane_streaming),
    .snap_wr_en              (snap_wr_en),
    .snap_wr_addr            (snap_wr_addr),
    .snap_wr_data            (snap_wr_data),
    .stream_valid            (stream_valid),
    .hist_wr_en              (hist_wr_en),
    .hist_wr_index           (hist_wr_index),
    .hist_wr_data            (hist_wr_data),
    .hist_count              (hist_count)
  );

  // ---------------------------------------------------------------------------
  // Build lanes; lanes 0 to LANES/2-1 take the job bus of half 0 and feed lst0

  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_scale_busy;
  logic [LANES-1:0]     lane_next;
  logic [LANES-1:0]     lane_ready;
  logic [LANES*416-1:0] lane_data;
  logic [LANES*10-1:0]  lane_origin;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    localparam int H = (i < HALF) ? 0 : 1;

    mrg_lane u_lane (
      .clk                  (clk),
      .rst                  (rst),
      .test_mode            (test_mode),
      .snap_wr_en           (snap_wr_en[i]),
      .snap_wr_addr         (snap_wr_addr[7*i +: 7]),
      .snap_wr_data         (snap_wr_data[64*i +: 64]),
      .stream_valid         (stream_valid[i]),
      .hist_wr_en           (hist_wr_en),
      .hist_wr_index        (hist_wr_index),
      .hist_wr_data         (hist_wr_data),
      .hist_count           (hist_count),
      .job_valid            (job_valid[i]),
      .job_ready            (job_ready[i]),
      .job_header           (job_header[32*H +: 32]),
      .job_stream           (job_stream[H]),
      .job_context          (job_context[H]),
      .job_words            (job_words[42*H +: 42]),
      .job_usable           (job_usable[7*H +: 7]),
      .job_origin           (job_origin[10*H +: 10]),
      .kill_valid           (kill_valid),
      .kill_slot            (kill_slot),
      .kill_all             (kill_all),
      .cfg_slice_b          (cfg_slice_b),
      .cfg_col_from_l0      (cfg_col_from_l0),
      .cfg_no_backward_pred (cfg_no_backward_pred),
      .cfg_num_ref_l0       (cfg_num_ref_l0),
      .cfg_num_ref_l1       (cfg_num_ref_l1),
      .cfg_scale            (scale_table),
      .scale_busy           (lane_scale_busy[i]),
      .list_valid           (lane_valid[i]),
      .list_next            (lane_next[i]),
      .list_ready           (lane_ready[i]),
      .list_data            (lane_data[416*i +: 416]),
      .list_origin          (lane_origin[10*i +: 10])
    );

    assign lane_stalled[i] = lane_valid[i] & ~lane_ready[i];
  end

  assign lanes_scale_busy = |lane_scale_busy;

  // ---------------------------------------------------------------------------
  // List ports

  mrg_list_out #(
    .LANES (LANES)
  ) u_list_out (
    .clk           (clk),
    .rst           (rst),
    .port_open     (port_open),
    .lane_valid    (lane_valid),
    .lane_next     (lane_next),
    .lane_ready    (lane_ready),
    .lane_data     (lane_data),
    .lane_origin   (lane_origin),
    .kill_valid    (kill_valid),
    .kill_slot     (kill_slot),
    .kill_all      (kill_all),
    .cmt_valid     (cmt_valid),
    .cmt_accept    (cmt_accept),
    .cmt_data      (cmt_data[27:0]),
    .lst0_valid    (lst0_valid),
    .lst0_ready    (lst0_ready),
    .lst0_data     (lst0_data),
    .lst1_valid    (lst1_valid),
    .lst1_ready    (lst1_ready),
    .lst1_data     (lst1_data),
    .taken_valid   (taken_valid),
    .taken_slot    (taken_slot),
    .taken_seq     (taken_seq),
    .list_pulse    (list_pulses),
    .rebuild_pulse (rebuild_pulses)
  );

endmodule
