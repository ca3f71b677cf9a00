// ---------------------------------------------------------------------------
// lk_return.sv : segmented row return bus along the spine
// ---------------------------------------------------------------------------
module lk_return
  import lk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   rd_en,
  input  logic [35:0]  win_tag,
  input  logic [47:0]  tpl_tag,
  input  logic [511:0] bank_data_even,
  input  logic [511:0] bank_data_odd,

  output logic [3:0]   win_rsp_valid,
  output logic [7:0]   win_rsp_slot,
  output logic [15:0]  win_rsp_row,
  output logic [511:0] win_rsp_data,
  output logic [3:0]   tpl_rsp_valid,
  output logic [7:0]   tpl_rsp_slot,
  output logic [11:0]  tpl_rsp_row,
  output logic [255:0] tpl_rsp_data,
  output logic [3:0]   win_first
);

  localparam int PAIRS = 4;

  logic [137:0] south [LANES];
  logic [137:0] north [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_tier
    logic [137:0] south_in;
    logic [137:0] north_in;
    logic [1:0]   rsp_slot;
    logic [3:0]   rsp_row;
    logic [127:0] rsp_data;

    if (j == 0) begin : g_north_end
      assign south_in = '0;
    end else begin : g_south_link
      assign south_in = south[j - 1];
    end

    if (j == LANES - 1) begin : g_south_end
      assign north_in = '0;
    end else begin : g_north_link
      assign north_in = north[j + 1];
    end

    lk_return_tier #(
      .TIER (j)
    ) u_tier (
      .clk           (clk),
      .rst_n         (rst_n),
      .win_read      (rd_en[PAIRS + j]),
      .win_tag       (win_tag[9*j +: 9]),
      .win_data_even (bank_data_even[64*(PAIRS + j) +: 64]),
      .win_data_odd  (bank_data_odd[64*(PAIRS + j) +: 64]),
      .tpl_read      (rd_en[j]),
      .tpl_tag       (tpl_tag[12*j +: 12]),
      .tpl_data_even (bank_data_even[64*j +: 64]),
      .tpl_data_odd  (bank_data_odd[64*j +: 64]),
      .south_in      (south_in),
      .north_in      (north_in),
      .south_out     (south[j]),
      .north_out     (north[j]),
      .win_rsp_valid (win_rsp_valid[j]),
      .tpl_rsp_valid (tpl_rsp_valid[j]),
      .rsp_slot      (rsp_slot),
      .rsp_row       (rsp_row),
      .rsp_data      (rsp_data),
      .win_first     (win_first[j])
    );

    assign win_rsp_slot[2*j +: 2]   = rsp_slot;
    assign win_rsp_row[4*j +: 4]    = rsp_row;
    assign win_rsp_data[128*j +: 128] = rsp_data;
    assign tpl_rsp_slot[2*j +: 2]   = rsp_slot;
    assign tpl_rsp_row[3*j +: 3]    = rsp_row[2:0];
    assign tpl_rsp_data[64*j +: 64] = rsp_data[63:0];
  end

endmodule
