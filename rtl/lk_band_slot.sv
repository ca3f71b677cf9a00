// ---------------------------------------------------------------------------
// lk_band_slot.sv : row slot and word base of a band row
// ---------------------------------------------------------------------------
module lk_band_slot
  import lk_pkg::*;
(
  input  logic [1:0] level,
  input  logic [8:0] row,
  output logic [3:0] slot,
  output logic [8:0] base
);

  localparam int SLOTS_L0 = BAND_ROWS_L0 / 4;
  localparam int SLOTS_L1 = BAND_ROWS_L1 / 4;
  localparam int SLOTS_L2 = BAND_ROWS_L2 / 4;

  // Row groups of four, one group a slot
  logic [6:0] group;
  logic [3:0] quotient_l0;
  logic [3:0] quotient_l1;
  logic [3:0] quotient_l2;
  logic [3:0] slot_l0;
  logic [3:0] slot_l1;
  logic [3:0] slot_l2;

  assign group = row[8:2];

  // Modulo by comparison, groups stay below 90
  always_comb begin
    quotient_l0 = 4'd0;
    quotient_l1 = 4'd0;
    quotient_l2 = 4'd0;
    for (int k = 1; k <= (IMG_H0 / 4 - 1) / SLOTS_L0; k++) begin
      if (group >= 7'(SLOTS_L0 * k)) begin
        quotient_l0 = 4'(k);
      end
    end
    for (int k = 1; k <= (IMG_H0 / 8 - 1) / SLOTS_L1; k++) begin
      if (group >= 7'(SLOTS_L1 * k)) begin
        quotient_l1 = 4'(k);
      end
    end
    for (int k = 1; k <= (IMG_H0 / 16 - 1) / SLOTS_L2; k++) begin
      if (group >= 7'(SLOTS_L2 * k)) begin
        quotient_l2 = 4'(k);
      end
    end
  end

  assign slot_l0 = 4'(group - 7'(quotient_l0 * SLOTS_L0));
  assign slot_l1 = 4'(group - 7'(quotient_l1 * SLOTS_L1));
  assign slot_l2 = 4'(group - 7'(quotient_l2 * SLOTS_L2));

  // Level select
  always_comb begin
    case (level)
      2'd0: begin
        slot = slot_l0;
        base = 9'(BAND_BASE_L0) + 9'(slot_l0 * (WORDS_L0 / 2));
      end
      2'd1: begin
        slot = slot_l1;
        base = 9'(BAND_BASE_L1) + 9'(slot_l1 * (WORDS_L1 / 2));
      end
      default: begin
        slot = slot_l2;
        base = 9'(BAND_BASE_L2) + 9'(slot_l2 * (WORDS_L2 / 2));
      end
    endcase
  end

endmodule
