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

  // ---------------------------------------------------------------------------
  // Station and skid registers
  // ---------------------------------------------------------------------------
  logic        ready_q;
  logic        handshake;

  logic        station_valid;
  logic [63:0] station_data;
  logic        station_frame;
  logic [1:0]  station_level;
  logic        station_pair;
  logic        station_start;
  logic        station_last;
  logic        station_continues;
  logic [7:0]  station_age;
  logic        station_excused;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_frame;
  logic [1:0]  skid_level;
  logic        skid_pair;
  logic        skid_start;
  logic        skid_last;
  logic        skid_continues;
  logic [7:0]  skid_age;
  logic        skid_excused;

  logic [2:0]  capture_index;
  logic        capture_last;
  logic [2:0]  input_index;
  logic        input_continues;

  assign s_rows_tready = ready_q;
  assign handshake     = s_rows_tvalid & ready_q;

  // Continuation of the row of the beat captured before
  assign input_index = (s_rows_tuser[2:1] == 2'd3) ? NO_STREAM
                                                   : stream_index(s_rows_tuser[0], s_rows_tuser[2:1]);
  assign input_continues = (input_index == capture_index) & (input_index != NO_STREAM)
                         & ~capture_last & ~s_rows_tuser[4];

  // ---------------------------------------------------------------------------
  // Row and word counters
  // ---------------------------------------------------------------------------
  logic [8:0]  row_count  [STREAMS];
  logic [6:0]  word_count [STREAMS];
  logic [5:0]  synced;
  logic [2:0]  follow_index;
  logic [5:0]  row_open;
  logic [5:0]  row_free;
  logic [8:0]  row_lookup  [8];
  logic [6:0]  word_lookup [8];
  logic [7:0]  synced_lookup;
  logic [7:0]  open_lookup;
  logic [7:0]  free_lookup;

  // Ownership: row r may replace row r - BAND only below the keep row
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      row_open[i] = ~keep_valid[i]
                  | ({1'b0, row_count[i]} < ({1'b0, keep_row[9*i +: 9]} + BAND_SIZE[stream_level(3'(i))]));
      row_free[i] = row_open[i]
                  | ~synced[i]
                  | (row_count[i] >= ROW_COUNT[stream_level(3'(i))]);
    end
  end

  // Next row of each stream, for the scheduler's late check
  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      stream_row[9*i +: 9] = row_count[i];
    end
  end

  // Lookups by a three-bit stream index
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_lookup[i]    = (i < STREAMS) ? row_count[i % STREAMS] : 9'd0;
      word_lookup[i]   = (i < STREAMS) ? word_count[i % STREAMS] : 7'd0;
      synced_lookup[i] = (i < STREAMS) ? synced[i % STREAMS] : 1'b0;
      open_lookup[i]   = (i < STREAMS) ? row_open[i % STREAMS] : 1'b1;
      free_lookup[i]   = (i < STREAMS) ? row_free[i % STREAMS] : 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Station check
  // ---------------------------------------------------------------------------
  logic [2:0]  station_index;
  logic [8:0]  station_row;
  logic [6:0]  station_word;
  logic        station_counted;
  logic        station_inside;
  logic        station_writable;
  logic        station_mismatch;
  logic        release_beat;
  logic        station_free;
  logic [3:0]  slot_unused;
  logic [8:0]  row_base;

  logic [1:0]  station_lookup;

  assign station_index    = stream_index(station_frame, station_level);
  assign station_lookup   = stream_level(station_index);
  assign station_row      = station_start ? 9'd0 : row_lookup[station_index];
  assign station_word     = station_start ? 7'd0 : word_lookup[station_index];
  assign station_counted  = station_valid & (station_level != 2'd3)
                          & (station_start | synced_lookup[station_index]);
  assign station_inside   = (station_word < ROW_WORDS[station_lookup])
                          & (station_row < ROW_COUNT[station_lookup]);
  assign station_writable = station_start | open_lookup[station_index];
  assign station_mismatch = station_pair != band_pair;

  // Beats of another pair wait here until the band changes pair
  assign release_beat = station_valid
                      & (~station_counted
                         | (~station_mismatch & ~pair_take & (~station_inside | station_writable)));
  assign station_free = ~station_valid | release_beat;

  assign pair_wait      = station_counted & station_mismatch;
  assign pair_wait_pair = station_pair;

  lk_band_slot u_band_slot (
    .level (station_lookup),
    .row   (station_row),
    .slot  (slot_unused),
    .base  (row_base)
  );

  assign beat_valid   = release_beat & station_counted & station_inside;
  assign beat_data    = station_data;
  assign beat_frame   = station_frame;
  assign beat_level   = station_level;
  assign beat_row     = station_row;
  assign beat_addr    = row_base + 9'(station_word[6:1]);
  assign beat_odd     = station_word[0];
  assign beat_last    = station_last;
  assign beat_age     = station_age;
  assign beat_excused = station_excused;
  assign beat_follow  = station_valid & station_continues;

  // ---------------------------------------------------------------------------
  // Ready prediction
  // ---------------------------------------------------------------------------
  // Ready is a register, so it is set for the beat after the next one from the
  // stream order of the interface; a beat that still finds its row owned waits
  // in the station with ready low.
  logic [2:0]  base_index;
  logic [8:0]  base_row;
  logic [6:0]  base_word;
  logic        base_free;
  logic [2:0]  after_index;
  logic        after_free;
  logic        ready_next;

  always_comb begin
    if (station_counted & ~station_last) begin
      base_index = station_index;
      base_row   = station_row;
      base_word  = station_word + 7'd1;
      base_free  = station_writable;
    end else if (station_counted) begin
      base_index = stream_after(station_index, station_row[0]);
      base_row   = row_lookup[base_index];
      base_word  = word_lookup[base_index];
      base_free  = free_lookup[base_index];
    end else begin
      base_index = follow_index;
      base_row   = row_lookup[follow_index];
      base_word  = word_lookup[follow_index];
      base_free  = free_lookup[follow_index];
    end

    if ((base_word + 7'd1) < ROW_WORDS[stream_level(base_index)]) begin
      after_index = base_index;
      after_free  = base_free;
    end else begin
      after_index = stream_after(base_index, base_row[0]);
      after_free  = free_lookup[after_index];
    end
  end

  assign ready_next = station_free & ~skid_valid & (handshake ? after_free : base_free);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q           <= 1'b0;
      capture_index     <= NO_STREAM;
      capture_last      <= 1'b0;
      station_valid     <= 1'b0;
      station_data      <= '0;
      station_frame     <= 1'b0;
      station_level     <= 2'd0;
      station_pair      <= 1'b0;
      station_start     <= 1'b0;
      station_last      <= 1'b0;
      station_continues <= 1'b0;
      station_age       <= '0;
      station_excused   <= 1'b0;
      skid_valid        <= 1'b0;
      skid_data         <= '0;
      skid_frame        <= 1'b0;
      skid_level        <= 2'd0;
      skid_pair         <= 1'b0;
      skid_start        <= 1'b0;
      skid_last         <= 1'b0;
      skid_continues    <= 1'b0;
      skid_age          <= '0;
      skid_excused      <= 1'b0;
    end else begin
      ready_q <= ready_next;

      if (handshake) begin
        capture_index <= input_index;
        capture_last  <= s_rows_tlast;
      end

      // Station
      if (station_free) begin
        if (skid_valid) begin
          station_valid     <= 1'b1;
          station_data      <= skid_data;
          station_frame     <= skid_frame;
          station_level     <= skid_level;
          station_pair      <= skid_pair;
          station_start     <= skid_start;
          station_last      <= skid_last;
          station_continues <= skid_continues;
          station_age       <= (skid_age == 8'hFF) ? skid_age : skid_age + 8'd1;
          station_excused   <= skid_excused;
        end else begin
          station_valid     <= handshake;
          station_data      <= s_rows_tdata;
          station_frame     <= s_rows_tuser[0];
          station_level     <= s_rows_tuser[2:1];
          station_pair      <= s_rows_tuser[3];
          station_start     <= s_rows_tuser[4];
          station_last      <= s_rows_tlast;
          station_continues <= input_continues;
          station_age       <= 8'd0;
          station_excused   <= 1'b0;
        end
      end else begin
        station_age     <= (station_age == 8'hFF) ? station_age : station_age + 8'd1;
        station_excused <= station_excused | pair_wait;
      end

      // Skid
      if (station_free) begin
        skid_valid <= 1'b0;
      end else if (skid_valid) begin
        skid_age     <= (skid_age == 8'hFF) ? skid_age : skid_age + 8'd1;
        skid_excused <= skid_excused | pair_wait;
      end else if (handshake) begin
        skid_valid     <= 1'b1;
        skid_data      <= s_rows_tdata;
        skid_frame     <= s_rows_tuser[0];
        skid_level     <= s_rows_tuser[2:1];
        skid_pair      <= s_rows_tuser[3];
        skid_start     <= s_rows_tuser[4];
        skid_last      <= s_rows_tlast;
        skid_continues <= input_continues;
        skid_age       <= 8'd0;
        skid_excused   <= 1'b0;
      end
    end
  end

  // Counters advance as counted beats leave the station
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STREAMS; i++) begin
        row_count[i]  <= '0;
        word_count[i] <= '0;
      end
      synced       <= '0;
      follow_index <= 3'd0;
    end else if (pair_take) begin
      for (int i = 0; i < STREAMS; i++) begin
        row_count[i]  <= '0;
        word_count[i] <= '0;
      end
      follow_index <= 3'd0;
    end else if (release_beat & station_counted) begin
      for (int i = 0; i < STREAMS; i++) begin
        if (station_index == 3'(i)) begin
          synced[i]     <= 1'b1;
          row_count[i]  <= station_last ? station_row + 9'd1 : station_row;
          word_count[i] <= station_last ? 7'd0 : ((station_word == 7'h7F) ? station_word : station_word + 7'd1);
        end
      end
      follow_index <= station_last ? stream_after(station_index, station_row[0]) : station_index;
    end
  end

endmodule
