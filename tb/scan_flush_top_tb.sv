// ---------------------------------------------------------------------------
// scan_flush_top_tb.sv : scan shift of the top's gate netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_top_tb;

  localparam real PERIOD_NS    = 40.0;
  localparam int  CHAINS       = 20;
  localparam int  LANES        = 4;
  localparam int  RESET_CYCLES = 8;

  // ---------------------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------------------
  // Both clocks run together at the shift period.
  logic              clk        = 1'b0;
  logic              test_mode  = 1'b1;
  logic              rst_n      = 1'b0;
  logic              lite_rst_n = 1'b0;
  logic              flush_start;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reset release
  // ---------------------------------------------------------------------------
  // The lane pins follow the core synchronizer, which is out of the chains
  // and passes the release on the second rising edge. The flush waits for
  // that edge, when the watch of the pins begins.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Top
  // ---------------------------------------------------------------------------
  // Functional inputs are held at 0 so that nothing but the chains is
  // unknown after the flush.
  lk_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (clk),
    .lite_rst_n     (lite_rst_n),
    .s_rows_tvalid  (1'b0),
    .s_rows_tready  (),
    .s_rows_tdata   ('0),
    .s_rows_tuser   ('0),
    .s_rows_tlast   (1'b0),
    .s_feat_tvalid  (1'b0),
    .s_feat_tready  (),
    .s_feat_tdata   ('0),
    .m_res_tvalid   (),
    .m_res_tready   (1'b0),
    .m_res_tdata    (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b1),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Lane reset pins
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] lane_rst_n;

  assign lane_rst_n = {u_tracker.u_lane3.rst_n, u_tracker.u_lane2.rst_n, u_tracker.u_lane1.rst_n, u_tracker.u_lane0.rst_n};

  scan_flush_reset_watch #(
    .LANES (LANES)
  ) u_reset_watch (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n),
    .steady     (flush_start)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The chain trace writes scan_gate_hold from the netlist. It holds every
  // gate's functional enable at 0 from time 0, so that only the test enable
  // opens the gates while the chains shift, and checks at the end that each
  // gate passed every clock edge.
  bind lk_tracker scan_gate_hold u_gate_hold ();

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  scan_flush_checker #(
    .CHAINS (CHAINS)
  ) u_checker (
    .clk      (clk),
    .start    (flush_start),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
