// ---------------------------------------------------------------------------
// lk_lane_ctrl.sv : feature slots, turns and results of a lane
// ---------------------------------------------------------------------------
module lk_lane_ctrl
  import lk_pkg::*;
#(
  parameter int P = PIXELS_PER_CYCLE
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        disp_valid,
  input  logic [7:0]                  disp_seq,
  input  logic [9:0]                  disp_x,
  input  logic [8:0]                  disp_y,
  input  logic [11:0]                 disp_tag,

  input  logic                        res_gnt,
  output logic                        res_req,
  output logic                        res_valid,
  output logic [59:0]                 res_data,

  input  logic [3:0]                  cfg_iter_limit,

  input  logic                        win_alloc_ready,
  output logic                        win_start,
  output logic [1:0]                  win_start_slot,
  input  logic [1:0]                  win_held,
  input  logic [1:0]                  win_full,
  input  logic [1:0][1:0]             win_owner,
  input  logic                        win_older,
  output logic                        turn_start,
  output logic                        turn_buffer,

  input  logic                        tpl_alloc_ready,
  input  logic                        tpl_alloc_buffer,
  output logic                        tpl_start,
  output logic [1:0]                  tpl_start_slot,
  input  logic [1:0]                  tpl_full,
  output logic                        tpl_release,
  output logic                        tpl_release_buffer,

  output logic                        token_valid,
  output logic [1:0]                  token_slot,
  output logic                        token_first,
  output logic                        token_tpl_buffer,
  output logic                        token_win_buffer,
  output logic [2:0]                  token_row,
  output logic [2:0]                  token_chunk,
  output logic                        token_word,
  output logic                        token_start,
  output logic                        token_last,

  input  logic                        matrix_valid,
  input  logic [1:0]                  matrix_slot,
  input  logic [15:0]                 matrix_gxx,
  input  logic [15:0]                 matrix_gyy,
  input  logic [16:0]                 matrix_gxy,
  input  logic [5:0]                  matrix_bits,
  input  logic [16:0]                 matrix_recip,

  input  logic                        result_valid,
  input  logic [1:0]                  result_slot,
  input  logic signed [17:0]          result_vx,
  input  logic signed [17:0]          result_vy,
  input  logic                        result_lost_det,
  input  logic                        result_lost_limit,
  input  logic                        result_stop,

  output logic [SLOTS-1:0][9:0]       slot_x,
  output logic [SLOTS-1:0][8:0]       slot_y,
  output logic [SLOTS-1:0][1:0]       slot_level,
  output logic [SLOTS-1:0][17:0]      slot_vx,
  output logic [SLOTS-1:0][17:0]      slot_vy,
  output logic [SLOTS-1:0][15:0]      slot_gxx,
  output logic [SLOTS-1:0][15:0]      slot_gyy,
  output logic [SLOTS-1:0][16:0]      slot_gxy,
  output logic [SLOTS-1:0][5:0]       slot_bits,
  output logic [SLOTS-1:0][16:0]      slot_recip
);

  localparam int CHUNKS = 8 / P;

  localparam logic [2:0] SLOT_IDLE  = 3'd0;
  localparam logic [2:0] SLOT_READY = 3'd1;
  localparam logic [2:0] SLOT_WAIT  = 3'd2;
  localparam logic [2:0] SLOT_RUN   = 3'd3;
  localparam logic [2:0] SLOT_DONE  = 3'd4;

  // ---------------------------------------------------------------------------
  // Slot control state
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][2:0]   state;
  logic [SLOTS-1:0]        tpl_needed;
  logic [SLOTS-1:0]        tpl_buffer;
  logic [SLOTS-1:0][3:0]   iteration;
  logic [SLOTS-1:0][7:0]   slot_seq;
  logic [SLOTS-1:0][11:0]  slot_tag;
  logic [SLOTS-1:0][1:0]   slot_status;
  logic [SLOTS-1:0][3:0]   slot_iterations;

  // ---------------------------------------------------------------------------
  // Dispatch to the lowest free slot
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] dispatch_hit;
  logic             dispatch_found;

  always_comb begin
    dispatch_hit   = '0;
    dispatch_found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!dispatch_found && state[s] == SLOT_IDLE) begin
        dispatch_hit[s] = disp_valid;
        dispatch_found  = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Template and window requests, in rotation
  // ---------------------------------------------------------------------------
  // A slot may take a window buffer before its template buffer, but only one
  // window buffer at a time is held that way. The other one always serves a
  // slot with a template, so a turn can run and free a template buffer.
  logic [1:0] win_pointer;
  logic [1:0] tpl_pointer;
  logic       win_found;
  logic       tpl_found;
  logic       held_without_tpl;

  always_comb begin
    held_without_tpl = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (win_held[b] && tpl_needed[win_owner[b]]) begin
        held_without_tpl = 1'b1;
      end
    end
  end

  always_comb begin
    win_found      = 1'b0;
    win_start_slot = win_pointer;
    tpl_found      = 1'b0;
    tpl_start_slot = tpl_pointer;
    for (int offset = 1; offset <= SLOTS; offset++) begin
      logic [1:0] candidate;

      candidate = tpl_pointer + 2'(offset);
      if (!tpl_found && (state[candidate] == SLOT_READY || state[candidate] == SLOT_WAIT) && tpl_needed[candidate]) begin
        tpl_found      = 1'b1;
        tpl_start_slot = candidate;
      end
    end
    tpl_start = tpl_found && tpl_alloc_ready;
    for (int offset = 1; offset <= SLOTS; offset++) begin
      logic [1:0] candidate;
      logic       covered;

      candidate = win_pointer + 2'(offset);
      covered   = !tpl_needed[candidate] || !held_without_tpl
               || (tpl_start && tpl_start_slot == candidate);
      if (!win_found && state[candidate] == SLOT_READY && covered) begin
        win_found      = 1'b1;
        win_start_slot = candidate;
      end
    end
    win_start = win_found && win_alloc_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pointer <= '0;
      tpl_pointer <= '0;
    end else begin
      if (win_start) begin
        win_pointer <= win_start_slot;
      end
      if (tpl_start) begin
        tpl_pointer <= tpl_start_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Turn selection
  // ---------------------------------------------------------------------------
  logic [1:0] turn_ready;
  logic       stream_free;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [1:0] owner;

      owner         = win_owner[b];
      turn_ready[b] = win_full[b] && state[owner] == SLOT_WAIT
                   && (iteration[owner] != 4'd0 || (!tpl_needed[owner] && tpl_full[tpl_buffer[owner]]));
    end
    stream_free = !token_valid || token_last;
    turn_start  = stream_free && (|turn_ready);
    if (&turn_ready) begin
      turn_buffer = win_older;
    end else begin
      turn_buffer = turn_ready[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stream tokens, one a pixel group
  // ---------------------------------------------------------------------------
  logic [1:0] turn_slot;
  logic [2:0] next_row;
  logic [2:0] next_chunk;

  assign turn_slot = win_owner[turn_buffer];

  always_comb begin
    next_row   = token_row;
    next_chunk = token_chunk + 3'd1;
    if (token_chunk == 3'(CHUNKS - 1)) begin
      next_chunk = 3'd0;
      next_row   = token_row + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid      <= 1'b0;
      token_slot       <= '0;
      token_first      <= 1'b0;
      token_tpl_buffer <= 1'b0;
      token_win_buffer <= 1'b0;
      token_row        <= '0;
      token_chunk      <= '0;
      token_word       <= 1'b0;
      token_start      <= 1'b0;
      token_last       <= 1'b0;
    end else if (turn_start) begin
      token_valid      <= 1'b1;
      token_slot       <= turn_slot;
      token_first      <= iteration[turn_slot] == 4'd0;
      token_tpl_buffer <= tpl_buffer[turn_slot];
      token_win_buffer <= turn_buffer;
      token_row        <= '0;
      token_chunk      <= '0;
      token_word       <= 1'b1;
      token_start      <= 1'b1;
      token_last       <= 1'b0;
    end else if (token_valid && !token_last) begin
      token_row   <= next_row;
      token_chunk <= next_chunk;
      token_word  <= ((int'(next_chunk) * P) % 4) == 0;
      token_start <= 1'b0;
      token_last  <= next_row == 3'd7 && next_chunk == 3'(CHUNKS - 1);
    end else begin
      token_valid <= 1'b0;
      token_start <= 1'b0;
      token_last  <= 1'b0;
    end
  end

  assign tpl_release        = token_valid && token_last && token_first;
  assign tpl_release_buffer = token_tpl_buffer;

  // ---------------------------------------------------------------------------
  // Solve outcome
  // ---------------------------------------------------------------------------
  logic [3:0]         outcome_iteration;
  logic               outcome_level_end;
  logic [1:0]         result_level;

  assign result_level      = slot_level[result_slot];
  assign outcome_iteration = iteration[result_slot] + 4'd1;
  assign outcome_level_end = result_stop || outcome_iteration == cfg_iter_limit;

  // ---------------------------------------------------------------------------
  // Result to the top
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] grant_hit;
  logic             grant_found;
  logic [1:0]       grant_slot;

  always_comb begin
    grant_hit   = '0;
    grant_found = 1'b0;
    grant_slot  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      done[s] = state[s] == SLOT_DONE;
      if (!grant_found && done[s]) begin
        grant_hit[s] = res_gnt;
        grant_found  = 1'b1;
        grant_slot   = 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_req   <= 1'b0;
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_req   <= |(done & ~grant_hit);
      res_valid <= |grant_hit;
      if (|grant_hit) begin
        res_data[16:0]  <= 17'({slot_x[grant_slot], 6'd0}) + 17'(slot_vx[grant_slot]);
        res_data[33:17] <= 17'({slot_y[grant_slot], 6'd0}) + 17'(slot_vy[grant_slot]);
        res_data[35:34] <= slot_status[grant_slot];
        res_data[39:36] <= slot_iterations[grant_slot];
        res_data[47:40] <= slot_seq[grant_slot];
        res_data[59:48] <= slot_tag[grant_slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state transitions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= {SLOTS{SLOT_IDLE}};
      tpl_needed <= '0;
      tpl_buffer <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (dispatch_hit[s]) begin
          state[s]      <= SLOT_READY;
          tpl_needed[s] <= 1'b1;
        end
        if (tpl_start && tpl_start_slot == 2'(s)) begin
          tpl_needed[s] <= 1'b0;
          tpl_buffer[s] <= tpl_alloc_buffer;
        end
        if (win_start && win_start_slot == 2'(s)) begin
          state[s] <= SLOT_WAIT;
        end
        if (turn_start && turn_slot == 2'(s)) begin
          state[s] <= SLOT_RUN;
        end
        if (result_valid && result_slot == 2'(s)) begin
          if (result_lost_det || result_lost_limit || (outcome_level_end && result_level == 2'd0)) begin
            state[s] <= SLOT_DONE;
          end else begin
            state[s] <= SLOT_READY;
            if (outcome_level_end) begin
              tpl_needed[s] <= 1'b1;
            end
          end
        end
        if (grant_hit[s]) begin
          state[s] <= SLOT_IDLE;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot registers, clock gated by group
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic feature_write;
    logic motion_write;
    logic matrix_write;
    logic feature_clk;
    logic motion_clk;
    logic matrix_clk;

    assign feature_write = dispatch_hit[s];
    assign motion_write  = dispatch_hit[s] || (result_valid && result_slot == 2'(s));
    assign matrix_write  = matrix_valid && matrix_slot == 2'(s);

    lk_clock_gate u_feature_cg (
      .clk     (clk),
      .en      (feature_write),
      .test_en (scan_en),
      .gclk    (feature_clk)
    );

    lk_clock_gate u_motion_cg (
      .clk     (clk),
      .en      (motion_write),
      .test_en (scan_en),
      .gclk    (motion_clk)
    );

    lk_clock_gate u_matrix_cg (
      .clk     (clk),
      .en      (matrix_write),
      .test_en (scan_en),
      .gclk    (matrix_clk)
    );

    logic [9:0]  x;
    logic [8:0]  y;
    logic [7:0]  seq;
    logic [11:0] tag;
    logic [1:0]  level;
    logic [3:0]  count;
    logic [17:0] vx;
    logic [17:0] vy;
    logic [1:0]  status;
    logic [3:0]  iterations;
    logic [15:0] gxx;
    logic [15:0] gyy;
    logic [16:0] gxy;
    logic [5:0]  bits;
    logic [16:0] recip;

    assign slot_x[s]          = x;
    assign slot_y[s]          = y;
    assign slot_seq[s]        = seq;
    assign slot_tag[s]        = tag;
    assign slot_level[s]      = level;
    assign iteration[s]       = count;
    assign slot_vx[s]         = vx;
    assign slot_vy[s]         = vy;
    assign slot_status[s]     = status;
    assign slot_iterations[s] = iterations;
    assign slot_gxx[s]        = gxx;
    assign slot_gyy[s]        = gyy;
    assign slot_gxy[s]        = gxy;
    assign slot_bits[s]       = bits;
    assign slot_recip[s]      = recip;

    // Feature
    always_ff @(posedge feature_clk or negedge rst_n) begin
      if (!rst_n) begin
        x   <= '0;
        y   <= '0;
        seq <= '0;
        tag <= '0;
      end else begin
        x   <= disp_x;
        y   <= disp_y;
        seq <= disp_seq;
        tag <= disp_tag;
      end
    end

    // Level, iteration and displacement
    always_ff @(posedge motion_clk or negedge rst_n) begin
      if (!rst_n) begin
        level      <= '0;
        count      <= '0;
        vx         <= '0;
        vy         <= '0;
        status     <= '0;
        iterations <= '0;
      end else if (dispatch_hit[s]) begin
        level      <= 2'd2;
        count      <= '0;
        vx         <= '0;
        vy         <= '0;
        status     <= STATUS_TRACKED;
        iterations <= '0;
      end else if (result_lost_det) begin
        vx         <= '0;
        vy         <= '0;
        status     <= STATUS_LOST_DET;
        iterations <= '0;
      end else if (result_lost_limit) begin
        vx         <= '0;
        vy         <= '0;
        status     <= STATUS_LOST_LIM;
        iterations <= outcome_iteration;
      end else if (outcome_level_end && result_level != 2'd0) begin
        level      <= result_level - 2'd1;
        count      <= '0;
        vx         <= result_vx <<< 1;
        vy         <= result_vy <<< 1;
      end else begin
        count      <= outcome_iteration;
        vx         <= result_vx;
        vy         <= result_vy;
        iterations <= outcome_iteration;
      end
    end

    // Structure matrix and reciprocal
    always_ff @(posedge matrix_clk or negedge rst_n) begin
      if (!rst_n) begin
        gxx   <= '0;
        gyy   <= '0;
        gxy   <= '0;
        bits  <= '0;
        recip <= '0;
      end else begin
        gxx   <= matrix_gxx;
        gyy   <= matrix_gyy;
        gxy   <= matrix_gxy;
        bits  <= matrix_bits;
        recip <= matrix_recip;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A check fails only on a condition known to be false, so that the state
  // before the first reset, unknown in four-state simulation, passes. From a
  // random two-state start the top's reset copies can give the lane a pulse
  // of a few cycles that leaves the top's logic around it unreset, and shift
  // mode loads every register of the top's netlist. The checks therefore wait
  // for a reset of 6 cycles or more (the minimum is 8) after shift mode.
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
      if (disp_valid) begin
        assert ((dispatch_found) !== 1'b0)
          else $error("dispatch without a free slot");
      end
      if (res_gnt) begin
        assert ((grant_found) !== 1'b0)
          else $error("result grant without a finished slot");
      end
      if (turn_start) begin
        assert ((state[turn_slot] == SLOT_WAIT) !== 1'b0)
          else $error("turn for slot %0d that is not waiting", turn_slot);
      end
      if (result_valid) begin
        assert ((state[result_slot] == SLOT_RUN) !== 1'b0)
          else $error("solve result for slot %0d that is not running", result_slot);
      end
    end
  end

endmodule
