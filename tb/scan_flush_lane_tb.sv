// ---------------------------------------------------------------------------
// scan_flush_lane_tb.sv : scan shift of the lane's gate netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_lane_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS    = 4;

  // ---------------------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------
  // Functional inputs are held at 0 so that nothing but the chains is
  // unknown after the flush.
  lk_lane u_lane (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .disp_valid     (1'b0),
    .disp_seq       ('0),
    .disp_x         ('0),
    .disp_y         ('0),
    .disp_tag       ('0),
    .res_req        (),
    .res_gnt        (1'b0),
    .res_valid      (),
    .res_data       (),
    .win_req_valid  (),
    .win_req_slot   (),
    .win_req_level  (),
    .win_req_row    (),
    .win_req_word   (),
    .win_rsp_valid  (1'b0),
    .win_rsp_slot   ('0),
    .win_rsp_row    ('0),
    .win_rsp_data   ('0),
    .tpl_req_valid  (),
    .tpl_req_slot   (),
    .tpl_req_level  (),
    .tpl_req_row    (),
    .tpl_req_col    (),
    .tpl_rsp_valid  (1'b0),
    .tpl_rsp_slot   ('0),
    .tpl_rsp_row    ('0),
    .tpl_rsp_data   ('0),
    .cfg_iter_limit ('0),
    .cfg_stop_thr   ('0),
    .cfg_min_det    ('0),
    .cfg_lim_h      ('0),
    .cfg_lim_v      ('0),
    .cfg_lim_v2     ('0)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The chain trace writes scan_gate_hold from the netlist. It holds every
  // gate's functional enable at 0 from time 0, so that only the test enable
  // opens the gates while the chains shift, and checks at the end that each
  // gate passed every clock edge.
  bind lk_lane scan_gate_hold u_gate_hold ();

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  scan_flush_checker #(
    .CHAINS (CHAINS)
  ) u_checker (
    .clk      (clk),
    .start    (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
