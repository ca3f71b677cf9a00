// ---------------------------------------------------------------------------
// lk_req_station.sv : lane request station with first row decode
// ---------------------------------------------------------------------------
module lk_req_station
  import lk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        win_req_valid,
  input  logic [1:0]  win_req_slot,
  input  logic [1:0]  win_req_level,
  input  logic [9:0]  win_req_row,
  input  logic [6:0]  win_req_word,

  input  logic        tpl_req_valid,
  input  logic [1:0]  tpl_req_slot,
  input  logic [1:0]  tpl_req_level,
  input  logic [9:0]  tpl_req_row,
  input  logic [10:0] tpl_req_col,

  input  logic        win_take,
  input  logic        tpl_take,

  output logic        win_valid,
  output logic [2:0]  win_tag,
  output logic [1:0]  win_level,
  output logic [10:0] win_virtual,
  output logic [1:0]  win_pair,
  output logic [3:0]  win_band_slot,
  output logic [8:0]  win_addr_even,
  output logic [8:0]  win_addr_odd,

  output logic        tpl_valid,
  output logic [6:0]  tpl_tag,
  output logic [1:0]  tpl_level,
  output logic [10:0] tpl_virtual,
  output logic [1:0]  tpl_pair,
  output logic [3:0]  tpl_band_slot,
  output logic [8:0]  tpl_addr_even,
  output logic [8:0]  tpl_addr_odd
);

  // Tables by level, level 3 read as level 2
  localparam logic [8:0] ROW_LAST  [4] = '{9'(IMG_H0 - 1), 9'((IMG_H0 >> 1) - 1), 9'((IMG_H0 >> 2) - 1), 9'((IMG_H0 >> 2) - 1)};
  localparam logic [6:0] WORD_LAST [4] = '{7'(WORDS_L0 - 2), 7'(WORDS_L1 - 2), 7'(WORDS_L2 - 2), 7'(WORDS_L2 - 2)};

  function automatic logic [1:0] level_of(input logic [1:0] level);
    level_of = (level == 2'd3) ? 2'd2 : level;
  endfunction

  // Row clamp to the level's image
  function automatic logic [8:0] clamp_row(input logic [10:0] row, input logic [1:0] level);
    if (row[10]) begin
      clamp_row = 9'd0;
    end else if (row[9:0] > {1'b0, ROW_LAST[level]}) begin
      clamp_row = ROW_LAST[level];
    end else begin
      clamp_row = row[8:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Window first row
  // ---------------------------------------------------------------------------
  logic [1:0]  window_level;
  logic [10:0] window_virtual;
  logic [8:0]  window_row;
  logic [3:0]  window_band_slot;
  logic [8:0]  window_base;
  logic [5:0]  window_even_offset;
  logic [5:0]  window_odd_offset;

  assign window_level       = level_of(win_req_level);
  assign window_virtual     = {win_req_row[9], win_req_row};
  assign window_row         = clamp_row(window_virtual, window_level);
  assign window_even_offset = 6'((win_req_word + 7'd1) >> 1);
  assign window_odd_offset  = win_req_word[6:1];

  lk_band_slot u_window_slot (
    .level (window_level),
    .row   (window_row),
    .slot  (window_band_slot),
    .base  (window_base)
  );

  // ---------------------------------------------------------------------------
  // Template first row and column
  // ---------------------------------------------------------------------------
  // The read covers words c and c + 1 with c = floor(max(col, 0) / 8) held
  // inside the row; shift then places pixel col at byte 3 of the padded row.
  logic [1:0]  template_level;
  logic [10:0] template_virtual;
  logic [8:0]  template_row;
  logic [3:0]  template_band_slot;
  logic [8:0]  template_base;
  logic [6:0]  template_word_raw;
  logic [6:0]  template_word;
  logic [11:0] template_offset;
  logic [3:0]  template_shift;
  logic [5:0]  template_even_offset;
  logic [5:0]  template_odd_offset;

  assign template_level    = level_of(tpl_req_level);
  assign template_virtual  = {tpl_req_row[9], tpl_req_row};
  assign template_row      = clamp_row(template_virtual, template_level);
  assign template_word_raw = tpl_req_col[10] ? 7'd0 : tpl_req_col[9:3];
  assign template_word     = (template_word_raw > WORD_LAST[template_level]) ? WORD_LAST[template_level]
                                                                             : template_word_raw;
  assign template_offset   = {tpl_req_col[10], tpl_req_col} - {2'b00, template_word, 3'b000} + 12'd3;

  always_comb begin
    if (template_offset[11]) begin
      template_shift = 4'd0;
    end else if (template_offset[10:0] > 11'd15) begin
      template_shift = 4'd15;
    end else begin
      template_shift = template_offset[3:0];
    end
  end

  assign template_even_offset = 6'((template_word + 7'd1) >> 1);
  assign template_odd_offset  = template_word[6:1];

  lk_band_slot u_template_slot (
    .level (template_level),
    .row   (template_row),
    .slot  (template_band_slot),
    .base  (template_base)
  );

  // ---------------------------------------------------------------------------
  // Station registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid     <= 1'b0;
      win_tag       <= '0;
      win_level     <= 2'd0;
      win_virtual   <= '0;
      win_pair      <= 2'd0;
      win_band_slot <= '0;
      win_addr_even <= '0;
      win_addr_odd  <= '0;
      tpl_valid     <= 1'b0;
      tpl_tag       <= '0;
      tpl_level     <= 2'd0;
      tpl_virtual   <= '0;
      tpl_pair      <= 2'd0;
      tpl_band_slot <= '0;
      tpl_addr_even <= '0;
      tpl_addr_odd  <= '0;
    end else begin
      win_valid <= win_req_valid | (win_valid & ~win_take);
      if (win_req_valid) begin
        win_tag       <= {win_req_word[0], win_req_slot};
        win_level     <= window_level;
        win_virtual   <= window_virtual;
        win_pair      <= window_row[1:0];
        win_band_slot <= window_band_slot;
        win_addr_even <= window_base + 9'(window_even_offset);
        win_addr_odd  <= window_base + 9'(window_odd_offset);
      end

      tpl_valid <= tpl_req_valid | (tpl_valid & ~tpl_take);
      if (tpl_req_valid) begin
        tpl_tag       <= {template_shift, template_word[0], tpl_req_slot};
        tpl_level     <= template_level;
        tpl_virtual   <= template_virtual;
        tpl_pair      <= template_row[1:0];
        tpl_band_slot <= template_band_slot;
        tpl_addr_even <= template_base + 9'(template_even_offset);
        tpl_addr_odd  <= template_base + 9'(template_odd_offset);
      end
    end
  end

endmodule
