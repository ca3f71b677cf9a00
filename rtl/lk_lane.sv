// ---------------------------------------------------------------------------
// lk_lane.sv : tracking lane with four feature slots
// ---------------------------------------------------------------------------
module lk_lane
  import lk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic                 disp_valid,
  input  logic [7:0]           disp_seq,
  input  logic [9:0]           disp_x,
  input  logic [8:0]           disp_y,
  input  logic [11:0]          disp_tag,

  output logic                 res_req,
  input  logic                 res_gnt,
  output logic                 res_valid,
  output logic [59:0]          res_data,

  output logic                 win_req_valid,
  output logic [1:0]           win_req_slot,
  output logic [1:0]           win_req_level,
  output logic signed [9:0]    win_req_row,
  output logic [6:0]           win_req_word,
  input  logic                 win_rsp_valid,
  input  logic [1:0]           win_rsp_slot,
  input  logic [3:0]           win_rsp_row,
  input  logic [127:0]         win_rsp_data,

  output logic                 tpl_req_valid,
  output logic [1:0]           tpl_req_slot,
  output logic [1:0]           tpl_req_level,
  output logic signed [9:0]    tpl_req_row,
  output logic signed [10:0]   tpl_req_col,
  input  logic                 tpl_rsp_valid,
  input  logic [1:0]           tpl_rsp_slot,
  input  logic [2:0]           tpl_rsp_row,
  input  logic [63:0]          tpl_rsp_data,

  input  logic [3:0]           cfg_iter_limit,
  input  logic [7:0]           cfg_stop_thr,
  input  logic [31:0]          cfg_min_det,
  input  logic [15:0]          cfg_lim_h,
  input  logic [9:0]           cfg_lim_v,
  input  logic [6:0]           cfg_lim_v2
);

  localparam int P          = PIXELS_PER_CYCLE;
  localparam int CHUNKS     = 8 / P;
  localparam int CHUNK_BITS = $clog2(CHUNKS);
  localparam int INDEX_BITS = CHUNK_BITS + 3;
  localparam int WINDOW     = CHUNKS;
  localparam int DEPTH      = WINDOW + 6;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic         disp_valid_q;
  logic [7:0]   disp_seq_q;
  logic [9:0]   disp_x_q;
  logic [8:0]   disp_y_q;
  logic [11:0]  disp_tag_q;
  logic         res_gnt_q;
  logic         win_rsp_valid_q;
  logic [1:0]   win_rsp_slot_q;
  logic [3:0]   win_rsp_row_q;
  logic [127:0] win_rsp_data_q;
  logic         tpl_rsp_valid_q;
  logic [1:0]   tpl_rsp_slot_q;
  logic [2:0]   tpl_rsp_row_q;
  logic [63:0]  tpl_rsp_data_q;
  logic [3:0]   cfg_iter_limit_q;
  logic [7:0]   cfg_stop_thr_q;
  logic [31:0]  cfg_min_det_q;
  logic [15:0]  cfg_lim_h_q;
  logic [9:0]   cfg_lim_v_q;
  logic [6:0]   cfg_lim_v2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid_q     <= 1'b0;
      disp_seq_q       <= '0;
      disp_x_q         <= '0;
      disp_y_q         <= '0;
      disp_tag_q       <= '0;
      res_gnt_q        <= 1'b0;
      win_rsp_valid_q  <= 1'b0;
      tpl_rsp_valid_q  <= 1'b0;
      cfg_iter_limit_q <= '0;
      cfg_stop_thr_q   <= '0;
      cfg_min_det_q    <= '0;
      cfg_lim_h_q      <= '0;
      cfg_lim_v_q      <= '0;
      cfg_lim_v2_q     <= '0;
    end else begin
      disp_valid_q     <= disp_valid;
      disp_seq_q       <= disp_seq;
      disp_x_q         <= disp_x;
      disp_y_q         <= disp_y;
      disp_tag_q       <= disp_tag;
      res_gnt_q        <= res_gnt;
      win_rsp_valid_q  <= win_rsp_valid;
      tpl_rsp_valid_q  <= tpl_rsp_valid;
      cfg_iter_limit_q <= cfg_iter_limit;
      cfg_stop_thr_q   <= cfg_stop_thr;
      cfg_min_det_q    <= cfg_min_det;
      cfg_lim_h_q      <= cfg_lim_h;
      cfg_lim_v_q      <= cfg_lim_v;
      cfg_lim_v2_q     <= cfg_lim_v2;
    end
  end

  // The tier behind these pins loads its slot, row and data only in the
  // cycle that raises one of the two valids, so the copies here load only
  // then. They hold the same values as registers that load every cycle, and
  // synthesis can gate their clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_rsp_slot_q <= '0;
      win_rsp_row_q  <= '0;
      win_rsp_data_q <= '0;
      tpl_rsp_slot_q <= '0;
      tpl_rsp_row_q  <= '0;
      tpl_rsp_data_q <= '0;
    end else if (win_rsp_valid | tpl_rsp_valid) begin
      win_rsp_slot_q <= win_rsp_slot;
      win_rsp_row_q  <= win_rsp_row;
      win_rsp_data_q <= win_rsp_data;
      tpl_rsp_slot_q <= tpl_rsp_slot;
      tpl_rsp_row_q  <= tpl_rsp_row;
      tpl_rsp_data_q <= tpl_rsp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state shared by the units
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][9:0]  slot_x;
  logic [SLOTS-1:0][8:0]  slot_y;
  logic [SLOTS-1:0][1:0]  slot_level;
  logic [SLOTS-1:0][17:0] slot_vx;
  logic [SLOTS-1:0][17:0] slot_vy;
  logic [SLOTS-1:0][15:0] slot_gxx;
  logic [SLOTS-1:0][15:0] slot_gyy;
  logic [SLOTS-1:0][16:0] slot_gxy;
  logic [SLOTS-1:0][5:0]  slot_bits;
  logic [SLOTS-1:0][16:0] slot_recip;

  logic         win_alloc_ready;
  logic         win_start;
  logic [1:0]   win_start_slot;
  logic [1:0]   win_held;
  logic [1:0]   win_full;
  logic [1:0][1:0] win_owner;
  logic         win_older;
  logic         turn_start;
  logic         turn_buffer;
  logic         tpl_alloc_ready;
  logic         tpl_alloc_buffer;
  logic         tpl_start;
  logic [1:0]   tpl_start_slot;
  logic [1:0]   tpl_full;
  logic         tpl_release;
  logic         tpl_release_buffer;

  logic         matrix_valid;
  logic [1:0]   matrix_slot;
  logic [15:0]  matrix_gxx;
  logic [15:0]  matrix_gyy;
  logic [16:0]  matrix_gxy;
  logic [5:0]   matrix_bits;
  logic [16:0]  matrix_recip;
  logic         result_valid;
  logic [1:0]   result_slot;
  logic signed [17:0] result_vx;
  logic signed [17:0] result_vy;
  logic         result_lost_det;
  logic         result_lost_limit;
  logic         result_stop;

  // ---------------------------------------------------------------------------
  // Stream tokens and their delay line
  // ---------------------------------------------------------------------------
  logic [DEPTH:0]       stage_valid;
  logic [DEPTH:0]       stage_start;
  logic [DEPTH:0]       stage_last;
  logic [1:0]           token_slot;
  logic                 token_first;
  logic                 token_tpl_buffer;
  logic                 token_win_buffer;
  logic [2:0]           token_row;
  logic [2:0]           token_chunk;
  logic                 token_word;

  lk_lane_ctrl #(
    .P (P)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid_q),
    .disp_seq           (disp_seq_q),
    .disp_x             (disp_x_q),
    .disp_y             (disp_y_q),
    .disp_tag           (disp_tag_q),
    .res_gnt            (res_gnt_q),
    .res_req            (res_req),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .cfg_iter_limit     (cfg_iter_limit_q),
    .win_alloc_ready    (win_alloc_ready),
    .win_start          (win_start),
    .win_start_slot     (win_start_slot),
    .win_held           (win_held),
    .win_full           (win_full),
    .win_owner          (win_owner),
    .win_older          (win_older),
    .turn_start         (turn_start),
    .turn_buffer        (turn_buffer),
    .tpl_alloc_ready    (tpl_alloc_ready),
    .tpl_alloc_buffer   (tpl_alloc_buffer),
    .tpl_start          (tpl_start),
    .tpl_start_slot     (tpl_start_slot),
    .tpl_full           (tpl_full),
    .tpl_release        (tpl_release),
    .tpl_release_buffer (tpl_release_buffer),
    .token_valid        (stage_valid[0]),
    .token_slot         (token_slot),
    .token_first        (token_first),
    .token_tpl_buffer   (token_tpl_buffer),
    .token_win_buffer   (token_win_buffer),
    .token_row          (token_row),
    .token_chunk        (token_chunk),
    .token_word         (token_word),
    .token_start        (stage_start[0]),
    .token_last         (stage_last[0]),
    .matrix_valid       (matrix_valid),
    .matrix_slot        (matrix_slot),
    .matrix_gxx         (matrix_gxx),
    .matrix_gyy         (matrix_gyy),
    .matrix_gxy         (matrix_gxy),
    .matrix_bits        (matrix_bits),
    .matrix_recip       (matrix_recip),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_vx          (result_vx),
    .result_vy          (result_vy),
    .result_lost_det    (result_lost_det),
    .result_lost_limit  (result_lost_limit),
    .result_stop        (result_stop),
    .slot_x             (slot_x),
    .slot_y             (slot_y),
    .slot_level         (slot_level),
    .slot_vx            (slot_vx),
    .slot_vy            (slot_vy),
    .slot_gxx           (slot_gxx),
    .slot_gyy           (slot_gyy),
    .slot_gxy           (slot_gxy),
    .slot_bits          (slot_bits),
    .slot_recip         (slot_recip)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[DEPTH:1] <= '0;
      stage_start[DEPTH:1] <= '0;
      stage_last[DEPTH:1]  <= '0;
    end else begin
      stage_valid[DEPTH:1] <= stage_valid[DEPTH-1:0];
      stage_start[DEPTH:1] <= stage_start[DEPTH-1:0];
      stage_last[DEPTH:1]  <= stage_last[DEPTH-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Turn context at the later stages
  // ---------------------------------------------------------------------------
  // A turn lasts longer than the delay line, so the token registers still
  // hold a turn's slot, buffer and first flag when its first token reaches
  // the last stage. Each stage takes them once a turn, and counts its own
  // pixel groups from the first token.
  logic [2:0]            stream_chunk_early;
  logic [2:0]            stream_chunk;
  logic                  stream_first;
  logic [1:0]            window_slot;
  logic                  window_buffer;
  logic [INDEX_BITS-1:0] window_index;
  logic [2:0]            window_row;
  logic [2:0]            window_chunk;
  logic [INDEX_BITS-1:0] process_index;
  logic [2:0]            process_row;
  logic [2:0]            process_chunk;
  logic [1:0]            solve_slot;
  logic                  solve_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_chunk_early <= '0;
      stream_chunk       <= '0;
      stream_first       <= 1'b0;
      window_slot        <= '0;
      window_buffer      <= 1'b0;
      window_index       <= '0;
      process_index      <= '0;
      solve_slot         <= '0;
      solve_first        <= 1'b0;
    end else begin
      stream_chunk_early <= token_chunk;
      stream_chunk       <= stream_chunk_early;
      if (stage_start[1]) begin
        stream_first <= token_first;
      end
      if (stage_start[WINDOW-1]) begin
        window_slot   <= token_slot;
        window_buffer <= token_win_buffer;
      end
      if (stage_valid[WINDOW-1]) begin
        window_index <= stage_start[WINDOW-1] ? '0 : window_index + 1'b1;
      end
      if (stage_valid[WINDOW+1]) begin
        process_index <= stage_start[WINDOW+1] ? '0 : process_index + 1'b1;
      end
      if (stage_start[WINDOW+5]) begin
        solve_slot  <= token_slot;
        solve_first <= token_first;
      end
    end
  end

  assign window_row    = window_index[INDEX_BITS-1 -: 3];
  assign window_chunk  = 3'(window_index[CHUNK_BITS-1:0]);
  assign process_row   = process_index[INDEX_BITS-1 -: 3];
  assign process_chunk = 3'(process_index[CHUNK_BITS-1:0]);

  // ---------------------------------------------------------------------------
  // Template fetch
  // ---------------------------------------------------------------------------
  logic [31:0] tpl_word;
  logic        token_half;

  assign token_half = 1'((int'(token_chunk) * P) >> 2);

  lk_tpl_fetch u_tpl_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc_ready    (tpl_alloc_ready),
    .alloc_buffer   (tpl_alloc_buffer),
    .start          (tpl_start),
    .start_slot     (tpl_start_slot),
    .slot_x         (slot_x),
    .slot_y         (slot_y),
    .slot_level     (slot_level),
    .req_valid      (tpl_req_valid),
    .req_slot       (tpl_req_slot),
    .req_level      (tpl_req_level),
    .req_row        (tpl_req_row),
    .req_col        (tpl_req_col),
    .rsp_valid      (tpl_rsp_valid_q),
    .rsp_slot       (tpl_rsp_slot_q),
    .rsp_row        (tpl_rsp_row_q),
    .rsp_data       (tpl_rsp_data_q),
    .buffer_full    (tpl_full),
    .release_valid  (tpl_release),
    .release_buffer (tpl_release_buffer),
    .read_buffer    (token_tpl_buffer),
    .read_row       (token_row),
    .read_half      (token_half),
    .read_word      (tpl_word)
  );

  // ---------------------------------------------------------------------------
  // Slot memory, template words of the four slots
  // ---------------------------------------------------------------------------
  // A first iteration writes each word in the cycle its later reads use. At
  // P < 4 later iterations read the word in every cycle of its pixel groups,
  // so the output register never has to hold.
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [31:0] memory_out;
  logic [31:0] memory_word;
  logic [31:0] tpl_word_early;
  logic [31:0] tpl_word_late;

  assign memory_write   = stage_valid[0] && token_word && token_first;
  assign memory_read    = stage_valid[0] && !token_first;
  assign memory_enable  = memory_write || memory_read;
  assign memory_address = {2'b00, token_slot, token_row, token_half};

  lk_sram_256x32 u_slot_mem (
    .clk  (clk),
    .men  (memory_enable),
    .wen  (memory_write),
    .ren  (memory_read),
    .addr (memory_address),
    .din  (tpl_word),
    .dout (memory_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_word    <= '0;
      tpl_word_early <= '0;
      tpl_word_late  <= '0;
    end else begin
      memory_word   <= memory_out;
      tpl_word_late <= tpl_word_early;
      if (memory_write) begin
        tpl_word_early <= tpl_word;
      end
    end
  end

  logic [31:0]      stream_word;
  logic [1:0]       stream_group;
  logic [P*8-1:0]   stream_pixels;

  // Pixel group by shift, so that no index can leave the word
  assign stream_word   = stream_first ? tpl_word_late : memory_word;
  assign stream_group  = 2'(stream_chunk * 3'(P));
  assign stream_pixels = (P*8)'(stream_word >> {stream_group, 3'b000});

  // ---------------------------------------------------------------------------
  // Window fetch
  // ---------------------------------------------------------------------------
  logic [71:0]        window_upper;
  logic [71:0]        window_lower;
  logic [2:0]         window_column;
  logic [5:0]         frac_x;
  logic [5:0]         frac_y;

  lk_win_fetch #(
    .P (P)
  ) u_win_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .alloc_ready  (win_alloc_ready),
    .start        (win_start),
    .start_slot   (win_start_slot),
    .slot_x       (slot_x),
    .slot_y       (slot_y),
    .slot_level   (slot_level),
    .slot_vx      (slot_vx),
    .slot_vy      (slot_vy),
    .req_valid    (win_req_valid),
    .req_slot     (win_req_slot),
    .req_level    (win_req_level),
    .req_row      (win_req_row),
    .req_word     (win_req_word),
    .rsp_valid    (win_rsp_valid_q),
    .rsp_slot     (win_rsp_slot_q),
    .rsp_row      (win_rsp_row_q),
    .rsp_data     (win_rsp_data_q),
    .buffer_held  (win_held),
    .buffer_full  (win_full),
    .buffer_owner (win_owner),
    .buffer_older (win_older),
    .turn_start   (turn_start),
    .turn_buffer  (turn_buffer),
    .read_valid   (stage_valid[WINDOW]),
    .read_last    (stage_last[WINDOW]),
    .read_buffer  (window_buffer),
    .read_row     (window_row),
    .read_chunk   (window_chunk),
    .read_upper   (window_upper),
    .read_lower   (window_lower),
    .read_column  (window_column)
  );

  assign frac_x = slot_vx[window_slot][5:0];
  assign frac_y = slot_vy[window_slot][5:0];

  // ---------------------------------------------------------------------------
  // Gradients, warp and mismatch
  // ---------------------------------------------------------------------------
  logic [P-1:0][7:0]  tpl;
  logic [P-1:0][8:0]  delta_x;
  logic [P-1:0][8:0]  delta_y;
  logic [P-1:0]       double_x;
  logic               double_y;
  logic [15:0]        sum_xx;
  logic [15:0]        sum_yy;
  logic signed [16:0] sum_xy;
  logic [P-1:0][19:0] warped;
  logic               b_valid;
  logic signed [20:0] b_x;
  logic signed [20:0] b_y;

  lk_grad #(
    .P (P)
  ) u_grad (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_valid  (stage_valid[2]),
    .stream_chunk  (stream_chunk),
    .stream_pixels (stream_pixels),
    .process_valid (stage_valid[WINDOW+2]),
    .process_row   (process_row),
    .process_chunk (process_chunk),
    .process_first (stage_start[WINDOW+2]),
    .process_last  (stage_last[WINDOW+2]),
    .tpl           (tpl),
    .delta_x       (delta_x),
    .delta_y       (delta_y),
    .double_x      (double_x),
    .double_y      (double_y),
    .sum_xx        (sum_xx),
    .sum_yy        (sum_yy),
    .sum_xy        (sum_xy)
  );

  lk_warp #(
    .P (P)
  ) u_warp (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_upper  (window_upper),
    .row_lower  (window_lower),
    .row_column (window_column),
    .frac_x     (frac_x),
    .frac_y     (frac_y),
    .warped     (warped)
  );

  lk_mismatch #(
    .P (P)
  ) u_mismatch (
    .clk         (clk),
    .rst_n       (rst_n),
    .pixel_valid (stage_valid[WINDOW+3]),
    .pixel_first (stage_start[WINDOW+3]),
    .pixel_last  (stage_last[WINDOW+3]),
    .warped      (warped),
    .tpl         (tpl),
    .delta_x     (delta_x),
    .delta_y     (delta_y),
    .double_x    (double_x),
    .double_y    (double_y),
    .b_valid     (b_valid),
    .b_x         (b_x),
    .b_y         (b_y)
  );

  // ---------------------------------------------------------------------------
  // Solve
  // ---------------------------------------------------------------------------
  lk_solve #(
    .P (P)
  ) u_solve (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (b_valid),
    .start_slot        (solve_slot),
    .start_first       (solve_first),
    .b_x               (b_x),
    .b_y               (b_y),
    .sum_xx            (sum_xx),
    .sum_yy            (sum_yy),
    .sum_xy            (sum_xy),
    .slot_gxx          (slot_gxx),
    .slot_gyy          (slot_gyy),
    .slot_gxy          (slot_gxy),
    .slot_bits         (slot_bits),
    .slot_recip        (slot_recip),
    .slot_level        (slot_level),
    .slot_vx           (slot_vx),
    .slot_vy           (slot_vy),
    .cfg_min_det       (cfg_min_det_q),
    .cfg_stop_thr      (cfg_stop_thr_q),
    .cfg_lim_h         (cfg_lim_h_q),
    .cfg_lim_v         (cfg_lim_v_q),
    .cfg_lim_v2        (cfg_lim_v2_q),
    .matrix_valid      (matrix_valid),
    .matrix_slot       (matrix_slot),
    .matrix_gxx        (matrix_gxx),
    .matrix_gyy        (matrix_gyy),
    .matrix_gxy        (matrix_gxy),
    .matrix_bits       (matrix_bits),
    .matrix_recip      (matrix_recip),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_vx         (result_vx),
    .result_vy         (result_vy),
    .result_lost_det   (result_lost_det),
    .result_lost_limit (result_lost_limit),
    .result_stop       (result_stop)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A check fails only on a condition known to be false, so that the state
  // before the first reset, unknown in four-state simulation, passes. From a
  // random two-state start the top's reset copies can give the lane a pulse
  // of a few cycles that leaves the top's logic around it unreset, and shift
  // mode loads every register of the top's netlist. The checks therefore wait
  // for a reset of 6 cycles or more (the minimum is 8) after shift mode.
  // The slot memory is driven by the token of stage 0 alone, and a turn only
  // starts once the previous turn has issued its last token.
  int reset_cycles;

  initial reset_cycles = 0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 0;
    end else if (!rst_n && reset_cycles < 6) begin
      reset_cycles <= reset_cycles + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 6) begin
      assert ((!(memory_write && memory_read)) !== 1'b0)
        else $error("slot memory asked for a read and a write in one cycle");
      if (turn_start) begin
        assert ((!stage_valid[0] || stage_last[0]) !== 1'b0)
          else $error("turn started while the slot memory is still streamed");
      end
      if (b_valid) begin
        assert ((stage_valid[WINDOW+6] && stage_last[WINDOW+6]) !== 1'b0)
          else $error("mismatch result out of step with its token");
      end
    end
  end

endmodule
