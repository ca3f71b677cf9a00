// ---------------------------------------------------------------------------
// lk_grad.sv : template gradients and structure matrix sums
// ---------------------------------------------------------------------------
module lk_grad
  import lk_pkg::*;
#(
  parameter int P = PIXELS_PER_CYCLE
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    stream_valid,
  input  logic [2:0]              stream_chunk,
  input  logic [P*8-1:0]          stream_pixels,

  input  logic                    process_valid,
  input  logic [2:0]              process_row,
  input  logic [2:0]              process_chunk,
  input  logic                    process_first,
  input  logic                    process_last,

  output logic [P-1:0][7:0]       tpl,
  output logic [P-1:0][8:0]       delta_x,
  output logic [P-1:0][8:0]       delta_y,
  output logic [P-1:0]            double_x,
  output logic                    double_y,

  output logic [15:0]             sum_xx,
  output logic [15:0]             sum_yy,
  output logic signed [16:0]      sum_xy
);

  localparam int CHUNKS     = 8 / P;
  localparam int CHUNK_BITS = $clog2(CHUNKS);

  // ---------------------------------------------------------------------------
  // Three-row line window
  // ---------------------------------------------------------------------------
  // Rows are held as pixel arrays indexed by 3-bit columns, so that no read
  // can leave a row.
  logic [7:0][7:0]             row_prev;
  logic [7:0][7:0]             row_cur;
  logic [7:0][7:0]             row_next;
  logic [CHUNKS-1:0][P*8-1:0]  row_done;
  logic                        row_end;

  assign row_end = stream_valid && (stream_chunk == 3'(CHUNKS - 1));

  always_comb begin
    row_done                               = row_next;
    row_done[stream_chunk[CHUNK_BITS-1:0]] = stream_pixels;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_prev <= '0;
      row_cur  <= '0;
      row_next <= '0;
    end else if (stream_valid) begin
      row_next <= row_done;
      if (row_end) begin
        row_prev <= row_cur;
        row_cur  <= row_done;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Central differences, doubled one-sided at the border
  // ---------------------------------------------------------------------------
  // Each gradient leaves as the 9-bit difference and a flag that doubles it,
  // so the products below work on the narrower operand.
  logic [P-1:0][7:0]  tpl_next;
  logic [P-1:0][8:0]  delta_x_next;
  logic [P-1:0][8:0]  delta_y_next;
  logic [P-1:0]       double_x_next;

  always_comb begin
    for (int m = 0; m < P; m++) begin
      logic [2:0]  column;
      logic [2:0]  left;
      logic [2:0]  right;
      logic [7:0]  pixel_left;
      logic [7:0]  pixel_right;
      logic [7:0]  pixel_up;
      logic [7:0]  pixel_down;

      column           = 3'(process_chunk * 3'(P)) + 3'(m);
      left             = (column == 3'd0) ? 3'd0 : column - 3'd1;
      right            = (column == 3'd7) ? 3'd7 : column + 3'd1;
      pixel_left       = row_cur[left];
      pixel_right      = row_cur[right];
      pixel_up         = (process_row == 3'd0) ? row_cur[column] : row_prev[column];
      pixel_down       = (process_row == 3'd7) ? row_cur[column] : stream_pixels[m*8 +: 8];
      tpl_next[m]      = row_cur[column];
      delta_x_next[m]  = {1'b0, pixel_right} - {1'b0, pixel_left};
      delta_y_next[m]  = {1'b0, pixel_down} - {1'b0, pixel_up};
      double_x_next[m] = column == 3'd0 || column == 3'd7;
    end
  end

  logic gradient_valid;
  logic gradient_first;
  logic gradient_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl            <= '0;
      delta_x        <= '0;
      delta_y        <= '0;
      double_x       <= '0;
      double_y       <= 1'b0;
      gradient_valid <= 1'b0;
      gradient_first <= 1'b0;
      gradient_last  <= 1'b0;
    end else begin
      tpl            <= tpl_next;
      delta_x        <= delta_x_next;
      delta_y        <= delta_y_next;
      double_x       <= double_x_next;
      double_y       <= process_row == 3'd0 || process_row == 3'd7;
      gradient_valid <= process_valid;
      gradient_first <= process_valid && process_first;
      gradient_last  <= process_valid && process_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Gradient products
  // ---------------------------------------------------------------------------
  logic [P-1:0][17:0]        product_xx;
  logic [P-1:0][17:0]        product_yy;
  logic [P-1:0][18:0]        product_xy;
  logic                      product_valid;
  logic                      product_first;
  logic                      product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_xx    <= '0;
      product_yy    <= '0;
      product_xy    <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      for (int m = 0; m < P; m++) begin
        logic [7:0]         size_x;
        logic [7:0]         size_y;
        logic [15:0]        square_x;
        logic [15:0]        square_y;
        logic signed [16:0] product_cross;

        size_x        = delta_x[m][8] ? 8'(-delta_x[m]) : delta_x[m][7:0];
        size_y        = delta_y[m][8] ? 8'(-delta_y[m]) : delta_y[m][7:0];
        square_x      = size_x * size_x;
        square_y      = size_y * size_y;
        product_cross         = $signed(delta_x[m]) * $signed(delta_y[m]);
        product_xx[m] <= {2'd0, square_x} << {double_x[m], 1'b0};
        product_yy[m] <= {2'd0, square_y} << {double_y, 1'b0};
        product_xy[m] <= 19'(product_cross) <<< (2'(double_x[m]) + 2'(double_y));
      end
      product_valid <= gradient_valid;
      product_first <= gradient_first;
      product_last  <= gradient_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Structure matrix sums
  // ---------------------------------------------------------------------------
  // Only the sums shifted right by 8 leave the unit, as the solve uses them.
  logic [23:0]        total_xx;
  logic [23:0]        total_yy;
  logic signed [24:0] total_xy;
  logic [23:0]        accum_xx;
  logic [23:0]        accum_yy;
  logic signed [24:0] accum_xy;

  always_comb begin
    total_xx = product_first ? 24'd0 : accum_xx;
    total_yy = product_first ? 24'd0 : accum_yy;
    total_xy = product_first ? 25'sd0 : accum_xy;
    for (int m = 0; m < P; m++) begin
      total_xx = total_xx + 24'(product_xx[m]);
      total_yy = total_yy + 24'(product_yy[m]);
      total_xy = total_xy + 25'($signed(product_xy[m]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_xx <= '0;
      accum_yy <= '0;
      accum_xy <= '0;
      sum_xx   <= '0;
      sum_yy   <= '0;
      sum_xy   <= '0;
    end else if (product_valid) begin
      accum_xx <= total_xx;
      accum_yy <= total_yy;
      accum_xy <= total_xy;
      if (product_last) begin
        sum_xx <= total_xx[23:8];
        sum_yy <= total_yy[23:8];
        sum_xy <= total_xy[24:8];
      end
    end
  end

endmodule
