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

  // The copy follows its input into reset at once and out of it one clock
  // later. Every copy therefore asserts with the synchronized reset and
  // releases on one common edge, and only the release is timed from here.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Scan shift drives the pin straight through
  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
