// ---------------------------------------------------------------------------
// lk_lane_station.sv : dispatch and result bus registers at a lane
// ---------------------------------------------------------------------------
module lk_lane_station (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_disp_valid,
  input  logic [7:0]  bus_disp_seq,
  input  logic [9:0]  bus_disp_x,
  input  logic [8:0]  bus_disp_y,
  input  logic [11:0] bus_disp_tag,
  output logic        disp_valid,
  output logic [7:0]  disp_seq,
  output logic [9:0]  disp_x,
  output logic [8:0]  disp_y,
  output logic [11:0] disp_tag,

  input  logic        bus_res_gnt,
  output logic        res_gnt,
  input  logic        res_req,
  input  logic        res_valid,
  input  logic [59:0] res_data,
  output logic        bus_res_req,
  output logic        bus_res_valid,
  input  logic [59:0] bus_res_data_in,
  output logic [59:0] bus_res_data_out
);

  logic [59:0] result_data;

  // Dispatch side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_seq   <= '0;
      disp_x     <= '0;
      disp_y     <= '0;
      disp_tag   <= '0;
      res_gnt    <= 1'b0;
    end else begin
      disp_valid <= bus_disp_valid;
      res_gnt    <= bus_res_gnt;
      if (bus_disp_valid) begin
        disp_seq <= bus_disp_seq;
        disp_x   <= bus_disp_x;
        disp_y   <= bus_disp_y;
        disp_tag <= bus_disp_tag;
      end
    end
  end

  // Result side: data is zero unless valid, so the stations OR onto one bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_res_req   <= 1'b0;
      bus_res_valid <= 1'b0;
      result_data   <= '0;
    end else begin
      bus_res_req   <= res_req;
      bus_res_valid <= res_valid;
      result_data   <= res_valid ? res_data : 60'd0;
    end
  end

  assign bus_res_data_out = bus_res_data_in | result_data;

endmodule
