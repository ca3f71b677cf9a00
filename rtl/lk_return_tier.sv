// ---------------------------------------------------------------------------
// lk_return_tier.sv : return bus tier with lane station
// ---------------------------------------------------------------------------
module lk_return_tier #(
  parameter int TIER = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         win_read,
  input  logic [8:0]   win_tag,
  input  logic [63:0]  win_data_even,
  input  logic [63:0]  win_data_odd,

  input  logic         tpl_read,
  input  logic [11:0]  tpl_tag,
  input  logic [63:0]  tpl_data_even,
  input  logic [63:0]  tpl_data_odd,

  input  logic [137:0] south_in,
  input  logic [137:0] north_in,
  output logic [137:0] south_out,
  output logic [137:0] north_out,

  output logic         win_rsp_valid,
  output logic         tpl_rsp_valid,
  output logic [1:0]   rsp_slot,
  output logic [3:0]   rsp_row,
  output logic [127:0] rsp_data,
  output logic         win_first
);

  // Transfer record {valid, template, lane, slot, row, data}
  localparam int VALID    = 137;
  localparam int TEMPLATE = 136;
  localparam int LANE     = 134;
  localparam int SLOT     = 132;
  localparam int ROW      = 128;

  function automatic logic [137:0] pass(input logic [137:0] record, input logic keep);
    pass = (record[VALID] & keep) ? record : '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Tags to the bank output registers
  // ---------------------------------------------------------------------------
  logic        win_valid_macro;
  logic        win_valid_out;
  logic [8:0]  win_tag_macro;
  logic [8:0]  win_tag_out;
  logic        tpl_valid_macro;
  logic        tpl_valid_out;
  logic [11:0] tpl_tag_macro;
  logic [11:0] tpl_tag_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_macro <= 1'b0;
      win_valid_out   <= 1'b0;
      win_tag_macro   <= '0;
      win_tag_out     <= '0;
      tpl_valid_macro <= 1'b0;
      tpl_valid_out   <= 1'b0;
      tpl_tag_macro   <= '0;
      tpl_tag_out     <= '0;
    end else begin
      win_valid_macro <= win_read;
      win_valid_out   <= win_valid_macro;
      win_tag_macro   <= win_tag;
      win_tag_out     <= win_tag_macro;
      tpl_valid_macro <= tpl_read;
      tpl_valid_out   <= tpl_valid_macro;
      tpl_tag_macro   <= tpl_tag;
      tpl_tag_out     <= tpl_tag_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Window row
  // ---------------------------------------------------------------------------
  // Word w sits in the low half; an odd w comes from the odd bank.
  logic [127:0] win_row;
  logic [137:0] win_record;

  assign win_row    = win_tag_out[4] ? {win_data_even, win_data_odd} : {win_data_odd, win_data_even};
  assign win_record = {win_valid_out, 1'b0, win_tag_out[1:0], win_tag_out[3:2], win_tag_out[8:5], win_row};

  // ---------------------------------------------------------------------------
  // Template row
  // ---------------------------------------------------------------------------
  logic [127:0] tpl_row;
  logic [63:0]  tpl_pixels;
  logic [137:0] tpl_record;

  assign tpl_row = tpl_tag_out[4] ? {tpl_data_even, tpl_data_odd} : {tpl_data_odd, tpl_data_even};

  lk_tpl_align u_align (
    .row    (tpl_row),
    .shift  (tpl_tag_out[8:5]),
    .pixels (tpl_pixels)
  );

  assign tpl_record = {tpl_valid_out, 1'b1, tpl_tag_out[1:0], tpl_tag_out[3:2], 1'b0, tpl_tag_out[11:9],
                       64'd0, tpl_pixels};

  // ---------------------------------------------------------------------------
  // Segments and lane tap
  // ---------------------------------------------------------------------------
  // The arbiter grants each segment and each lane at most one record a cycle,
  // so the sources below are merged by OR.
  logic [137:0] arriving;

  assign south_out = pass(win_record, int'(win_record[LANE +: 2]) > TIER)
                   | pass(tpl_record, int'(tpl_record[LANE +: 2]) > TIER)
                   | pass(south_in, int'(south_in[LANE +: 2]) > TIER);

  assign north_out = pass(win_record, int'(win_record[LANE +: 2]) < TIER)
                   | pass(tpl_record, int'(tpl_record[LANE +: 2]) < TIER)
                   | pass(north_in, int'(north_in[LANE +: 2]) < TIER);

  assign arriving  = pass(win_record, int'(win_record[LANE +: 2]) == TIER)
                   | pass(tpl_record, int'(tpl_record[LANE +: 2]) == TIER)
                   | pass(south_in, int'(south_in[LANE +: 2]) == TIER)
                   | pass(north_in, int'(north_in[LANE +: 2]) == TIER);

  // ---------------------------------------------------------------------------
  // Lane return station
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_rsp_valid <= 1'b0;
      tpl_rsp_valid <= 1'b0;
      win_first     <= 1'b0;
      rsp_slot      <= 2'd0;
      rsp_row       <= 4'd0;
      rsp_data      <= '0;
    end else begin
      win_rsp_valid <= arriving[VALID] & ~arriving[TEMPLATE];
      tpl_rsp_valid <= arriving[VALID] & arriving[TEMPLATE];
      win_first     <= arriving[VALID] & ~arriving[TEMPLATE] & (arriving[ROW +: 4] == 4'd0);
      if (arriving[VALID]) begin
        rsp_slot <= arriving[SLOT +: 2];
        rsp_row  <= arriving[ROW +: 4];
        rsp_data <= arriving[127:0];
      end
    end
  end

endmodule
