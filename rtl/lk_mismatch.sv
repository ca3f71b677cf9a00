// ---------------------------------------------------------------------------
// lk_mismatch.sv : template mismatch and vector b
// ---------------------------------------------------------------------------
module lk_mismatch
  import lk_pkg::*;
#(
  parameter int P = PIXELS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pixel_valid,
  input  logic                    pixel_first,
  input  logic                    pixel_last,
  input  logic [P-1:0][19:0]      warped,
  input  logic [P-1:0][7:0]       tpl,
  input  logic [P-1:0][8:0]       delta_x,
  input  logic [P-1:0][8:0]       delta_y,
  input  logic [P-1:0]            double_x,
  input  logic                    double_y,

  output logic                    b_valid,
  output logic signed [20:0]      b_x,
  output logic signed [20:0]      b_y
);

  // ---------------------------------------------------------------------------
  // Difference to the template
  // ---------------------------------------------------------------------------
  logic [P-1:0][15:0] diff;
  logic [P-1:0][8:0]  diff_delta_x;
  logic [P-1:0][8:0]  diff_delta_y;
  logic [P-1:0]       diff_double_x;
  logic               diff_double_y;
  logic               diff_valid;
  logic               diff_first;
  logic               diff_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff        <= '0;
      diff_delta_x  <= '0;
      diff_delta_y  <= '0;
      diff_double_x <= '0;
      diff_double_y <= 1'b0;
      diff_valid  <= 1'b0;
      diff_first  <= 1'b0;
      diff_last   <= 1'b0;
    end else begin
      for (int m = 0; m < P; m++) begin
        diff[m] <= 16'($signed({2'd0, tpl[m], 6'd0}) - $signed({2'd0, 14'((warped[m] + 20'd32) >> 6)}));
      end
      diff_delta_x  <= delta_x;
      diff_delta_y  <= delta_y;
      diff_double_x <= double_x;
      diff_double_y <= double_y;
      diff_valid  <= pixel_valid;
      diff_first  <= pixel_valid && pixel_first;
      diff_last   <= pixel_valid && pixel_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Gradient products
  // ---------------------------------------------------------------------------
  logic [P-1:0][23:0] product_x;
  logic [P-1:0][23:0] product_y;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x     <= '0;
      product_y     <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      for (int m = 0; m < P; m++) begin
        logic signed [22:0] term_x;
        logic signed [22:0] term_y;

        term_x       = $signed(diff_delta_x[m]) * $signed(diff[m]);
        term_y       = $signed(diff_delta_y[m]) * $signed(diff[m]);
        product_x[m] <= 24'(term_x) <<< diff_double_x[m];
        product_y[m] <= 24'(term_y) <<< diff_double_y;
      end
      product_valid <= diff_valid;
      product_first <= diff_first;
      product_last  <= diff_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation over the turn
  // ---------------------------------------------------------------------------
  logic signed [30:0] accum_x;
  logic signed [30:0] accum_y;
  logic signed [30:0] total_x;
  logic signed [30:0] total_y;

  always_comb begin
    total_x = product_first ? 31'sd0 : accum_x;
    total_y = product_first ? 31'sd0 : accum_y;
    for (int m = 0; m < P; m++) begin
      total_x = total_x + 31'($signed(product_x[m]));
      total_y = total_y + 31'($signed(product_y[m]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_x <= '0;
      accum_y <= '0;
      b_x     <= '0;
      b_y     <= '0;
      b_valid <= 1'b0;
    end else begin
      b_valid <= product_valid && product_last;
      if (product_valid) begin
        accum_x <= total_x;
        accum_y <= total_y;
      end
      if (product_valid && product_last) begin
        b_x <= 21'(total_x >>> 10);
        b_y <= 21'(total_y >>> 10);
      end
    end
  end

endmodule
