// ---------------------------------------------------------------------------
// lk_warp.sv : bilinear warp of window pixels
// ---------------------------------------------------------------------------
module lk_warp
  import lk_pkg::*;
#(
  parameter int P = PIXELS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [71:0]             row_upper,
  input  logic [71:0]             row_lower,
  input  logic [2:0]              row_column,
  input  logic [5:0]              frac_x,
  input  logic [5:0]              frac_y,

  output logic [P-1:0][19:0]      warped
);

  // ---------------------------------------------------------------------------
  // Window pixels of this pixel group
  // ---------------------------------------------------------------------------
  logic [(P+1)*8-1:0] upper;
  logic [(P+1)*8-1:0] lower;
  logic [5:0]         fx;
  logic [5:0]         fy_window;

  assign upper = row_upper[int'(row_column)*P*8 +: (P+1)*8];
  assign lower = row_lower[int'(row_column)*P*8 +: (P+1)*8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fx        <= '0;
      fy_window <= '0;
    end else begin
      fx        <= frac_x;
      fy_window <= frac_y;
    end
  end

  // ---------------------------------------------------------------------------
  // Horizontal interpolation
  // ---------------------------------------------------------------------------
  logic [P-1:0][13:0] h0;
  logic [P-1:0][13:0] h1;
  logic [5:0]         fy;

  logic [P-1:0][13:0] h0_next;
  logic [P-1:0][13:0] h1_next;

  always_comb begin
    for (int m = 0; m < P; m++) begin
      logic signed [15:0] slope_upper;
      logic signed [15:0] slope_lower;

      slope_upper = $signed({1'b0, fx}) * ($signed({1'b0, upper[(m+1)*8 +: 8]}) - $signed({1'b0, upper[m*8 +: 8]}));
      slope_lower = $signed({1'b0, fx}) * ($signed({1'b0, lower[(m+1)*8 +: 8]}) - $signed({1'b0, lower[m*8 +: 8]}));
      h0_next[m]  = 14'($signed({2'd0, upper[m*8 +: 8], 6'd0}) + slope_upper);
      h1_next[m]  = 14'($signed({2'd0, lower[m*8 +: 8], 6'd0}) + slope_lower);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h0 <= '0;
      h1 <= '0;
      fy <= '0;
    end else begin
      h0 <= h0_next;
      h1 <= h1_next;
      fy <= fy_window;
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical interpolation
  // ---------------------------------------------------------------------------
  logic [P-1:0][19:0] warped_next;

  always_comb begin
    for (int m = 0; m < P; m++) begin
      logic signed [21:0] slope;

      slope          = $signed({1'b0, fy}) * ($signed({1'b0, h1[m]}) - $signed({1'b0, h0[m]}));
      warped_next[m] = 20'($signed({2'd0, h0[m], 6'd0}) + slope);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warped <= '0;
    end else begin
      warped <= warped_next;
    end
  end

endmodule
