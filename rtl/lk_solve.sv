// ---------------------------------------------------------------------------
// lk_solve.sv : 2x2 solve, displacement update and limits
// ---------------------------------------------------------------------------
module lk_solve
  import lk_pkg::*;
#(
  parameter int P = PIXELS_PER_CYCLE
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  input  logic [1:0]                   start_slot,
  input  logic                         start_first,
  input  logic signed [20:0]           b_x,
  input  logic signed [20:0]           b_y,
  input  logic [15:0]                  sum_xx,
  input  logic [15:0]                  sum_yy,
  input  logic signed [16:0]           sum_xy,

  input  logic [SLOTS-1:0][15:0]       slot_gxx,
  input  logic [SLOTS-1:0][15:0]       slot_gyy,
  input  logic [SLOTS-1:0][16:0]       slot_gxy,
  input  logic [SLOTS-1:0][5:0]        slot_bits,
  input  logic [SLOTS-1:0][16:0]       slot_recip,
  input  logic [SLOTS-1:0][1:0]        slot_level,
  input  logic [SLOTS-1:0][17:0]       slot_vx,
  input  logic [SLOTS-1:0][17:0]       slot_vy,

  input  logic [31:0]                  cfg_min_det,
  input  logic [7:0]                   cfg_stop_thr,
  input  logic [15:0]                  cfg_lim_h,
  input  logic [9:0]                   cfg_lim_v,
  input  logic [6:0]                   cfg_lim_v2,

  output logic                         matrix_valid,
  output logic [1:0]                   matrix_slot,
  output logic [15:0]                  matrix_gxx,
  output logic [15:0]                  matrix_gyy,
  output logic [16:0]                  matrix_gxy,
  output logic [5:0]                   matrix_bits,
  output logic [16:0]                  matrix_recip,

  output logic                         result_valid,
  output logic [1:0]                   result_slot,
  output logic signed [17:0]           result_vx,
  output logic signed [17:0]           result_vy,
  output logic                         result_lost_det,
  output logic                         result_lost_limit,
  output logic                         result_stop
);

  // The divider takes three quotient bits a cycle only where a turn is as
  // short as the first-iteration program.
  localparam int DIV_STEPS  = (P == 4) ? 3 : 1;
  localparam int DIV_CYCLES = 18 / DIV_STEPS;

  // Micro steps of the front; a later iteration skips the determinant and
  // the divider
  localparam logic [4:0] STEP_DET_A   = 5'd0;
  localparam logic [4:0] STEP_DET_B   = 5'd1;
  localparam logic [4:0] STEP_A_1     = 5'd2;
  localparam logic [4:0] STEP_A_2     = 5'd3;
  localparam logic [4:0] STEP_A_3     = 5'd4;
  localparam logic [4:0] STEP_A_4     = 5'd5;
  localparam logic [4:0] STEP_A_DONE  = 5'd6;
  localparam logic [4:0] STEP_DIV_END = 5'(3 + DIV_CYCLES);
  localparam logic [4:0] STEP_R_1     = STEP_DIV_END + 5'd1;
  localparam logic [4:0] STEP_R_2     = STEP_DIV_END + 5'd2;
  localparam logic [4:0] STEP_R_3     = STEP_DIV_END + 5'd3;
  localparam logic [4:0] STEP_R_4     = STEP_DIV_END + 5'd4;
  localparam logic [4:0] STEP_R_DONE  = STEP_DIV_END + 5'd5;

  // ---------------------------------------------------------------------------
  // Operands of one solve
  // ---------------------------------------------------------------------------
  logic                busy;
  logic [4:0]          step;
  logic [1:0]          slot;
  logic                first;
  logic signed [20:0]  bsx;
  logic signed [20:0]  bsy;
  logic [15:0]         gxx;
  logic [15:0]         gyy;
  logic signed [16:0]  gxy;
  logic [5:0]          bits;
  logic [16:0]         recip;
  logic                det_lost;

  logic signed [39:0]  product;
  logic signed [39:0]  partial;
  logic signed [38:0]  ax;
  logic signed [38:0]  ay;
  logic signed [33:0]  det;
  logic [33:0]         det_limit;
  logic [5:0]          det_bits;
  logic [32:0]         det_norm;
  logic [32:0]         divisor;
  logic [34:0]         remainder;
  logic [17:0]         quotient;

  logic signed [43:0]  q_value;
  logic                q_valid;
  logic                q_axis;

  // The mismatch holds b, and the gradient unit its sums, until the end of
  // the next turn, past the last step that reads them (the matrix handover
  // included), so the operands are taken from there.
  assign bsx = b_x;
  assign bsy = b_y;
  assign gxx = first ? sum_xx : slot_gxx[slot];
  assign gyy = first ? sum_yy : slot_gyy[slot];
  assign gxy = first ? sum_xy : slot_gxy[slot];

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic [4:0] step_next;

  always_comb begin
    step_next = step + 5'd1;
    if (!first && step == STEP_A_DONE) begin
      step_next = STEP_R_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      step  <= '0;
      slot  <= '0;
      first <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      step  <= start_first ? STEP_DET_A : STEP_A_1;
      slot  <= start_slot;
      first <= start_first;
    end else if (busy) begin
      step <= step_next;
      if (step == STEP_R_DONE) begin
        busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shared multiplier
  // ---------------------------------------------------------------------------
  logic signed [21:0] operand_a;
  logic signed [17:0] operand_b;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (step)
      STEP_DET_A: begin
        operand_a = 22'(gxx);
        operand_b = 18'(gyy);
      end
      STEP_DET_B: begin
        operand_a = 22'(gxy);
        operand_b = 18'(gxy);
      end
      STEP_A_1: begin
        operand_a = 22'(bsx);
        operand_b = 18'(gyy);
      end
      STEP_A_2: begin
        operand_a = 22'(bsy);
        operand_b = 18'(gxy);
      end
      STEP_A_3: begin
        operand_a = 22'(bsy);
        operand_b = 18'(gxx);
      end
      STEP_A_4: begin
        operand_a = 22'(bsx);
        operand_b = 18'(gxy);
      end
      STEP_R_1: begin
        operand_a = $signed({2'b00, ax[19:0]});
        operand_b = 18'(recip);
      end
      STEP_R_2: begin
        operand_a = 22'(ax >>> 20);
        operand_b = 18'(recip);
      end
      STEP_R_3: begin
        operand_a = $signed({2'b00, ay[19:0]});
        operand_b = 18'(recip);
      end
      STEP_R_4: begin
        operand_a = 22'(ay >>> 20);
        operand_b = 18'(recip);
      end
      default: begin
        operand_a = '0;
        operand_b = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (busy) begin
      product <= 40'(operand_a * operand_b);
    end
  end

  // ---------------------------------------------------------------------------
  // Products to ax, ay, det and q
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      ax      <= '0;
      ay      <= '0;
      det     <= '0;
      q_value <= '0;
      q_valid <= 1'b0;
      q_axis  <= 1'b0;
    end else begin
      q_valid <= 1'b0;
      if (busy) begin
        case (step)
          STEP_DET_B,
          STEP_A_4,
          STEP_R_2,
          STEP_R_4: begin
            partial <= product;
          end
          STEP_A_1: begin
            det <= 34'(partial - product);
          end
          STEP_A_2: begin
            partial <= product;
            if (first) begin
              det <= 34'(det_norm);
            end
          end
          STEP_A_3: begin
            ax <= 39'(partial - product);
          end
          STEP_A_DONE: begin
            ay <= 39'(partial - product);
          end
          STEP_R_3: begin
            q_value <= 44'(((57'(product) <<< 20) + 57'(partial)) >>> 13);
            q_valid <= 1'b1;
            q_axis  <= 1'b0;
          end
          STEP_R_DONE: begin
            q_value <= 44'(((57'(product) <<< 20) + 57'(partial)) >>> 13);
            q_valid <= 1'b1;
            q_axis  <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Determinant test, bit length and reciprocal
  // ---------------------------------------------------------------------------
  always_comb begin
    det_limit = (cfg_min_det == 32'd0) ? 34'd1 : {2'b00, cfg_min_det};
    det_bits  = 6'd0;
    for (int k = 0; k < 33; k++) begin
      if (det[k]) begin
        det_bits = 6'(k + 1);
      end
    end
    det_norm = 33'(det) << (6'd33 - det_bits);
  end

  // The determinant register holds the normalized divisor once its test
  // and bit length are taken.
  assign divisor = det[32:0];

  logic [34:0] remainder_next;
  logic [17:0] quotient_next;

  always_comb begin
    remainder_next = remainder;
    quotient_next  = quotient;
    for (int k = 0; k < DIV_STEPS; k++) begin
      logic [34:0] doubled;

      doubled       = remainder_next << 1;
      quotient_next = quotient_next << 1;
      if (doubled >= {2'b00, divisor}) begin
        remainder_next   = doubled - {2'b00, divisor};
        quotient_next[0] = 1'b1;
      end else begin
        remainder_next   = doubled;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_lost  <= 1'b0;
      bits      <= '0;
      recip     <= '0;
      remainder <= '0;
      quotient  <= '0;
    end else if (start) begin
      det_lost <= 1'b0;
      bits     <= slot_bits[start_slot];
      recip    <= slot_recip[start_slot];
    end else if (busy && first) begin
      if (step == STEP_A_2) begin
        det_lost  <= $signed(det) < $signed(det_limit);
        bits      <= det_bits;
        remainder <= 35'd1 << 30;
        quotient  <= '0;
      end
      if (step >= STEP_A_3 && step <= STEP_DIV_END) begin
        remainder <= remainder_next;
        quotient  <= quotient_next;
      end
      if (step == STEP_DIV_END) begin
        recip <= quotient_next[16:0];
      end
    end
  end

  // The slot registers take the matrix straight from the operands, which
  // hold until the next solve starts.
  assign matrix_valid = busy && first && step == STEP_R_1;
  assign matrix_slot  = slot;
  assign matrix_gxx   = gxx;
  assign matrix_gyy   = gyy;
  assign matrix_gxy   = gxy;
  assign matrix_bits  = bits;
  assign matrix_recip = recip;

  // ---------------------------------------------------------------------------
  // Tail context, held from the x value to the y result
  // ---------------------------------------------------------------------------
  // Level and v are read from the slot registers, which stay unchanged until
  // this solve delivers its result.
  logic [1:0]         tail_slot;
  logic               tail_det_lost;
  logic [5:0]         tail_bits;
  logic [1:0]         tail_level;
  logic signed [17:0] tail_vx;
  logic signed [17:0] tail_vy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_slot     <= '0;
      tail_det_lost <= 1'b0;
      tail_bits     <= '0;
    end else if (busy && step == STEP_R_3) begin
      tail_slot     <= slot;
      tail_det_lost <= first && det_lost;
      tail_bits     <= bits;
    end
  end

  assign tail_level = slot_level[tail_slot];
  assign tail_vx    = slot_vx[tail_slot];
  assign tail_vy    = slot_vy[tail_slot];

  // ---------------------------------------------------------------------------
  // Shift by n + 12 and saturation to [-1024, 1023]
  // ---------------------------------------------------------------------------
  // q already lost its 13 low bits, and n is at least 1 wherever the result
  // is used, so the remaining shift is n - 1.
  logic signed [44:0] shifted;
  logic signed [10:0] delta;
  logic               delta_valid;
  logic               delta_axis;

  always_comb begin
    shifted = 45'(q_value >>> (tail_bits - 6'd1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta       <= '0;
      delta_valid <= 1'b0;
      delta_axis  <= 1'b0;
    end else begin
      if (shifted > 45'sd1023) begin
        delta <= 11'sd1023;
      end else if (shifted < -45'sd1024) begin
        delta <= -11'sd1024;
      end else begin
        delta <= 11'(shifted);
      end
      delta_valid <= q_valid;
      delta_axis  <= q_axis;
    end
  end

  // ---------------------------------------------------------------------------
  // Update of v
  // ---------------------------------------------------------------------------
  logic signed [17:0] moved;
  logic [10:0]        moved_step;
  logic               moved_valid;
  logic               moved_axis;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved       <= '0;
      moved_step  <= '0;
      moved_valid <= 1'b0;
      moved_axis  <= 1'b0;
    end else begin
      moved       <= (delta_axis ? tail_vy : tail_vx) + 18'(delta);
      moved_step  <= delta[10] ? 11'(-delta) : 11'(delta);
      moved_valid <= delta_valid;
      moved_axis  <= delta_axis;
    end
  end

  // ---------------------------------------------------------------------------
  // Limits and stop
  // ---------------------------------------------------------------------------
  logic [17:0] moved_size;
  logic [19:0] moved_scaled;
  logic        over_limit;

  always_comb begin
    moved_size   = moved[17] ? 18'(-moved) : 18'(moved);
    moved_scaled = {2'b00, moved_size} << tail_level;
    if (moved_axis) begin
      over_limit = (moved_scaled > {10'd0, cfg_lim_v})
                || (tail_level == 2'd2 && moved_size > {11'd0, cfg_lim_v2});
    end else begin
      over_limit = moved_scaled > {4'd0, cfg_lim_h};
    end
  end

  logic signed [17:0] held_vx;
  logic               held_over;
  logic               held_small;

  // x holds from its own value until the next solve, so it serves as the
  // result directly.
  assign result_vx = held_vx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_vx           <= '0;
      held_over         <= 1'b0;
      held_small        <= 1'b0;
      result_valid      <= 1'b0;
      result_slot       <= '0;
      result_vy         <= '0;
      result_lost_det   <= 1'b0;
      result_lost_limit <= 1'b0;
      result_stop       <= 1'b0;
    end else begin
      result_valid <= moved_valid && moved_axis;
      if (moved_valid && !moved_axis) begin
        held_vx    <= moved;
        held_over  <= over_limit;
        held_small <= moved_step < {3'd0, cfg_stop_thr};
      end
      if (moved_valid && moved_axis) begin
        result_slot       <= tail_slot;
        result_vy         <= moved;
        result_lost_det   <= tail_det_lost;
        result_lost_limit <= held_over || over_limit;
        result_stop       <= held_small && (moved_step < {3'd0, cfg_stop_thr});
      end
    end
  end

endmodule
