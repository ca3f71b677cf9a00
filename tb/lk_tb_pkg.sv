// ---------------------------------------------------------------------------
// lk_tb_pkg.sv : register map and word formats for the testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

package lk_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ITER_LIMIT  = 12'h008;
  localparam logic [11:0] REG_STOP_THR    = 12'h00C;
  localparam logic [11:0] REG_MIN_DET     = 12'h010;
  localparam logic [11:0] REG_LIM_H       = 12'h014;
  localparam logic [11:0] REG_LIM_V       = 12'h018;
  localparam logic [11:0] REG_LIM_V2      = 12'h01C;
  localparam logic [11:0] REG_FEAT_COUNT  = 12'h020;
  localparam logic [11:0] REG_RES_COUNT   = 12'h024;
  localparam logic [11:0] REG_LOST_COUNT  = 12'h028;
  localparam logic [11:0] REG_WIN_LAT_MAX = 12'h02C;
  localparam logic [11:0] REG_ROW_LAT_MAX = 12'h030;
  localparam logic [11:0] REG_CLEAR       = 12'h034;

  // Release 1.1: revision 2 in the low byte
  localparam logic [31:0] ID_VALUE = 32'h4C4B_5402;

  // STATUS bits
  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_BAND_PAIR     = 1;
  localparam int STATUS_WAITING       = 2;
  localparam int STATUS_REJECTED_SEEN = 3;

  // Setting registers, in address order from ITER_LIMIT
  localparam int SETTINGS = 6;

  function automatic logic [11:0] setting_address(int index);
    return 12'h008 + 12'(4 * index);
  endfunction

  function automatic logic [31:0] setting_mask(int index);
    case (index)
      0:       return 32'h0000_000F;
      1:       return 32'h0000_00FF;
      2:       return 32'hFFFF_FFFF;
      3:       return 32'h0000_FFFF;
      4:       return 32'h0000_03FF;
      default: return 32'h0000_007F;
    endcase
  endfunction

  function automatic logic [31:0] setting_default(int index);
    case (index)
      0:       return 32'(lk_pkg::DEFAULT_ITER_LIMIT);
      1:       return 32'(lk_pkg::DEFAULT_STOP_THR);
      2:       return 32'(lk_pkg::DEFAULT_MIN_DET);
      3:       return 32'(lk_pkg::DEFAULT_LIM_H);
      4:       return 32'(lk_pkg::DEFAULT_LIM_V);
      default: return 32'(lk_pkg::DEFAULT_LIM_V2);
    endcase
  endfunction

  // Feature word fields
  function automatic int feature_x(logic [63:0] word);
    return int'(word[9:0]);
  endfunction

  function automatic int feature_y(logic [63:0] word);
    return int'(word[24:16]);
  endfunction

  function automatic logic [63:0] feature_word(int x, int y, bit parity, int tag);
    logic [63:0] word;
    word        = '0;
    word[9:0]   = 10'(x);
    word[24:16] = 9'(y);
    word[32]    = parity;
    word[59:48] = 12'(tag);
    return word;
  endfunction

  function automatic logic [63:0] with_parity(logic [63:0] word, bit parity);
    logic [63:0] result;
    result     = word;
    result[32] = parity;
    return result;
  endfunction

  // Result word fields
  function automatic logic [1:0] result_status(logic [63:0] word);
    return word[35:34];
  endfunction

  function automatic logic [63:0] with_sequence(logic [63:0] word, logic [7:0] sequence_number);
    logic [63:0] result;
    result        = word;
    result[47:40] = sequence_number;
    return result;
  endfunction

  // Rejected feature: input position, status 3, no iteration; sequence filled in on acceptance
  function automatic logic [63:0] reject_result(logic [63:0] feature);
    logic [63:0] word;
    word        = '0;
    word[16:0]  = 17'(feature_x(feature) * 64);
    word[33:17] = 17'(feature_y(feature) * 64);
    word[35:34] = lk_pkg::STATUS_REJECTED;
    word[59:48] = feature[59:48];
    return word;
  endfunction

  function automatic string result_text(logic [63:0] word);
    return $sformatf("x_out %0d y_out %0d status %0d iterations %0d sequence %0d tag %0d (%016h)",
                     $signed(word[16:0]), $signed(word[33:17]), word[35:34], word[39:36],
                     word[47:40], word[59:48], word);
  endfunction

endpackage
