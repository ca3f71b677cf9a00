// ---------------------------------------------------------------------------
// lk_reset_sync.sv : two-flop reset synchronizer with test bypass
// ---------------------------------------------------------------------------
module lk_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_clocked_n
);

  logic stage_first;
  logic stage_second;

  // Both edges of the reset are taken on the clock, so these two flops have no reset of their own
  always_ff @(posedge clk) begin
    stage_first  <= rst_in_n;
    stage_second <= stage_first;
  end

  // Scan shift drives the pin straight through
  assign rst_out_n = test_mode ? rst_in_n : stage_second;

  // Reset copies take the flop itself, so that test_mode reaches them only through their own bypass
  assign rst_clocked_n = stage_second;

endmodule
