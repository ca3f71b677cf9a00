// ---------------------------------------------------------------------------
// lk_row_in.sv : west row stream station and band ownership check
// ---------------------------------------------------------------------------
module lk_row_in
  import lk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_rows_tvalid,
  output logic        s_rows_tready,
  input  logic [63:0] s_rows_tdata,
  input  logic [4:0]  s_rows_tuser,
  input  logic        s_rows_tlast,

  input  logic [5:0]  keep_valid,
  input  logic [53:0] keep_row,
  output logic [53:0] stream_row,

  input  logic        band_pair,
  input  logic        pair_take,
  output logic        pair_wait,
  output logic        pair_wait_pair,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_frame,
  output logic [1:0]  beat_level,
  output logic [8:0]  beat_row,
  output logic [8:0]  beat_addr,
  output logic        beat_odd,
  output logic        beat_last,
  output logic [7:0]  beat_age,
  output logic        beat_excused,
  output logic        beat_follow
);

  localparam int STREAMS = 2 * LEVELS;

  // Tables by level, level 3 read as level 2
  localparam logic [6:0] ROW_WORDS [4] = '{7'(WORDS_L0), 7'(WORDS_L1), 7'(WORDS_L2), 7'(WORDS_L2)};
  localparam logic [8:0] ROW_COUNT [4] = '{9'(IMG_H0), 9'(IMG_H0 >> 1), 9'(IMG_H0 >> 2), 9'(IMG_H0 >> 2)};
  localparam logic [9:0] BAND_SIZE [4] = '{10'(BAND_ROWS_L0), 10'(BAND_ROWS_L1), 10'(BAND_ROWS_L2), 10'(BAND_ROWS_L2)};
  localparam logic [8:0] SLOT_BASE [4] = '{9'(BAND_BASE_L0), 9'(BAND_BASE_L1), 9'(BAND_BASE_L2), 9'(BAND_BASE_L2)};
  localparam logic [8:0] SLOT_STEP [4] = '{9'(WORDS_L0 / 2), 9'(WORDS_L1 / 2), 9'(WORDS_L2 / 2), 9'(WORDS_L2 / 2)};
  localparam logic [8:0] SLOT_LAST [4] = '{9'(BAND_BASE_L0 + (BAND_ROWS_L0 / 4 - 1) * (WORDS_L0 / 2)),
                                          9'(BAND_BASE_L1 + (BAND_ROWS_L1 / 4 - 1) * (WORDS_L1 / 2)),
                                          9'(BAND_BASE_L2 + (BAND_ROWS_L2 / 4 - 1) * (WORDS_L2 / 2)),
                                          9'(BAND_BASE_L2 + (BAND_ROWS_L2 / 4 - 1) * (WORDS_L2 / 2))};
  localparam logic [2:0] NO_STREAM = 3'd7;

  // Stream index f*3 + L, and the stream that follows the end of a row
  function automatic logic [2:0] stream_index(input logic frame, input logic [1:0] level);
    stream_index = (frame ? 3'd3 : 3'd0) + ((level == 2'd3) ? 3'd2 : 3'(level));
  endfunction

  function automatic logic [1:0] stream_level(input logic [2:0] index);
    stream_level = (index >= 3'd3) ? 2'(index - 3'd3) : index[1:0];
  endfunction

  function automatic logic [2:0] stream_after(input logic [2:0] index, input logic row_odd);
    case (index)
      3'd0:    stream_after = 3'd3;
      3'd1:    stream_after = 3'd4;
      3'd2:    stream_after = 3'd5;
      3'd3:    stream_after = row_odd ? 3'd1 : 3'd0;
      3'd4:    stream_after = row_odd ? 3'd2 : 3'd0;
      default: stream_after = 3'd0;
    endcase
  endfunction

  // a >= b from three-bit groups, to keep the ownership check shallow
  function automatic logic at_least(input logic [8:0] a, input logic [8:0] b);
    logic [2:0] above;
    logic [2:0] equal;
    for (int g = 0; g < 3; g++) begin
      above[g] = a[3*g +: 3] > b[3*g +: 3];
      equal[g] = a[3*g +: 3] == b[3*g +: 3];
    end
    at_least = above[2] | (equal[2] & (above[1] | (equal[1] & (above[0] | equal[0]))));
  endfunction

  // One bit a stream, none for a beat to drop
  function automatic logic [5:0] stream_mask(input logic frame, input logic [1:0] level);
    stream_mask = (level == 2'd3) ? 6'd0 : 6'b1 << stream_index(frame, level);
  endfunction

  // ---------------------------------------------------------------------------
  // Station and skid registers
  // ---------------------------------------------------------------------------
  logic        ready_q;
  logic        handshake;

  logic        station_valid;
  logic [63:0] station_data;
  logic        station_frame;
  logic [1:0]  station_level;
  logic [5:0]  station_stream;
  logic        station_pair;
  logic        station_start;
  logic        station_last;
  logic [7:0]  station_age;
  logic        station_excused;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_frame;
  logic [1:0]  skid_level;
  logic [5:0]  skid_stream;
  logic        skid_pair;
  logic        skid_start;
  logic        skid_last;
  logic        skid_continues;
  logic [7:0]  skid_age;
  logic        skid_excused;

  logic [2:0]  capture_index;
  logic        capture_last;
  logic [2:0]  input_index;
  logic [5:0]  input_stream;
  logic        input_continues;

  assign s_rows_tready = ready_q;
  assign handshake     = s_rows_tvalid & ready_q;

  // Continuation of the row of the beat captured before
  assign input_index = (s_rows_tuser[2:1] == 2'd3) ? NO_STREAM
                                                   : stream_index(s_rows_tuser[0], s_rows_tuser[2:1]);
  assign input_stream    = stream_mask(s_rows_tuser[0], s_rows_tuser[2:1]);
  assign input_continues = (input_index == capture_index) & (input_index != NO_STREAM)
                         & ~capture_last & ~s_rows_tuser[4];

  // ---------------------------------------------------------------------------
  // Row and word counters
  // ---------------------------------------------------------------------------
  // Each stream keeps, next to its row and word, the bank address of its row
  // slot and its reach (row + 1 - band size), both stepped with the counters,
  // so that the station places and checks a beat without dividing its row.
  logic [8:0]  row_count  [STREAMS];
  logic [6:0]  word_count [STREAMS];
  logic [8:0]  slot_base  [STREAMS];
  logic [9:0]  reach      [STREAMS];
  logic [5:0]  synced;
  logic [5:0]  follow;

  // Next row of each stream, for the scheduler's late check
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      stream_row[9*i +: 9] = row_count[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Flags by stream
  // ---------------------------------------------------------------------------
  logic [5:0]  row_open;
  logic [5:0]  row_free;
  logic [5:0]  row_past;
  logic [5:0]  word_inside;
  logic [5:0]  one_left;
  logic [5:0]  two_left;
  logic [5:0]  after_mask [STREAMS];
  logic [5:0]  start_after_mask [STREAMS];
  logic [5:0]  free_after;
  logic [5:0]  free_later;
  logic [5:0]  later_after;

  // Ownership: row r may replace row r - BAND only below the keep row, that
  // is while the reach is at most the keep row. The reach steps with the row
  // count, so it is exact in every cycle. The keep marks are compared as they
  // arrive, never from a registered copy, because the scheduler's late check
  // counts on the station obeying a mark from its first cycle.
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      row_open[i]    = ~keep_valid[i] | reach[i][9] | at_least(keep_row[9*i +: 9], reach[i][8:0]);
      row_past[i]    = row_count[i] >= ROW_COUNT[stream_level(3'(i))];
      row_free[i]    = row_open[i] | ~synced[i] | row_past[i];
      word_inside[i] = word_count[i] < ROW_WORDS[stream_level(3'(i))];
      one_left[i]    = word_count[i] < ROW_WORDS[stream_level(3'(i))] - 7'd1;
      two_left[i]    = word_count[i] < ROW_WORDS[stream_level(3'(i))] - 7'd2;
      after_mask[i]       = 6'b1 << stream_after(3'(i), row_count[i][0]);
      start_after_mask[i] = 6'b1 << stream_after(3'(i), 1'b0);
    end
  end

  // Free flags of the stream that follows a stream's row, and of the beat
  // after a stream's next beat
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      free_after[i] = |(after_mask[i] & row_free);
      free_later[i] = one_left[i] ? row_free[i] : free_after[i];
    end
    for (int i = 0; i < STREAMS; i++) begin
      later_after[i] = |(after_mask[i] & free_later);
    end
  end

  // ---------------------------------------------------------------------------
  // Station check
  // ---------------------------------------------------------------------------
  logic [8:0]  word_addr [STREAMS];
  logic [8:0]  station_row;
  logic        station_odd;
  logic [8:0]  station_base;
  logic [8:0]  station_addr;
  logic        station_counted;
  logic        station_inside;
  logic        station_writable;
  logic        station_mismatch;
  logic        release_beat;
  logic        station_free;

  // Each stream's bank address is formed beside the selection, not after it
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      word_addr[i] = slot_base[i] + 9'(word_count[i][6:1]);
    end
  end

  always_comb begin
    station_row  = 9'd0;
    station_odd  = 1'b0;
    station_base = 9'd0;
    station_addr = 9'd0;
    for (int i = 0; i < STREAMS; i++) begin
      if (station_stream[i]) begin
        station_row  = station_start ? 9'd0 : row_count[i];
        station_odd  = ~station_start & word_count[i][0];
        station_base = station_start ? SLOT_BASE[stream_level(3'(i))] : slot_base[i];
        station_addr = station_start ? SLOT_BASE[stream_level(3'(i))] : word_addr[i];
      end
    end
  end

  assign station_counted  = station_valid & (|(station_stream & (synced | {6{station_start}})));
  assign station_inside   = station_start | (|(station_stream & word_inside & ~row_past));
  assign station_writable = station_start | (|(station_stream & row_open));
  assign station_mismatch = station_pair != band_pair;

  // Beats of another pair wait here until the band changes pair
  assign release_beat = station_valid
                      & (~station_counted
                         | (~station_mismatch & ~pair_take & (~station_inside | station_writable)));
  assign station_free = ~station_valid | release_beat;

  assign pair_wait      = station_counted & station_mismatch;
  assign pair_wait_pair = station_pair;

  assign beat_valid   = release_beat & station_counted & station_inside;
  assign beat_data    = station_data;
  assign beat_frame   = station_frame;
  assign beat_level   = station_level;
  assign beat_row     = station_row;
  assign beat_addr    = station_addr;
  assign beat_odd     = station_odd;
  assign beat_last    = station_last;
  assign beat_age     = station_age;
  assign beat_excused = station_excused;

  // The beat that takes the station after a released one, for the writer's
  // pairing; only read with a beat released in this cycle
  assign beat_follow = skid_valid ? skid_continues : (handshake & input_continues);

  // ---------------------------------------------------------------------------
  // Ready prediction
  // ---------------------------------------------------------------------------
  // Ready is a register, so it is set for the beat after the next one from the
  // stream order of the interface; a beat that still finds its row owned waits
  // in the station with ready low.
  logic        station_ends;
  logic        base_free;
  logic        after_free;
  logic        ready_next;

  assign station_ends = station_counted & station_last;

  // The next beat continues the station's row, opens the stream that follows
  // the station's last beat, or follows the last beat released
  always_comb begin
    if (station_counted & ~station_last) begin
      base_free  = station_writable;
      after_free = (station_start | (|(station_stream & two_left))) ? station_writable
                                                                    : (|(station_stream & free_after));
    end else if (station_ends & station_start) begin
      base_free  = 1'b0;
      after_free = 1'b0;
      for (int i = 0; i < STREAMS; i++) begin
        base_free  = base_free | (station_stream[i] & (|(start_after_mask[i] & row_free)));
        after_free = after_free | (station_stream[i] & (|(start_after_mask[i] & free_later)));
      end
    end else if (station_ends) begin
      base_free  = |(station_stream & free_after);
      after_free = |(station_stream & later_after);
    end else begin
      base_free  = |(follow & row_free);
      after_free = |(follow & free_later);
    end
  end

  assign ready_next = station_free & ~skid_valid & (handshake ? after_free : base_free);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q         <= 1'b0;
      capture_index   <= NO_STREAM;
      capture_last    <= 1'b0;
      station_valid   <= 1'b0;
      station_data    <= '0;
      station_frame   <= 1'b0;
      station_level   <= 2'd0;
      station_stream  <= '0;
      station_pair    <= 1'b0;
      station_start   <= 1'b0;
      station_last    <= 1'b0;
      station_age     <= '0;
      station_excused <= 1'b0;
      skid_valid      <= 1'b0;
      skid_data       <= '0;
      skid_frame      <= 1'b0;
      skid_level      <= 2'd0;
      skid_stream     <= '0;
      skid_pair       <= 1'b0;
      skid_start      <= 1'b0;
      skid_last       <= 1'b0;
      skid_continues  <= 1'b0;
      skid_age        <= '0;
      skid_excused    <= 1'b0;
    end else begin
      ready_q <= ready_next;

      if (handshake) begin
        capture_index <= input_index;
        capture_last  <= s_rows_tlast;
      end

      // Station
      if (station_free) begin
        if (skid_valid) begin
          station_valid   <= 1'b1;
          station_data    <= skid_data;
          station_frame   <= skid_frame;
          station_level   <= skid_level;
          station_stream  <= skid_stream;
          station_pair    <= skid_pair;
          station_start   <= skid_start;
          station_last    <= skid_last;
          station_age     <= (skid_age == 8'hFF) ? skid_age : skid_age + 8'd1;
          station_excused <= skid_excused;
        end else begin
          station_valid   <= handshake;
          station_data    <= s_rows_tdata;
          station_frame   <= s_rows_tuser[0];
          station_level   <= s_rows_tuser[2:1];
          station_stream  <= input_stream;
          station_pair    <= s_rows_tuser[3];
          station_start   <= s_rows_tuser[4];
          station_last    <= s_rows_tlast;
          station_age     <= 8'd0;
          station_excused <= 1'b0;
        end
      end else begin
        station_age     <= (station_age == 8'hFF) ? station_age : station_age + 8'd1;
        station_excused <= station_excused | pair_wait;
      end

      // Skid; an empty skid takes the port's fields in every cycle, so that
      // the late valid reaches only its valid flag
      if (station_free) begin
        skid_valid <= 1'b0;
      end else if (skid_valid) begin
        skid_age     <= (skid_age == 8'hFF) ? skid_age : skid_age + 8'd1;
        skid_excused <= skid_excused | pair_wait;
      end else begin
        skid_valid     <= handshake;
        skid_data      <= s_rows_tdata;
        skid_frame     <= s_rows_tuser[0];
        skid_level     <= s_rows_tuser[2:1];
        skid_stream    <= input_stream;
        skid_pair      <= s_rows_tuser[3];
        skid_start     <= s_rows_tuser[4];
        skid_last      <= s_rows_tlast;
        skid_continues <= input_continues;
        skid_age       <= 8'd0;
        skid_excused   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter step
  // ---------------------------------------------------------------------------
  // Every stream's step is formed from its own registers, and the station's
  // stream selects its step and writes it back. A row's last beat moves to the
  // next row, and to the next slot after every fourth row; the row count
  // wraps as a 9-bit count. A start of image restarts the stream at row 0.
  logic [8:0] row_up   [STREAMS];
  logic [6:0] word_up  [STREAMS];
  logic [8:0] base_up  [STREAMS];
  logic [9:0] reach_up [STREAMS];
  logic [5:0] row_wraps;
  logic [5:0] group_ends;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      row_up[i]     = row_count[i] + 9'd1;
      word_up[i]    = (word_count[i] == 7'h7F) ? word_count[i] : word_count[i] + 7'd1;
      base_up[i]    = (slot_base[i] == SLOT_LAST[stream_level(3'(i))]) ? SLOT_BASE[stream_level(3'(i))]
                                                                       : slot_base[i] + SLOT_STEP[stream_level(3'(i))];
      reach_up[i]   = reach[i] + 10'd1;
      row_wraps[i]  = &row_count[i];
      group_ends[i] = row_count[i][1:0] == 2'd3;
    end
  end

  logic [5:0] step;
  logic [8:0] station_row_up;
  logic [6:0] station_word_up;
  logic [8:0] station_base_up;
  logic [9:0] station_reach;
  logic [9:0] station_reach_up;
  logic [8:0] station_first;
  logic [9:0] station_first_reach;
  logic [8:0] row_next;
  logic [6:0] word_next;
  logic [8:0] base_next;
  logic [9:0] reach_next;
  logic [5:0] follow_next;

  assign step = {6{release_beat}} & station_stream & (synced | {6{station_start}});

  always_comb begin
    station_row_up      = 9'd0;
    station_word_up     = 7'd0;
    station_base_up     = 9'd0;
    station_reach       = 10'd0;
    station_reach_up    = 10'd0;
    station_first       = 9'd0;
    station_first_reach = 10'd0;
    for (int i = 0; i < STREAMS; i++) begin
      if (station_stream[i]) begin
        station_row_up      = row_up[i];
        station_word_up     = word_up[i];
        station_base_up     = base_up[i];
        station_reach       = reach[i];
        station_reach_up    = reach_up[i];
        station_first       = SLOT_BASE[stream_level(3'(i))];
        station_first_reach = 10'd1 - BAND_SIZE[stream_level(3'(i))];
      end
    end
  end

  always_comb begin
    if (station_start & station_last) begin
      row_next   = 9'd1;
      word_next  = 7'd0;
      base_next  = station_first;
      reach_next = station_first_reach + 10'd1;
    end else if (station_start) begin
      row_next   = 9'd0;
      word_next  = 7'd1;
      base_next  = station_first;
      reach_next = station_first_reach;
    end else if (station_last) begin
      row_next  = station_row_up;
      word_next = 7'd0;
      if (|(station_stream & row_wraps)) begin
        base_next  = station_first;
        reach_next = station_first_reach;
      end else if (|(station_stream & group_ends)) begin
        base_next  = station_base_up;
        reach_next = station_reach_up;
      end else begin
        base_next  = station_base;
        reach_next = station_reach_up;
      end
    end else begin
      row_next   = station_row;
      word_next  = station_word_up;
      base_next  = station_base;
      reach_next = station_reach;
    end
  end

  always_comb begin
    follow_next = station_stream;
    if (station_last) begin
      follow_next = 6'd0;
      for (int i = 0; i < STREAMS; i++) begin
        if (station_stream[i]) begin
          follow_next = station_start ? start_after_mask[i] : after_mask[i];
        end
      end
    end
  end

  // Counters advance as counted beats leave the station
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STREAMS; i++) begin
        row_count[i]  <= '0;
        word_count[i] <= '0;
        slot_base[i]  <= SLOT_BASE[stream_level(3'(i))];
        reach[i]      <= 10'd1 - BAND_SIZE[stream_level(3'(i))];
      end
      synced <= '0;
      follow <= 6'd1;
    end else if (pair_take) begin
      for (int i = 0; i < STREAMS; i++) begin
        row_count[i]  <= '0;
        word_count[i] <= '0;
        slot_base[i]  <= SLOT_BASE[stream_level(3'(i))];
        reach[i]      <= 10'd1 - BAND_SIZE[stream_level(3'(i))];
      end
      follow <= 6'd1;
    end else begin
      for (int i = 0; i < STREAMS; i++) begin
        if (step[i]) begin
          synced[i]     <= 1'b1;
          row_count[i]  <= row_next;
          word_count[i] <= word_next;
          slot_base[i]  <= base_next;
          reach[i]      <= reach_next;
        end
      end
      if (|step) begin
        follow <= follow_next;
      end
    end
  end

endmodule
