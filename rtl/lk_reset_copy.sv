// ---------------------------------------------------------------------------
// lk_reset_copy.sv : registered copy of a synchronized reset
// ---------------------------------------------------------------------------
module lk_reset_copy (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  // The input is already synchronous, so the copy flop takes it like data
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
  end

  // Scan shift drives the pin straight through
  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
