// ---------------------------------------------------------------------------
// lk_tracker.sv : feature tracker top with four lanes
// ---------------------------------------------------------------------------
module lk_tracker
  import lk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  input  logic        s_rows_tvalid,
  output logic        s_rows_tready,
  input  logic [63:0] s_rows_tdata,
  input  logic [4:0]  s_rows_tuser,
  input  logic        s_rows_tlast,

  input  logic        s_feat_tvalid,
  output logic        s_feat_tready,
  input  logic [63:0] s_feat_tdata,

  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic [63:0] m_res_tdata,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic       core_rst_clocked_n;
  logic       lite_core_rst_n;
  logic [3:0] lane_rst_n;
  logic       rows_rst_n;
  logic       read_rst_n;
  logic [3:0] spine_rst_n;
  logic       return_rst_n;
  logic [3:0] pair_rst_n;
  logic       sched_rst_n;
  logic       reorder_rst_n;
  logic       regs_rst_n;

  // The clk registers take the copies below, so the bypassed output stays open
  lk_reset_sync u_rst_sync (
    .clk           (clk),
    .rst_in_n      (rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (),
    .rst_clocked_n (core_rst_clocked_n)
  );

  lk_reset_sync u_lite_rst_sync (
    .clk           (lite_clk),
    .rst_in_n      (lite_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (lite_core_rst_n),
    .rst_clocked_n ()
  );

  // One copy for each lane and each region of the top, so that no reset net
  // spans the die. The copies take the synchronizer's flop, not its bypassed
  // output, so test_mode reaches a reset by one path only.

  // Lanes
  lk_reset_copy u_lane_rst0 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[0])
  );

  lk_reset_copy u_lane_rst1 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[1])
  );

  lk_reset_copy u_lane_rst2 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[2])
  );

  lk_reset_copy u_lane_rst3 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n[3])
  );

  // Row station and writer
  lk_reset_copy u_rst_copy_rows (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (rows_rst_n)
  );

  // Read sequencers and arbiter
  lk_reset_copy u_rst_copy_read (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  // Spine stations of each lane
  lk_reset_copy u_rst_copy_spine0 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (spine_rst_n[0])
  );

  lk_reset_copy u_rst_copy_spine1 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (spine_rst_n[1])
  );

  lk_reset_copy u_rst_copy_spine2 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (spine_rst_n[2])
  );

  lk_reset_copy u_rst_copy_spine3 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (spine_rst_n[3])
  );

  // Return bus
  lk_reset_copy u_rst_copy_return (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (return_rst_n)
  );

  // Bank pairs by index, both frames
  lk_reset_copy u_rst_copy_pair0 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (pair_rst_n[0])
  );

  lk_reset_copy u_rst_copy_pair1 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (pair_rst_n[1])
  );

  lk_reset_copy u_rst_copy_pair2 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (pair_rst_n[2])
  );

  lk_reset_copy u_rst_copy_pair3 (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (pair_rst_n[3])
  );

  // Scheduler, reorder buffer and registers
  lk_reset_copy u_rst_copy_sched (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (sched_rst_n)
  );

  lk_reset_copy u_rst_copy_reorder (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (reorder_rst_n)
  );

  lk_reset_copy u_rst_copy_regs (
    .clk       (clk),
    .rst_in_n  (core_rst_clocked_n),
    .test_mode (test_mode),
    .rst_out_n (regs_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Row stream and band writes
  // ---------------------------------------------------------------------------
  logic [5:0]  keep_valid;
  logic [53:0] keep_row;
  logic [53:0] stream_row;
  logic        band_pair;
  logic        pair_take;
  logic        pair_wait;
  logic        pair_wait_pair;
  logic        pair_change_req;
  logic        pair_change_pair;
  logic        pair_change_ack;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_frame;
  logic [1:0]  beat_level;
  logic [8:0]  beat_row;
  logic [8:0]  beat_addr;
  logic        beat_odd;
  logic        beat_last;
  logic [7:0]  beat_age;
  logic        beat_excused;
  logic        beat_follow;

  logic        row_done_valid;
  logic        row_done_frame;
  logic [1:0]  row_done_level;
  logic [8:0]  row_done_row;

  logic [7:0]  write_take;
  logic [7:0]  wr_sel;
  logic        wr_even;
  logic        wr_odd;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data_even;
  logic [63:0] wr_data_odd;

  logic        lat_clear;
  logic [7:0]  row_lat_max;
  logic [7:0]  win_lat_max;

  lk_row_in u_row_in (
    .clk            (clk),
    .rst_n          (rows_rst_n),
    .s_rows_tvalid  (s_rows_tvalid),
    .s_rows_tready  (s_rows_tready),
    .s_rows_tdata   (s_rows_tdata),
    .s_rows_tuser   (s_rows_tuser),
    .s_rows_tlast   (s_rows_tlast),
    .keep_valid     (keep_valid),
    .keep_row       (keep_row),
    .stream_row     (stream_row),
    .band_pair      (band_pair),
    .pair_take      (pair_take),
    .pair_wait      (pair_wait),
    .pair_wait_pair (pair_wait_pair),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_frame     (beat_frame),
    .beat_level     (beat_level),
    .beat_row       (beat_row),
    .beat_addr      (beat_addr),
    .beat_odd       (beat_odd),
    .beat_last      (beat_last),
    .beat_age       (beat_age),
    .beat_excused   (beat_excused),
    .beat_follow    (beat_follow)
  );

  lk_row_writer u_row_writer (
    .clk              (clk),
    .rst_n            (rows_rst_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_frame       (beat_frame),
    .beat_level       (beat_level),
    .beat_row         (beat_row),
    .beat_addr        (beat_addr),
    .beat_odd         (beat_odd),
    .beat_last        (beat_last),
    .beat_age         (beat_age),
    .beat_excused     (beat_excused),
    .beat_follow      (beat_follow),
    .pair_wait        (pair_wait),
    .pair_wait_pair   (pair_wait_pair),
    .band_pair        (band_pair),
    .pair_take        (pair_take),
    .pair_change_req  (pair_change_req),
    .pair_change_pair (pair_change_pair),
    .pair_change_ack  (pair_change_ack),
    .row_done_valid   (row_done_valid),
    .row_done_frame   (row_done_frame),
    .row_done_level   (row_done_level),
    .row_done_row     (row_done_row),
    .write_take       (write_take),
    .wr_sel           (wr_sel),
    .wr_even          (wr_even),
    .wr_odd           (wr_odd),
    .wr_addr          (wr_addr),
    .wr_data_even     (wr_data_even),
    .wr_data_odd      (wr_data_odd),
    .lat_clear        (lat_clear),
    .row_lat_max      (row_lat_max)
  );

  // ---------------------------------------------------------------------------
  // Bank pairs (index b = frame * 4 + pair)
  // ---------------------------------------------------------------------------
  logic [7:0]   rd_en;
  logic [71:0]  rd_addr_even;
  logic [71:0]  rd_addr_odd;
  logic [511:0] bank_data_even;
  logic [511:0] bank_data_odd;

  lk_bank_pair u_bank_prev_p0 (
    .clk          (clk),
    .rst_n        (pair_rst_n[0]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[0]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[0]),
    .rd_addr_even (rd_addr_even[8:0]),
    .rd_addr_odd  (rd_addr_odd[8:0]),
    .rd_data_even (bank_data_even[63:0]),
    .rd_data_odd  (bank_data_odd[63:0])
  );

  lk_bank_pair u_bank_prev_p1 (
    .clk          (clk),
    .rst_n        (pair_rst_n[1]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[1]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[1]),
    .rd_addr_even (rd_addr_even[17:9]),
    .rd_addr_odd  (rd_addr_odd[17:9]),
    .rd_data_even (bank_data_even[127:64]),
    .rd_data_odd  (bank_data_odd[127:64])
  );

  lk_bank_pair u_bank_prev_p2 (
    .clk          (clk),
    .rst_n        (pair_rst_n[2]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[2]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[2]),
    .rd_addr_even (rd_addr_even[26:18]),
    .rd_addr_odd  (rd_addr_odd[26:18]),
    .rd_data_even (bank_data_even[191:128]),
    .rd_data_odd  (bank_data_odd[191:128])
  );

  lk_bank_pair u_bank_prev_p3 (
    .clk          (clk),
    .rst_n        (pair_rst_n[3]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[3]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[3]),
    .rd_addr_even (rd_addr_even[35:27]),
    .rd_addr_odd  (rd_addr_odd[35:27]),
    .rd_data_even (bank_data_even[255:192]),
    .rd_data_odd  (bank_data_odd[255:192])
  );

  lk_bank_pair u_bank_cur_p0 (
    .clk          (clk),
    .rst_n        (pair_rst_n[0]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[4]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[4]),
    .rd_addr_even (rd_addr_even[44:36]),
    .rd_addr_odd  (rd_addr_odd[44:36]),
    .rd_data_even (bank_data_even[319:256]),
    .rd_data_odd  (bank_data_odd[319:256])
  );

  lk_bank_pair u_bank_cur_p1 (
    .clk          (clk),
    .rst_n        (pair_rst_n[1]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[5]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[5]),
    .rd_addr_even (rd_addr_even[53:45]),
    .rd_addr_odd  (rd_addr_odd[53:45]),
    .rd_data_even (bank_data_even[383:320]),
    .rd_data_odd  (bank_data_odd[383:320])
  );

  lk_bank_pair u_bank_cur_p2 (
    .clk          (clk),
    .rst_n        (pair_rst_n[2]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[6]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[6]),
    .rd_addr_even (rd_addr_even[62:54]),
    .rd_addr_odd  (rd_addr_odd[62:54]),
    .rd_data_even (bank_data_even[447:384]),
    .rd_data_odd  (bank_data_odd[447:384])
  );

  lk_bank_pair u_bank_cur_p3 (
    .clk          (clk),
    .rst_n        (pair_rst_n[3]),
    .scan_en      (scan_en),
    .wr_en        (wr_sel[7]),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en        (rd_en[7]),
    .rd_addr_even (rd_addr_even[71:63]),
    .rd_addr_odd  (rd_addr_odd[71:63]),
    .rd_data_even (bank_data_even[511:448]),
    .rd_data_odd  (bank_data_odd[511:448])
  );

  // ---------------------------------------------------------------------------
  // Window and template reads
  // ---------------------------------------------------------------------------
  logic [3:0]   win_req_valid;
  logic [7:0]   win_req_slot;
  logic [7:0]   win_req_level;
  logic [39:0]  win_req_row;
  logic [27:0]  win_req_word;
  logic [3:0]   tpl_req_valid;
  logic [7:0]   tpl_req_slot;
  logic [7:0]   tpl_req_level;
  logic [39:0]  tpl_req_row;
  logic [43:0]  tpl_req_col;
  logic [35:0]  win_tag;
  logic [47:0]  tpl_tag;
  logic [3:0]   win_first;

  logic [3:0]   win_rsp_valid;
  logic [7:0]   win_rsp_slot;
  logic [15:0]  win_rsp_row;
  logic [511:0] win_rsp_data;
  logic [3:0]   tpl_rsp_valid;
  logic [7:0]   tpl_rsp_slot;
  logic [11:0]  tpl_rsp_row;
  logic [255:0] tpl_rsp_data;

  lk_read_sched u_read_sched (
    .clk           (clk),
    .rst_n         (read_rst_n),
    .station_rst_n (spine_rst_n),
    .win_req_valid (win_req_valid),
    .win_req_slot  (win_req_slot),
    .win_req_level (win_req_level),
    .win_req_row   (win_req_row),
    .win_req_word  (win_req_word),
    .tpl_req_valid (tpl_req_valid),
    .tpl_req_slot  (tpl_req_slot),
    .tpl_req_level (tpl_req_level),
    .tpl_req_row   (tpl_req_row),
    .tpl_req_col   (tpl_req_col),
    .write_take    (write_take),
    .rd_en         (rd_en),
    .rd_addr_even  (rd_addr_even),
    .rd_addr_odd   (rd_addr_odd),
    .win_tag       (win_tag),
    .tpl_tag       (tpl_tag),
    .win_first     (win_first),
    .lat_clear     (lat_clear),
    .win_lat_max   (win_lat_max)
  );

  lk_return u_return (
    .clk            (clk),
    .rst_n          (return_rst_n),
    .rd_en          (rd_en),
    .win_tag        (win_tag),
    .tpl_tag        (tpl_tag),
    .bank_data_even (bank_data_even),
    .bank_data_odd  (bank_data_odd),
    .win_rsp_valid  (win_rsp_valid),
    .win_rsp_slot   (win_rsp_slot),
    .win_rsp_row    (win_rsp_row),
    .win_rsp_data   (win_rsp_data),
    .tpl_rsp_valid  (tpl_rsp_valid),
    .tpl_rsp_slot   (tpl_rsp_slot),
    .tpl_rsp_row    (tpl_rsp_row),
    .tpl_rsp_data   (tpl_rsp_data),
    .win_first      (win_first)
  );

  // ---------------------------------------------------------------------------
  // Feature scheduler and reorder buffer
  // ---------------------------------------------------------------------------
  logic [3:0]  bus_disp_valid;
  logic [7:0]  bus_disp_seq;
  logic [9:0]  bus_disp_x;
  logic [8:0]  bus_disp_y;
  logic [11:0] bus_disp_tag;
  logic [3:0]  bus_res_gnt;
  logic [3:0]  bus_res_req;
  logic [3:0]  bus_res_valid;
  logic [59:0] bus_res_data [LANES + 1];

  logic        reject_valid;
  logic [59:0] reject_data;
  logic        reject_ready;
  logic        done_valid;
  logic [7:0]  done_seq;
  logic        out_fire;
  logic        lost_event;
  logic        reject_event;
  logic        feat_event;
  logic        busy;

  logic [3:0]  cfg_iter_limit;
  logic [7:0]  cfg_stop_thr;
  logic [31:0] cfg_min_det;
  logic [15:0] cfg_lim_h;
  logic [9:0]  cfg_lim_v;
  logic [6:0]  cfg_lim_v2;
  logic [3:0]  cfg_margin_l0;
  logic [2:0]  cfg_margin_l1;
  logic        cfg_margin_l2;

  lk_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (sched_rst_n),
    .s_feat_tvalid    (s_feat_tvalid),
    .s_feat_tready    (s_feat_tready),
    .s_feat_tdata     (s_feat_tdata),
    .row_done_valid   (row_done_valid),
    .row_done_frame   (row_done_frame),
    .row_done_level   (row_done_level),
    .row_done_row     (row_done_row),
    .pair_change_req  (pair_change_req),
    .pair_change_pair (pair_change_pair),
    .band_pair        (band_pair),
    .keep_valid       (keep_valid),
    .keep_row         (keep_row),
    .stream_row       (stream_row),
    .pair_change_ack  (pair_change_ack),
    .cfg_margin_l0    (cfg_margin_l0),
    .cfg_margin_l1    (cfg_margin_l1),
    .cfg_margin_l2    (cfg_margin_l2),
    .disp_valid       (bus_disp_valid),
    .disp_seq         (bus_disp_seq),
    .disp_x           (bus_disp_x),
    .disp_y           (bus_disp_y),
    .disp_tag         (bus_disp_tag),
    .reject_valid     (reject_valid),
    .reject_data      (reject_data),
    .reject_ready     (reject_ready),
    .credit_return    (bus_res_gnt),
    .done_valid       (done_valid),
    .done_seq         (done_seq),
    .out_fire         (out_fire),
    .busy             (busy),
    .feat_event       (feat_event)
  );

  lk_reorder u_reorder (
    .clk          (clk),
    .rst_n        (reorder_rst_n),
    .res_req      (bus_res_req),
    .res_gnt      (bus_res_gnt),
    .res_valid    (bus_res_valid),
    .res_data     (bus_res_data[LANES]),
    .reject_valid (reject_valid),
    .reject_data  (reject_data),
    .reject_ready (reject_ready),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .m_res_tdata  (m_res_tdata),
    .done_valid   (done_valid),
    .done_seq     (done_seq),
    .out_fire     (out_fire),
    .lost_event   (lost_event),
    .reject_event (reject_event)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  lk_regs u_regs (
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_core_rst_n),
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .busy           (busy),
    .band_pair      (band_pair),
    .feat_event     (feat_event),
    .result_event   (out_fire),
    .lost_event     (lost_event),
    .reject_event   (reject_event),
    .win_lat_max    (win_lat_max),
    .row_lat_max    (row_lat_max),
    .lat_clear      (lat_clear),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_stop_thr   (cfg_stop_thr),
    .cfg_min_det    (cfg_min_det),
    .cfg_lim_h      (cfg_lim_h),
    .cfg_lim_v      (cfg_lim_v),
    .cfg_lim_v2     (cfg_lim_v2),
    .cfg_margin_l0  (cfg_margin_l0),
    .cfg_margin_l1  (cfg_margin_l1),
    .cfg_margin_l2  (cfg_margin_l2)
  );

  // ---------------------------------------------------------------------------
  // Lane stations of the dispatch and result buses
  // ---------------------------------------------------------------------------
  // The result bus is an OR chain from u_lane0 down to the reorder buffer
  logic [3:0]   lane_disp_valid;
  logic [31:0]  lane_disp_seq;
  logic [39:0]  lane_disp_x;
  logic [35:0]  lane_disp_y;
  logic [47:0]  lane_disp_tag;
  logic [3:0]   lane_res_gnt;
  logic [3:0]   lane_res_req;
  logic [3:0]   lane_res_valid;
  logic [239:0] lane_res_data;

  assign bus_res_data[0] = '0;

  lk_lane_station u_bus_station0 (
    .clk              (clk),
    .rst_n            (spine_rst_n[0]),
    .bus_disp_valid   (bus_disp_valid[0]),
    .bus_disp_seq     (bus_disp_seq),
    .bus_disp_x       (bus_disp_x),
    .bus_disp_y       (bus_disp_y),
    .bus_disp_tag     (bus_disp_tag),
    .disp_valid       (lane_disp_valid[0]),
    .disp_seq         (lane_disp_seq[7:0]),
    .disp_x           (lane_disp_x[9:0]),
    .disp_y           (lane_disp_y[8:0]),
    .disp_tag         (lane_disp_tag[11:0]),
    .bus_res_gnt      (bus_res_gnt[0]),
    .res_gnt          (lane_res_gnt[0]),
    .res_req          (lane_res_req[0]),
    .res_valid        (lane_res_valid[0]),
    .res_data         (lane_res_data[59:0]),
    .bus_res_req      (bus_res_req[0]),
    .bus_res_valid    (bus_res_valid[0]),
    .bus_res_data_in  (bus_res_data[0]),
    .bus_res_data_out (bus_res_data[1])
  );

  lk_lane_station u_bus_station1 (
    .clk              (clk),
    .rst_n            (spine_rst_n[1]),
    .bus_disp_valid   (bus_disp_valid[1]),
    .bus_disp_seq     (bus_disp_seq),
    .bus_disp_x       (bus_disp_x),
    .bus_disp_y       (bus_disp_y),
    .bus_disp_tag     (bus_disp_tag),
    .disp_valid       (lane_disp_valid[1]),
    .disp_seq         (lane_disp_seq[15:8]),
    .disp_x           (lane_disp_x[19:10]),
    .disp_y           (lane_disp_y[17:9]),
    .disp_tag         (lane_disp_tag[23:12]),
    .bus_res_gnt      (bus_res_gnt[1]),
    .res_gnt          (lane_res_gnt[1]),
    .res_req          (lane_res_req[1]),
    .res_valid        (lane_res_valid[1]),
    .res_data         (lane_res_data[119:60]),
    .bus_res_req      (bus_res_req[1]),
    .bus_res_valid    (bus_res_valid[1]),
    .bus_res_data_in  (bus_res_data[1]),
    .bus_res_data_out (bus_res_data[2])
  );

  lk_lane_station u_bus_station2 (
    .clk              (clk),
    .rst_n            (spine_rst_n[2]),
    .bus_disp_valid   (bus_disp_valid[2]),
    .bus_disp_seq     (bus_disp_seq),
    .bus_disp_x       (bus_disp_x),
    .bus_disp_y       (bus_disp_y),
    .bus_disp_tag     (bus_disp_tag),
    .disp_valid       (lane_disp_valid[2]),
    .disp_seq         (lane_disp_seq[23:16]),
    .disp_x           (lane_disp_x[29:20]),
    .disp_y           (lane_disp_y[26:18]),
    .disp_tag         (lane_disp_tag[35:24]),
    .bus_res_gnt      (bus_res_gnt[2]),
    .res_gnt          (lane_res_gnt[2]),
    .res_req          (lane_res_req[2]),
    .res_valid        (lane_res_valid[2]),
    .res_data         (lane_res_data[179:120]),
    .bus_res_req      (bus_res_req[2]),
    .bus_res_valid    (bus_res_valid[2]),
    .bus_res_data_in  (bus_res_data[2]),
    .bus_res_data_out (bus_res_data[3])
  );

  lk_lane_station u_bus_station3 (
    .clk              (clk),
    .rst_n            (spine_rst_n[3]),
    .bus_disp_valid   (bus_disp_valid[3]),
    .bus_disp_seq     (bus_disp_seq),
    .bus_disp_x       (bus_disp_x),
    .bus_disp_y       (bus_disp_y),
    .bus_disp_tag     (bus_disp_tag),
    .disp_valid       (lane_disp_valid[3]),
    .disp_seq         (lane_disp_seq[31:24]),
    .disp_x           (lane_disp_x[39:30]),
    .disp_y           (lane_disp_y[35:27]),
    .disp_tag         (lane_disp_tag[47:36]),
    .bus_res_gnt      (bus_res_gnt[3]),
    .res_gnt          (lane_res_gnt[3]),
    .res_req          (lane_res_req[3]),
    .res_valid        (lane_res_valid[3]),
    .res_data         (lane_res_data[239:180]),
    .bus_res_req      (bus_res_req[3]),
    .bus_res_valid    (bus_res_valid[3]),
    .bus_res_data_in  (bus_res_data[3]),
    .bus_res_data_out (bus_res_data[4])
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  assign scan_out[3:0] = 4'd0;

  lk_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .disp_valid     (lane_disp_valid[0]),
    .disp_seq       (lane_disp_seq[7:0]),
    .disp_x         (lane_disp_x[9:0]),
    .disp_y         (lane_disp_y[8:0]),
    .disp_tag       (lane_disp_tag[11:0]),
    .res_req        (lane_res_req[0]),
    .res_gnt        (lane_res_gnt[0]),
    .res_valid      (lane_res_valid[0]),
    .res_data       (lane_res_data[59:0]),
    .win_req_valid  (win_req_valid[0]),
    .win_req_slot   (win_req_slot[1:0]),
    .win_req_level  (win_req_level[1:0]),
    .win_req_row    (win_req_row[9:0]),
    .win_req_word   (win_req_word[6:0]),
    .win_rsp_valid  (win_rsp_valid[0]),
    .win_rsp_slot   (win_rsp_slot[1:0]),
    .win_rsp_row    (win_rsp_row[3:0]),
    .win_rsp_data   (win_rsp_data[127:0]),
    .tpl_req_valid  (tpl_req_valid[0]),
    .tpl_req_slot   (tpl_req_slot[1:0]),
    .tpl_req_level  (tpl_req_level[1:0]),
    .tpl_req_row    (tpl_req_row[9:0]),
    .tpl_req_col    (tpl_req_col[10:0]),
    .tpl_rsp_valid  (tpl_rsp_valid[0]),
    .tpl_rsp_slot   (tpl_rsp_slot[1:0]),
    .tpl_rsp_row    (tpl_rsp_row[2:0]),
    .tpl_rsp_data   (tpl_rsp_data[63:0]),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_stop_thr   (cfg_stop_thr),
    .cfg_min_det    (cfg_min_det),
    .cfg_lim_h      (cfg_lim_h),
    .cfg_lim_v      (cfg_lim_v),
    .cfg_lim_v2     (cfg_lim_v2)
  );

  lk_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .disp_valid     (lane_disp_valid[1]),
    .disp_seq       (lane_disp_seq[15:8]),
    .disp_x         (lane_disp_x[19:10]),
    .disp_y         (lane_disp_y[17:9]),
    .disp_tag       (lane_disp_tag[23:12]),
    .res_req        (lane_res_req[1]),
    .res_gnt        (lane_res_gnt[1]),
    .res_valid      (lane_res_valid[1]),
    .res_data       (lane_res_data[119:60]),
    .win_req_valid  (win_req_valid[1]),
    .win_req_slot   (win_req_slot[3:2]),
    .win_req_level  (win_req_level[3:2]),
    .win_req_row    (win_req_row[19:10]),
    .win_req_word   (win_req_word[13:7]),
    .win_rsp_valid  (win_rsp_valid[1]),
    .win_rsp_slot   (win_rsp_slot[3:2]),
    .win_rsp_row    (win_rsp_row[7:4]),
    .win_rsp_data   (win_rsp_data[255:128]),
    .tpl_req_valid  (tpl_req_valid[1]),
    .tpl_req_slot   (tpl_req_slot[3:2]),
    .tpl_req_level  (tpl_req_level[3:2]),
    .tpl_req_row    (tpl_req_row[19:10]),
    .tpl_req_col    (tpl_req_col[21:11]),
    .tpl_rsp_valid  (tpl_rsp_valid[1]),
    .tpl_rsp_slot   (tpl_rsp_slot[3:2]),
    .tpl_rsp_row    (tpl_rsp_row[5:3]),
    .tpl_rsp_data   (tpl_rsp_data[127:64]),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_stop_thr   (cfg_stop_thr),
    .cfg_min_det    (cfg_min_det),
    .cfg_lim_h      (cfg_lim_h),
    .cfg_lim_v      (cfg_lim_v),
    .cfg_lim_v2     (cfg_lim_v2)
  );

  lk_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .disp_valid     (lane_disp_valid[2]),
    .disp_seq       (lane_disp_seq[23:16]),
    .disp_x         (lane_disp_x[29:20]),
    .disp_y         (lane_disp_y[26:18]),
    .disp_tag       (lane_disp_tag[35:24]),
    .res_req        (lane_res_req[2]),
    .res_gnt        (lane_res_gnt[2]),
    .res_valid      (lane_res_valid[2]),
    .res_data       (lane_res_data[179:120]),
    .win_req_valid  (win_req_valid[2]),
    .win_req_slot   (win_req_slot[5:4]),
    .win_req_level  (win_req_level[5:4]),
    .win_req_row    (win_req_row[29:20]),
    .win_req_word   (win_req_word[20:14]),
    .win_rsp_valid  (win_rsp_valid[2]),
    .win_rsp_slot   (win_rsp_slot[5:4]),
    .win_rsp_row    (win_rsp_row[11:8]),
    .win_rsp_data   (win_rsp_data[383:256]),
    .tpl_req_valid  (tpl_req_valid[2]),
    .tpl_req_slot   (tpl_req_slot[5:4]),
    .tpl_req_level  (tpl_req_level[5:4]),
    .tpl_req_row    (tpl_req_row[29:20]),
    .tpl_req_col    (tpl_req_col[32:22]),
    .tpl_rsp_valid  (tpl_rsp_valid[2]),
    .tpl_rsp_slot   (tpl_rsp_slot[5:4]),
    .tpl_rsp_row    (tpl_rsp_row[8:6]),
    .tpl_rsp_data   (tpl_rsp_data[191:128]),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_stop_thr   (cfg_stop_thr),
    .cfg_min_det    (cfg_min_det),
    .cfg_lim_h      (cfg_lim_h),
    .cfg_lim_v      (cfg_lim_v),
    .cfg_lim_v2     (cfg_lim_v2)
  );

  lk_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .disp_valid     (lane_disp_valid[3]),
    .disp_seq       (lane_disp_seq[31:24]),
    .disp_x         (lane_disp_x[39:30]),
    .disp_y         (lane_disp_y[35:27]),
    .disp_tag       (lane_disp_tag[47:36]),
    .res_req        (lane_res_req[3]),
    .res_gnt        (lane_res_gnt[3]),
    .res_valid      (lane_res_valid[3]),
    .res_data       (lane_res_data[239:180]),
    .win_req_valid  (win_req_valid[3]),
    .win_req_slot   (win_req_slot[7:6]),
    .win_req_level  (win_req_level[7:6]),
    .win_req_row    (win_req_row[39:30]),
    .win_req_word   (win_req_word[27:21]),
    .win_rsp_valid  (win_rsp_valid[3]),
    .win_rsp_slot   (win_rsp_slot[7:6]),
    .win_rsp_row    (win_rsp_row[15:12]),
    .win_rsp_data   (win_rsp_data[511:384]),
    .tpl_req_valid  (tpl_req_valid[3]),
    .tpl_req_slot   (tpl_req_slot[7:6]),
    .tpl_req_level  (tpl_req_level[7:6]),
    .tpl_req_row    (tpl_req_row[39:30]),
    .tpl_req_col    (tpl_req_col[43:33]),
    .tpl_rsp_valid  (tpl_rsp_valid[3]),
    .tpl_rsp_slot   (tpl_rsp_slot[7:6]),
    .tpl_rsp_row    (tpl_rsp_row[11:9]),
    .tpl_rsp_data   (tpl_rsp_data[255:192]),
    .cfg_iter_limit (cfg_iter_limit),
    .cfg_stop_thr   (cfg_stop_thr),
    .cfg_min_det    (cfg_min_det),
    .cfg_lim_h      (cfg_lim_h),
    .cfg_lim_v      (cfg_lim_v),
    .cfg_lim_v2     (cfg_lim_v2)
  );

endmodule
