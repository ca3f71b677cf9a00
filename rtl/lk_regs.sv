// ---------------------------------------------------------------------------
// lk_regs.sv : AXI4-Lite registers, working set and counters
// ---------------------------------------------------------------------------
module lk_regs
  import lk_pkg::*;
(
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        busy,
  input  logic        band_pair,
  input  logic        feat_event,
  input  logic        result_event,
  input  logic        lost_event,
  input  logic        reject_event,
  input  logic [7:0]  win_lat_max,
  input  logic [7:0]  row_lat_max,
  output logic        lat_clear,

  output logic [3:0]  cfg_iter_limit,
  output logic [7:0]  cfg_stop_thr,
  output logic [31:0] cfg_min_det,
  output logic [15:0] cfg_lim_h,
  output logic [9:0]  cfg_lim_v,
  output logic [6:0]  cfg_lim_v2,
  output logic [3:0]  cfg_margin_l0,
  output logic [2:0]  cfg_margin_l1,
  output logic        cfg_margin_l2
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [31:0] BLOCK_ID = 32'h4C4B5402;

  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_STATUS      = 10'h001;
  localparam logic [9:0] INDEX_ITER_LIMIT  = 10'h002;
  localparam logic [9:0] INDEX_STOP_THR    = 10'h003;
  localparam logic [9:0] INDEX_MIN_DET     = 10'h004;
  localparam logic [9:0] INDEX_LIM_H       = 10'h005;
  localparam logic [9:0] INDEX_LIM_V       = 10'h006;
  localparam logic [9:0] INDEX_LIM_V2      = 10'h007;
  localparam logic [9:0] INDEX_FEAT_COUNT  = 10'h008;
  localparam logic [9:0] INDEX_RES_COUNT   = 10'h009;
  localparam logic [9:0] INDEX_LOST_COUNT  = 10'h00A;
  localparam logic [9:0] INDEX_WIN_LAT_MAX = 10'h00B;
  localparam logic [9:0] INDEX_ROW_LAT_MAX = 10'h00C;
  localparam logic [9:0] INDEX_CLEAR       = 10'h00D;

  // ---------------------------------------------------------------------------
  // Write channel (lite_clk)
  // ---------------------------------------------------------------------------
  logic        write_address_taken;
  logic        write_data_taken;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_fire;
  logic        write_data_fire;
  logic        write_response_fire;
  logic        write_go;

  assign write_address_fire  = s_axil_awvalid & s_axil_awready;
  assign write_data_fire     = s_axil_wvalid & s_axil_wready;
  assign write_response_fire = s_axil_bvalid & s_axil_bready;
  assign write_go            = write_address_taken & write_data_taken & ~s_axil_bvalid;

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      write_address_taken <= 1'b0;
      write_data_taken    <= 1'b0;
      write_index         <= '0;
      write_data          <= '0;
      write_strobe        <= '0;
      s_axil_awready      <= 1'b0;
      s_axil_wready       <= 1'b0;
      s_axil_bvalid       <= 1'b0;
    end else begin
      write_address_taken <= (write_address_taken | write_address_fire) & ~write_response_fire;
      write_data_taken    <= (write_data_taken | write_data_fire) & ~write_response_fire;
      s_axil_awready      <= ~((write_address_taken | write_address_fire) & ~write_response_fire);
      s_axil_wready       <= ~((write_data_taken | write_data_fire) & ~write_response_fire);

      if (write_address_fire) begin
        write_index <= s_axil_awaddr[11:2];
      end

      if (write_data_fire) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end

      if (write_go) begin
        s_axil_bvalid <= 1'b1;
      end else if (write_response_fire) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Settings (lite_clk)
  // ---------------------------------------------------------------------------
  logic [3:0]  iter_limit_reg;
  logic [7:0]  stop_thr_reg;
  logic [31:0] min_det_reg;
  logic [15:0] lim_h_reg;
  logic [9:0]  lim_v_reg;
  logic [6:0]  lim_v2_reg;
  logic        settings_toggle;
  logic        clear_toggle;
  logic        lite_running;
  logic        write_settings;
  logic        write_clear;

  assign write_settings = write_go
                        & (write_index >= INDEX_ITER_LIMIT)
                        & (write_index <= INDEX_LIM_V2);
  assign write_clear    = write_go
                        & (write_index == INDEX_CLEAR)
                        & write_strobe[0]
                        & write_data[0];

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      iter_limit_reg  <= DEFAULT_ITER_LIMIT;
      stop_thr_reg    <= DEFAULT_STOP_THR;
      min_det_reg     <= DEFAULT_MIN_DET;
      lim_h_reg       <= DEFAULT_LIM_H;
      lim_v_reg       <= DEFAULT_LIM_V;
      lim_v2_reg      <= DEFAULT_LIM_V2;
      settings_toggle <= 1'b0;
      clear_toggle    <= 1'b0;
      lite_running    <= 1'b0;
    end else begin
      lite_running <= 1'b1;

      if (write_go && write_index == INDEX_ITER_LIMIT && write_strobe[0]) begin
        iter_limit_reg <= write_data[3:0];
      end

      if (write_go && write_index == INDEX_STOP_THR && write_strobe[0]) begin
        stop_thr_reg <= write_data[7:0];
      end

      if (write_go && write_index == INDEX_MIN_DET) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (write_strobe[byte_index]) begin
            min_det_reg[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
          end
        end
      end

      if (write_go && write_index == INDEX_LIM_H) begin
        if (write_strobe[0]) lim_h_reg[7:0]  <= write_data[7:0];
        if (write_strobe[1]) lim_h_reg[15:8] <= write_data[15:8];
      end

      if (write_go && write_index == INDEX_LIM_V) begin
        if (write_strobe[0]) lim_v_reg[7:0] <= write_data[7:0];
        if (write_strobe[1]) lim_v_reg[9:8] <= write_data[9:8];
      end

      if (write_go && write_index == INDEX_LIM_V2 && write_strobe[0]) begin
        lim_v2_reg <= write_data[6:0];
      end

      if (write_settings) begin
        settings_toggle <= ~settings_toggle;
      end

      if (write_clear) begin
        clear_toggle <= ~clear_toggle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write events on clk
  // ---------------------------------------------------------------------------
  // A toggle that changes under a lite_clk reset or in the first cycle after a
  // clk reset is taken as no event, so neither reset alone can clear counters.
  logic events_primed;
  logic settings_seen;
  logic clear_seen;
  logic settings_event;
  logic clear_event;

  assign settings_event = events_primed & lite_running & (settings_toggle != settings_seen);
  assign clear_event    = events_primed & lite_running & (clear_toggle != clear_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_primed <= 1'b0;
      settings_seen <= 1'b0;
      clear_seen    <= 1'b0;
      lat_clear     <= 1'b0;
    end else begin
      events_primed <= 1'b1;
      settings_seen <= settings_toggle;
      clear_seen    <= clear_toggle;
      lat_clear     <= clear_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Working set (clk)
  // ---------------------------------------------------------------------------
  logic [3:0] iter_limit_clamped;
  logic [6:0] lim_v2_clamped;
  logic       margin_l2;
  logic [9:0] lim_v_ceiling;
  logic [9:0] lim_v_clamped;
  logic [9:0] lim_v_round_l0;
  logic [9:0] lim_v_round_l1;
  logic       settings_pending;

  assign iter_limit_clamped = (iter_limit_reg == 4'd0) ? 4'd1
                            : (iter_limit_reg > 4'd8)  ? 4'd8
                            : iter_limit_reg;
  assign lim_v2_clamped     = (lim_v2_reg > 7'd64) ? 7'd64 : lim_v2_reg;
  assign margin_l2          = (lim_v2_clamped != 7'd0);
  assign lim_v_ceiling      = margin_l2 ? 10'd256 : 10'd512;
  assign lim_v_clamped      = (lim_v_reg > lim_v_ceiling) ? lim_v_ceiling : lim_v_reg;
  assign lim_v_round_l0     = lim_v_clamped + 10'd63;
  assign lim_v_round_l1     = lim_v_clamped + 10'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_iter_limit   <= DEFAULT_ITER_LIMIT;
      cfg_stop_thr     <= DEFAULT_STOP_THR;
      cfg_min_det      <= DEFAULT_MIN_DET;
      cfg_lim_h        <= DEFAULT_LIM_H;
      cfg_lim_v        <= DEFAULT_LIM_V;
      cfg_lim_v2       <= DEFAULT_LIM_V2;
      cfg_margin_l0    <= 4'd4;
      cfg_margin_l1    <= 3'd2;
      cfg_margin_l2    <= 1'b1;
      settings_pending <= 1'b0;
    end else begin
      if (!busy) begin
        cfg_iter_limit <= iter_limit_clamped;
        cfg_stop_thr   <= stop_thr_reg;
        cfg_min_det    <= min_det_reg;
        cfg_lim_h      <= lim_h_reg;
        cfg_lim_v      <= lim_v_clamped;
        cfg_lim_v2     <= lim_v2_clamped;
        cfg_margin_l0  <= lim_v_round_l0[9:6];
        cfg_margin_l1  <= lim_v_round_l1[9:7];
        cfg_margin_l2  <= margin_l2;
      end

      settings_pending <= busy & (settings_pending | settings_event | ~lite_running);
    end
  end

  // ---------------------------------------------------------------------------
  // Status and counters (clk)
  // ---------------------------------------------------------------------------
  logic [2:0]  status_reg;
  logic [31:0] feat_count;
  logic [31:0] result_count;
  logic [31:0] lost_count;
  logic [7:0]  win_lat_reg;
  logic [7:0]  row_lat_reg;
  logic        rejected_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_reg    <= '0;
      feat_count    <= '0;
      result_count  <= '0;
      lost_count    <= '0;
      win_lat_reg   <= '0;
      row_lat_reg   <= '0;
      rejected_seen <= 1'b0;
    end else begin
      status_reg  <= {settings_pending, band_pair, busy};
      win_lat_reg <= win_lat_max;
      row_lat_reg <= row_lat_max;

      // An event in the cycle of a clear is counted after it
      if (clear_event) begin
        feat_count    <= {31'd0, feat_event};
        result_count  <= {31'd0, result_event};
        lost_count    <= {31'd0, lost_event};
        rejected_seen <= reject_event;
      end else begin
        feat_count    <= feat_count + {31'd0, feat_event};
        result_count  <= result_count + {31'd0, result_event};
        lost_count    <= lost_count + {31'd0, lost_event};
        rejected_seen <= rejected_seen | reject_event;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel (lite_clk)
  // ---------------------------------------------------------------------------
  logic        read_address_taken;
  logic [9:0]  read_index;
  logic        read_address_fire;
  logic        read_data_fire;
  logic        read_go;
  logic [31:0] read_value;

  assign read_address_fire = s_axil_arvalid & s_axil_arready;
  assign read_data_fire    = s_axil_rvalid & s_axil_rready;
  assign read_go           = read_address_taken & ~s_axil_rvalid;

  always_comb begin
    case (read_index)
      INDEX_ID:          read_value = BLOCK_ID;
      INDEX_STATUS:      read_value = {28'd0, rejected_seen, status_reg};
      INDEX_ITER_LIMIT:  read_value = {28'd0, iter_limit_reg};
      INDEX_STOP_THR:    read_value = {24'd0, stop_thr_reg};
      INDEX_MIN_DET:     read_value = min_det_reg;
      INDEX_LIM_H:       read_value = {16'd0, lim_h_reg};
      INDEX_LIM_V:       read_value = {22'd0, lim_v_reg};
      INDEX_LIM_V2:      read_value = {25'd0, lim_v2_reg};
      INDEX_FEAT_COUNT:  read_value = feat_count;
      INDEX_RES_COUNT:   read_value = result_count;
      INDEX_LOST_COUNT:  read_value = lost_count;
      INDEX_WIN_LAT_MAX: read_value = {24'd0, win_lat_reg};
      INDEX_ROW_LAT_MAX: read_value = {24'd0, row_lat_reg};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      read_address_taken <= 1'b0;
      read_index         <= '0;
      s_axil_arready     <= 1'b0;
      s_axil_rvalid      <= 1'b0;
      s_axil_rdata       <= '0;
    end else begin
      read_address_taken <= (read_address_taken | read_address_fire) & ~read_data_fire;
      s_axil_arready     <= ~((read_address_taken | read_address_fire) & ~read_data_fire);

      if (read_address_fire) begin
        read_index <= s_axil_araddr[11:2];
      end

      if (read_go) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata  <= read_value;
      end else if (read_data_fire) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
