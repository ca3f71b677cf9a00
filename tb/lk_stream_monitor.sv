// ---------------------------------------------------------------------------
// lk_stream_monitor.sv : AXI4-Stream master rules at a block output
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lk_stream_monitor #(
  parameter string NAME  = "stream",
  parameter int    WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] tdata,
  input  logic             check_unknown,
  output int               errors
);

  logic             pin_1        = 1'b1;
  logic             pin_2        = 1'b1;
  bit               reset_seen   = 1'b0;
  bit               stalled      = 1'b0;
  logic [WIDTH-1:0] stalled_data = '0;
  bit               keep_going   = 1'b0;

  initial begin
    errors     = 0;
    keep_going = $test$plusargs("keep_going");
  end

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL %s: %s (%0t)", NAME, message, $time);
    if (!keep_going) begin
      $error("%s: %s", NAME, message);
      $finish;
    end
  endfunction

  // The synchronizer holds the block in reset from the second edge after the pin falls
  // Shift mode loads every register of a netlist, so nothing is judged from
  // there until the next reset
  always @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      reset_seen = 1'b0;
    end else if (pin_2 === 1'b0) begin
      reset_seen = 1'b1;
      stalled    = 1'b0;
      if (tvalid !== 1'b0)
        report("tvalid not 0 while the block is in reset");
    end else if (reset_seen) begin
      if (check_unknown && $isunknown(tvalid))
        report("tvalid unknown after reset");
      else if (check_unknown && tvalid === 1'b1 && $isunknown(tdata))
        report("tdata unknown while tvalid");
      if (stalled) begin
        if (tvalid !== 1'b1)
          report("tvalid fell before the handshake");
        else if (tdata !== stalled_data)
          report($sformatf("tdata changed while stalled: %h became %h", stalled_data, tdata));
      end
      stalled      = (tvalid === 1'b1) && (tready !== 1'b1);
      stalled_data = tdata;
    end
    pin_2 <= pin_1;
    pin_1 <= rst_n;
  end

endmodule
