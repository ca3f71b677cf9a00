// ---------------------------------------------------------------------------
// lk_scheduler.sv : feature queue, dispatch and band ownership
// ---------------------------------------------------------------------------
module lk_scheduler
  import lk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_feat_tvalid,
  output logic        s_feat_tready,
  input  logic [63:0] s_feat_tdata,

  input  logic        row_done_valid,
  input  logic        row_done_frame,
  input  logic [1:0]  row_done_level,
  input  logic [8:0]  row_done_row,
  input  logic        pair_change_req,
  input  logic        pair_change_pair,
  input  logic        band_pair,
  output logic [5:0]  keep_valid,
  output logic [53:0] keep_row,
  input  logic [53:0] stream_row,
  output logic        pair_change_ack,

  input  logic [3:0]  cfg_margin_l0,
  input  logic [2:0]  cfg_margin_l1,
  input  logic        cfg_margin_l2,

  output logic [3:0]  disp_valid,
  output logic [7:0]  disp_seq,
  output logic [9:0]  disp_x,
  output logic [8:0]  disp_y,
  output logic [11:0] disp_tag,

  output logic        reject_valid,
  output logic [59:0] reject_data,
  input  logic        reject_ready,

  input  logic [3:0]  credit_return,
  input  logic        done_valid,
  input  logic [7:0]  done_seq,
  input  logic        out_fire,

  output logic        busy,
  output logic        feat_event
);

  // A lane's slot comes back with its result grant. The next dispatch then
  // reaches the lane in the cycle in which it answers the grant, and the
  // answer reaches the reorder buffer later, so a lane can hold one finished
  // feature beyond its four slots in the running table.
  localparam int ENTRIES = LANES * (SLOTS + 1);
  localparam int GROUPS  = ENTRIES / SLOTS;

  localparam logic [8:0] ROW_LAST  [LEVELS] = '{9'(IMG_H0 - 1), 9'((IMG_H0 >> 1) - 1), 9'((IMG_H0 >> 2) - 1)};
  localparam logic [8:0] BAND_SIZE [LEVELS] = '{9'(BAND_ROWS_L0), 9'(BAND_ROWS_L1), 9'(BAND_ROWS_L2)};
  localparam logic [8:0] ROW_NONE  = 9'h1FF;

  // Lowest row a feature at base row y can need at a level
  function automatic logic [8:0] lowest_row(input logic [8:0] y, input int level, input logic [3:0] margin);
    logic [9:0] reach;
    reach = {1'b0, y >> level} - 10'd3 - {6'd0, margin};
    return reach[9] ? 9'd0 : reach[8:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  logic        accept;
  logic [8:0]  outstanding;
  logic [8:0]  outstanding_next;
  logic        input_valid;
  logic [9:0]  input_x;
  logic [8:0]  input_y;
  logic        input_pair;
  logic [11:0] input_tag;

  assign accept           = s_feat_tvalid & s_feat_tready;
  assign outstanding_next = outstanding + {8'd0, accept} - {8'd0, out_fire};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding   <= '0;
      s_feat_tready <= 1'b0;
      feat_event    <= 1'b0;
      input_valid   <= 1'b0;
      input_x       <= '0;
      input_y       <= '0;
      input_pair    <= 1'b0;
      input_tag     <= '0;
    end else begin
      outstanding   <= outstanding_next;
      s_feat_tready <= (outstanding_next != 9'd256);
      feat_event    <= accept;
      input_valid   <= accept;

      if (accept) begin
        input_x    <= s_feat_tdata[9:0];
        input_y    <= s_feat_tdata[24:16];
        input_pair <= s_feat_tdata[32];
        input_tag  <= s_feat_tdata[59:48];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Feature queue
  // ---------------------------------------------------------------------------
  // Queue addresses are sequence numbers: entry n is the n-th accepted feature
  // modulo 256, and at most 256 are outstanding, so the queue never overflows.
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  queue_count;
  logic        read_issue;
  logic        read_pending;
  logic [7:0]  read_pending_seq;
  logic [31:0] queue_dout;
  logic [1:0]  stages_full;

  logic        raw_valid;
  logic [31:0] raw_entry;
  logic [7:0]  raw_seq;
  logic        prep_valid;
  logic        head_valid;
  logic        prep_load;
  logic        head_load;
  logic        head_leave;

  assign stages_full = {1'b0, raw_valid} + {1'b0, prep_valid} + {1'b0, head_valid};
  assign read_issue  = ~input_valid & (queue_count != 9'd0) & ~read_pending & (stages_full < 2'd3);

  lk_sram_256x32 u_feat_queue (
    .clk  (clk),
    .men  (input_valid | read_issue),
    .wen  (input_valid),
    .ren  (read_issue),
    .addr (input_valid ? write_pointer : read_pointer),
    .din  ({input_tag, input_pair, input_y, input_x}),
    .dout (queue_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer    <= '0;
      read_pointer     <= '0;
      queue_count      <= '0;
      read_pending     <= 1'b0;
      read_pending_seq <= '0;
    end else begin
      queue_count  <= queue_count + {8'd0, input_valid} - {8'd0, read_issue};
      read_pending <= read_issue;

      if (input_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (read_issue) begin
        read_pointer     <= read_pointer + 8'd1;
        read_pending_seq <= read_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head pipeline: capture, row range, head
  // ---------------------------------------------------------------------------
  assign prep_load = raw_valid & (~prep_valid | head_load);
  assign head_load = prep_valid & (~head_valid | head_leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_entry <= '0;
      raw_seq   <= '0;
    end else begin
      if (read_pending) begin
        raw_valid <= 1'b1;
        raw_entry <= queue_dout;
        raw_seq   <= read_pending_seq;
      end else if (prep_load) begin
        raw_valid <= 1'b0;
      end
    end
  end

  logic [9:0]  raw_x;
  logic [8:0]  raw_y;
  logic        raw_pair;
  logic [11:0] raw_tag;
  logic [3:0]  raw_margin [LEVELS];
  logic [8:0]  raw_center [LEVELS];
  logic [9:0]  raw_reach_high [LEVELS];
  logic [8:0]  raw_low [LEVELS];
  logic [8:0]  raw_high [LEVELS];

  assign raw_x    = raw_entry[9:0];
  assign raw_y    = raw_entry[18:10];
  assign raw_pair = raw_entry[19];
  assign raw_tag  = raw_entry[31:20];

  assign raw_margin[0] = cfg_margin_l0;
  assign raw_margin[1] = {1'b0, cfg_margin_l1};
  assign raw_margin[2] = {3'd0, cfg_margin_l2};

  // Rows needed at each level, clamped to the image
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      raw_center[level]     = raw_y >> level;
      raw_reach_high[level] = {1'b0, raw_center[level]} + 10'd5 + {6'd0, raw_margin[level]};
      raw_low[level]        = lowest_row(raw_y, level, raw_margin[level]);
      raw_high[level]       = (raw_reach_high[level] > {1'b0, ROW_LAST[level]}) ? ROW_LAST[level]
                                                                                 : raw_reach_high[level][8:0];
    end
  end

  logic [9:0]  prep_x;
  logic [8:0]  prep_y;
  logic        prep_pair;
  logic [11:0] prep_tag;
  logic [7:0]  prep_seq;
  logic        prep_outside;
  logic [8:0]  prep_high [LEVELS];
  logic [8:0]  prep_lost_at [LEVELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid   <= 1'b0;
      prep_x       <= '0;
      prep_y       <= '0;
      prep_pair    <= 1'b0;
      prep_tag     <= '0;
      prep_seq     <= '0;
      prep_outside <= 1'b0;
      for (int level = 0; level < LEVELS; level++) begin
        prep_high[level]    <= '0;
        prep_lost_at[level] <= '0;
      end
    end else begin
      if (prep_load) begin
        prep_valid   <= 1'b1;
        prep_x       <= raw_x;
        prep_y       <= raw_y;
        prep_pair    <= raw_pair;
        prep_tag     <= raw_tag;
        prep_seq     <= raw_seq;
        prep_outside <= (raw_x >= 10'(IMG_W0)) | (raw_y >= 9'(IMG_H0));
        for (int level = 0; level < LEVELS; level++) begin
          prep_high[level]    <= raw_high[level];
          prep_lost_at[level] <= raw_low[level] + BAND_SIZE[level];
        end
      end else if (head_load) begin
        prep_valid <= 1'b0;
      end
    end
  end

  logic [9:0]  head_x;
  logic [8:0]  head_y;
  logic        head_pair;
  logic [11:0] head_tag;
  logic [7:0]  head_seq;
  logic        head_outside;
  logic [8:0]  head_high [LEVELS];
  logic [8:0]  head_lost_at [LEVELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      head_x       <= '0;
      head_y       <= '0;
      head_pair    <= 1'b0;
      head_tag     <= '0;
      head_seq     <= '0;
      head_outside <= 1'b0;
      for (int level = 0; level < LEVELS; level++) begin
        head_high[level]    <= '0;
        head_lost_at[level] <= '0;
      end
    end else begin
      if (head_load) begin
        head_valid   <= 1'b1;
        head_x       <= prep_x;
        head_y       <= prep_y;
        head_pair    <= prep_pair;
        head_tag     <= prep_tag;
        head_seq     <= prep_seq;
        head_outside <= prep_outside;
        for (int level = 0; level < LEVELS; level++) begin
          head_high[level]    <= prep_high[level];
          head_lost_at[level] <= prep_lost_at[level];
        end
      end else if (head_leave) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Landed rows and band pair
  // ---------------------------------------------------------------------------
  logic       done_in_valid;
  logic       done_in_frame;
  logic [1:0] done_in_level;
  logic [8:0] done_in_row;
  logic       change_req_in;
  logic       change_pair_in;
  logic       band_pair_in;
  logic [8:0] stream_row_in [2][LEVELS];
  logic [2:0] change_req_age;
  logic       change_armed;
  logic       band_settling;
  logic       band_expected;
  logic       band_fresh;
  logic [8:0] row_count [2][LEVELS];
  logic       change_ack_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_in_valid  <= 1'b0;
      done_in_frame  <= 1'b0;
      done_in_level  <= '0;
      done_in_row    <= '0;
      change_req_in  <= 1'b0;
      change_pair_in <= 1'b0;
      band_pair_in   <= 1'b0;
      for (int frame = 0; frame < 2; frame++) begin
        for (int level = 0; level < LEVELS; level++) begin
          stream_row_in[frame][level] <= '0;
        end
      end
    end else begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int level = 0; level < LEVELS; level++) begin
          stream_row_in[frame][level] <= stream_row[9*(frame*LEVELS + level) +: 9];
        end
      end
      done_in_valid  <= row_done_valid;
      done_in_frame  <= row_done_frame;
      done_in_level  <= row_done_level;
      done_in_row    <= row_done_row;
      change_req_in  <= pair_change_req;
      change_pair_in <= pair_change_pair;
      band_pair_in   <= band_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_fresh <= 1'b1;
      for (int frame = 0; frame < 2; frame++) begin
        for (int level = 0; level < LEVELS; level++) begin
          row_count[frame][level] <= '0;
        end
      end
    end else begin
      if (change_ack_now) begin
        for (int frame = 0; frame < 2; frame++) begin
          for (int level = 0; level < LEVELS; level++) begin
            row_count[frame][level] <= '0;
          end
        end
      end else if (done_in_valid && done_in_level != 2'd3) begin
        row_count[done_in_frame][done_in_level] <= done_in_row + 9'd1;
        band_fresh                              <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane credits and running features
  // ---------------------------------------------------------------------------
  logic [2:0]         lane_credit [LANES];
  logic [LANES-1:0]   lane_open;
  logic [1:0]         lane_pick;
  logic [ENTRIES-1:0] run_valid;
  logic [7:0]         run_seq [ENTRIES];
  logic [8:0]         run_y [ENTRIES];
  logic [ENTRIES-1:0] run_release;
  logic [4:0]         run_pick;

  always_comb begin
    lane_pick = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      lane_open[lane] = (lane_credit[lane] != 3'd0);
      if (lane_open[lane]) begin
        lane_pick = 2'(lane);
      end
    end
  end

  always_comb begin
    run_pick = 5'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!run_valid[entry]) begin
        run_pick = 5'(entry);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      run_release[entry] = done_valid & run_valid[entry] & (run_seq[entry] == done_seq);
    end
  end

  // ---------------------------------------------------------------------------
  // Head decision
  // ---------------------------------------------------------------------------
  logic       last_valid;
  logic       last_pair;
  logic [8:0] last_y;
  logic       pair_match;
  logic       pair_late;
  logic       order_late;
  logic       rows_late;
  logic       rows_overrun;
  logic       head_keepable;
  logic [2:0] head_kept_age;
  logic       head_kept;
  logic       head_covered;
  logic       head_covered_seen;
  logic       head_protected;
  logic       rows_landed;
  logic       head_reject;
  logic       head_dispatch;
  logic       head_settled;

  assign head_settled = head_valid & ~band_settling;
  assign pair_match   = (head_pair == band_pair_in);
  assign pair_late    = ~pair_match & last_valid & (head_pair == last_pair);
  assign order_late   = (head_y < last_y);

  // A row is taken as lost once the input station's next row may replace it.
  // The writer reports a row only when it is complete, so the first beat of
  // the row after the next can pass the station before that report arrives:
  // the check takes the station's own row count, one cycle late.
  always_comb begin
    rows_overrun = 1'b0;
    rows_landed  = 1'b1;
    for (int frame = 0; frame < 2; frame++) begin
      for (int level = 0; level < LEVELS; level++) begin
        if (head_lost_at[level] <= stream_row_in[frame][level]) begin
          rows_overrun = 1'b1;
        end
        if (row_count[frame][level] <= head_high[level]) begin
          rows_landed = 1'b0;
        end
      end
    end
  end

  // Once keep marks that cover the head reach the input station no row it
  // needs can be overwritten, and the band may then fill up to the marks
  // without making the head late. A running feature on the head's row or an
  // earlier one covers it at once. The head's own marks follow it by three
  // cycles and the station's row count arrives one cycle late, so without
  // cover the check runs until it has been clear for five.
  always_comb begin
    head_covered = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (run_valid[entry] && run_y[entry] <= head_y) begin
        head_covered = 1'b1;
      end
    end
  end

  assign head_keepable  = head_valid & pair_match & ~head_outside & ~order_late;
  assign head_kept      = (head_kept_age == 3'd5);
  assign head_protected = head_kept | head_covered | head_covered_seen;
  assign rows_late      = rows_overrun & ~head_protected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_kept_age     <= '0;
      head_covered_seen <= 1'b0;
    end else begin
      if (head_load || head_leave || !head_keepable || rows_late) begin
        head_kept_age <= '0;
      end else if (!head_kept) begin
        head_kept_age <= head_kept_age + 3'd1;
      end

      if (head_load || head_leave) begin
        head_covered_seen <= 1'b0;
      end else if (head_keepable && head_covered) begin
        head_covered_seen <= 1'b1;
      end
    end
  end

  assign head_reject   = head_settled
                       & ~reject_valid
                       & (head_outside | pair_late | (pair_match & (order_late | rows_late)));
  assign head_dispatch = head_settled
                       & ~head_outside
                       & pair_match
                       & ~order_late
                       & ~rows_late
                       & head_protected
                       & rows_landed
                       & (|lane_open);
  assign head_leave    = head_reject | head_dispatch;

  // ---------------------------------------------------------------------------
  // Dispatch, reject and running table
  // ---------------------------------------------------------------------------
  logic [16:0] reject_x_out;
  logic [16:0] reject_y_out;

  assign reject_x_out = {1'b0, head_x, 6'd0};
  assign reject_y_out = {2'b0, head_y, 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid   <= '0;
      disp_seq     <= '0;
      disp_x       <= '0;
      disp_y       <= '0;
      disp_tag     <= '0;
      reject_valid <= 1'b0;
      reject_data  <= '0;
      last_valid   <= 1'b0;
      last_pair    <= 1'b0;
      last_y       <= '0;
      run_valid    <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_credit[lane] <= 3'(SLOTS);
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        run_seq[entry] <= '0;
        run_y[entry]   <= '0;
      end
    end else begin
      disp_valid <= '0;

      if (head_dispatch) begin
        disp_valid[lane_pick] <= 1'b1;
        disp_seq              <= head_seq;
        disp_x                <= head_x;
        disp_y                <= head_y;
        disp_tag              <= head_tag;
        last_valid            <= 1'b1;
        last_pair             <= head_pair;
        last_y                <= head_y;
      end else if (change_ack_now) begin
        last_y <= '0;
      end

      if (head_reject) begin
        reject_valid <= 1'b1;
        reject_data  <= {head_tag, head_seq, 4'd0, STATUS_REJECTED, reject_y_out, reject_x_out};
      end else if (reject_ready) begin
        reject_valid <= 1'b0;
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (run_release[entry]) begin
          run_valid[entry] <= 1'b0;
        end
      end

      if (head_dispatch) begin
        run_valid[run_pick] <= 1'b1;
        run_seq[run_pick]   <= head_seq;
        run_y[run_pick]     <= head_y;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        lane_credit[lane] <= lane_credit[lane]
                           - {2'd0, head_dispatch && lane_pick == 2'(lane)}
                           + {2'd0, credit_return[lane]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair change
  // ---------------------------------------------------------------------------
  logic queue_empty;
  logic head_other_pair;

  assign queue_empty     = ~input_valid & (queue_count == 9'd0) & ~read_pending
                         & ~raw_valid & ~prep_valid & ~head_valid;
  assign head_other_pair = head_valid & ~pair_match;

  // The request must have been seen for four cycles so that the row-done
  // reports of the old pair are counted before the rows are forgotten.
  assign change_ack_now = change_req_in
                        & (change_pair_in != band_pair_in)
                        & (change_req_age == 3'd4)
                        & change_armed
                        & ~band_settling
                        & ~|run_valid
                        & (queue_empty | head_other_pair | band_fresh);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_req_age  <= '0;
      change_armed    <= 1'b1;
      band_settling   <= 1'b0;
      band_expected   <= 1'b0;
      pair_change_ack <= 1'b0;
    end else begin
      pair_change_ack <= change_ack_now;

      if (!change_req_in) begin
        change_req_age <= '0;
      end else if (change_req_age != 3'd4) begin
        change_req_age <= change_req_age + 3'd1;
      end

      if (change_ack_now) begin
        change_armed <= 1'b0;
      end else if (!change_req_in) begin
        change_armed <= 1'b1;
      end

      if (change_ack_now) begin
        band_settling <= 1'b1;
        band_expected <= change_pair_in;
      end else if (band_pair_in == band_expected) begin
        band_settling <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Keep marks
  // ---------------------------------------------------------------------------
  // The lowest row needed rises with y at every level, so the marks follow
  // from the least y over the running features and the head.
  logic       group_valid [GROUPS + 1];
  logic [8:0] group_y     [GROUPS + 1];
  logic       group_valid_next [GROUPS + 1];
  logic [8:0] group_y_next     [GROUPS + 1];
  logic       least_valid_next;
  logic [8:0] least_y_next;
  logic       least_valid;
  logic [8:0] least_y;
  logic [3:0] keep_margin [LEVELS];

  // Stage one: least y of each group of four running entries, and of the head
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_valid_next[group] = 1'b0;
      group_y_next[group]     = ROW_NONE;
      for (int member = 0; member < SLOTS; member++) begin
        if (run_valid[SLOTS*group + member]) begin
          group_valid_next[group] = 1'b1;
          if (run_y[SLOTS*group + member] < group_y_next[group]) begin
            group_y_next[group] = run_y[SLOTS*group + member];
          end
        end
      end
    end
    group_valid_next[GROUPS] = head_keepable & ~rows_late;
    group_y_next[GROUPS]     = head_y;
  end

  // Stage two: least y over the groups
  always_comb begin
    least_valid_next = 1'b0;
    least_y_next     = ROW_NONE;
    for (int group = 0; group <= GROUPS; group++) begin
      if (group_valid[group]) begin
        least_valid_next = 1'b1;
        if (group_y[group] < least_y_next) begin
          least_y_next = group_y[group];
        end
      end
    end
  end

  assign keep_margin[0] = cfg_margin_l0;
  assign keep_margin[1] = {1'b0, cfg_margin_l1};
  assign keep_margin[2] = {3'd0, cfg_margin_l2};

  // Stage three: rows per level, the same for both frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group <= GROUPS; group++) begin
        group_valid[group] <= 1'b0;
        group_y[group]     <= ROW_NONE;
      end
      least_valid <= 1'b0;
      least_y     <= ROW_NONE;
      keep_valid  <= '0;
      keep_row    <= {6{ROW_NONE}};
    end else begin
      for (int group = 0; group <= GROUPS; group++) begin
        group_valid[group] <= group_valid_next[group];
        group_y[group]     <= group_y_next[group];
      end
      least_valid <= least_valid_next;
      least_y     <= least_y_next;
      for (int frame = 0; frame < 2; frame++) begin
        for (int level = 0; level < LEVELS; level++) begin
          keep_valid[frame*LEVELS + level]        <= least_valid;
          keep_row[9*(frame*LEVELS + level) +: 9] <= lowest_row(least_y, level, keep_margin[level]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= accept | ~queue_empty | (|run_valid);
    end
  end

endmodule
