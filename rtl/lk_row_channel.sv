// ---------------------------------------------------------------------------
// lk_row_channel.sv : row beat register in the west lane channel
// ---------------------------------------------------------------------------
module lk_row_channel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_frame,
  input  logic [1:0]  in_level,
  input  logic [8:0]  in_row,
  input  logic [8:0]  in_addr,
  input  logic        in_odd,
  input  logic        in_last,
  input  logic [7:0]  in_age,
  input  logic        in_excused,
  input  logic        in_follow,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_frame,
  output logic [1:0]  out_level,
  output logic [8:0]  out_row,
  output logic [8:0]  out_addr,
  output logic        out_odd,
  output logic        out_last,
  output logic [7:0]  out_age,
  output logic        out_excused,
  output logic        out_follow
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      out_frame   <= 1'b0;
      out_level   <= 2'd0;
      out_row     <= '0;
      out_addr    <= '0;
      out_odd     <= 1'b0;
      out_last    <= 1'b0;
      out_age     <= '0;
      out_excused <= 1'b0;
      out_follow  <= 1'b0;
    end else begin
      out_valid   <= in_valid;
      out_data    <= in_data;
      out_frame   <= in_frame;
      out_level   <= in_level;
      out_row     <= in_row;
      out_addr    <= in_addr;
      out_odd     <= in_odd;
      out_last    <= in_last;
      out_age     <= (in_age == 8'hFF) ? in_age : in_age + 8'd1;
      out_excused <= in_excused;
      out_follow  <= in_follow;
    end
  end

endmodule
