// ---------------------------------------------------------------------------
// lk_axil_monitor.sv : AXI4-Lite slave rules at the register port
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lk_axil_monitor (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        test_mode,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output int          errors
);

  logic        pin_1          = 1'b1;
  logic        pin_2          = 1'b1;
  bit          reset_seen     = 1'b0;
  int          addresses      = 0;
  int          data_beats     = 0;
  int          responses      = 0;
  int          reads          = 0;
  int          read_responses = 0;
  bit          b_stalled      = 1'b0;
  bit          r_stalled      = 1'b0;
  logic [1:0]  b_held         = '0;
  logic [33:0] r_held         = '0;
  bit          keep_going     = 1'b0;

  initial begin
    errors     = 0;
    keep_going = $test$plusargs("keep_going");
  end

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL axil: %s (%0t)", message, $time);
    if (!keep_going) begin
      $error("axil: %s", message);
      $finish;
    end
  endfunction

  // Shift mode loads every register of a netlist, so nothing is judged from
  // there until the next reset
  always @(posedge lite_clk) begin
    if (test_mode !== 1'b0) begin
      reset_seen = 1'b0;
    end else if (pin_2 === 1'b0) begin
      reset_seen     = 1'b1;
      addresses      = 0;
      data_beats     = 0;
      responses      = 0;
      reads          = 0;
      read_responses = 0;
      b_stalled      = 1'b0;
      r_stalled      = 1'b0;
      if ({awready, wready, bvalid, arready, rvalid} !== 5'b0)
        report($sformatf("ready or valid not 0 in reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                         awready, wready, bvalid, arready, rvalid));
    end else if (reset_seen) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        report("a ready or valid is unknown after reset");

      // Responses hold until taken
      if (b_stalled && (bvalid !== 1'b1 || bresp !== b_held))
        report("B response dropped or changed before bready");
      if (r_stalled && (rvalid !== 1'b1 || {rresp, rdata} !== r_held))
        report("R response dropped or changed before rready");

      // Responses only for accepted requests
      if (bvalid === 1'b1 && responses >= addresses)
        report("bvalid without an accepted write address");
      if (bvalid === 1'b1 && responses >= data_beats)
        report("bvalid without accepted write data");
      if (rvalid === 1'b1 && read_responses >= reads)
        report("rvalid without an accepted read address");
      if (rvalid === 1'b1 && $isunknown({rresp, rdata}))
        report("read data unknown while rvalid");

      if (awvalid && awready)
        addresses++;
      if (wvalid && wready)
        data_beats++;
      if (bvalid && bready)
        responses++;
      if (arvalid && arready)
        reads++;
      if (rvalid && rready)
        read_responses++;
      b_stalled = (bvalid === 1'b1) && (bready !== 1'b1);
      r_stalled = (rvalid === 1'b1) && (rready !== 1'b1);
      b_held    = bresp;
      r_held    = {rresp, rdata};
    end
    pin_2 <= pin_1;
    pin_1 <= lite_rst_n;
  end

endmodule
