// ---------------------------------------------------------------------------
// scan_flush_reset_watch.sv : lane reset pins held steady in shift
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_flush_reset_watch #(
  parameter int LANES   = 4,
  parameter int REPORTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [LANES-1:0] lane_rst_n,
  output logic             steady
);

  // ---------------------------------------------------------------------------
  // Release edges
  // ---------------------------------------------------------------------------
  // The pins may still rise in the time step of the second edge, so a change
  // counts only after that step.
  int  release_edges  = 0;
  int  watched_cycles = 0;
  real steady_from    = 0.0;

  always @(posedge clk) begin
    if (steady) begin
      watched_cycles++;
    end
    if (rst_n !== 1'b1 || test_mode !== 1'b1) begin
      release_edges = 0;
    end else if (release_edges < 2) begin
      release_edges++;
      steady_from = $realtime;
    end
  end

  assign steady = release_edges == 2 && rst_n === 1'b1 && test_mode === 1'b1;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  int edge_errors   [LANES] = '{default: 0};
  int change_errors [LANES] = '{default: 0};

  function automatic void report(int lane, int count, string message);
    if (count <= REPORTS) begin
      $display("FAIL lane %0d: u_lane%0d.rst_n %s at %0.1f ns, steady 1 from %0.1f ns", lane, lane, message, $realtime, steady_from);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The edge checks read sampled values, because the kit's flops are
  // primitives that change in the same region as a procedural read.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assert property (@(clk) steady |-> lane_rst_n[lane] === 1'b1)
      else begin
        edge_errors[lane]++;
        report(lane, edge_errors[lane], $sformatf("is %b at a clock edge", $sampled(lane_rst_n[lane])));
      end
  end

  logic [LANES-1:0] previous;

  always @(lane_rst_n) begin
    if (steady && $realtime > steady_from) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_rst_n[lane] !== previous[lane]) begin
          change_errors[lane]++;
          report(lane, change_errors[lane], $sformatf("changes from %b to %b", previous[lane], lane_rst_n[lane]));
        end
      end
    end
    previous = lane_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  final begin
    int failures;

    $display("FIGURE reset_watch_lanes %0d", LANES);
    $display("FIGURE reset_watch_cycles %0d", watched_cycles);
    failures = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (edge_errors[lane] + change_errors[lane] > 0) begin
        $display("FAIL lane %0d: not 1 at %0d clock edges, %0d changes", lane, edge_errors[lane], change_errors[lane]);
      end
      failures += edge_errors[lane] + change_errors[lane];
    end
    if (watched_cycles == 0) begin
      $error("FAIL reset pins of %0d lanes never watched", LANES);
    end else if (failures == 0) begin
      $display("PASS reset pins of %0d lanes steady for %0d cycles", LANES, watched_cycles);
    end else begin
      $error("FAIL reset pins of %0d lanes, %0d errors in %0d cycles", LANES, failures, watched_cycles);
    end
  end

endmodule
