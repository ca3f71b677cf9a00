// ---------------------------------------------------------------------------
// lk_read_sched.sv : lane row sequencers and band read arbiter
// ---------------------------------------------------------------------------
module lk_read_sched
  import lk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  station_rst_n,

  input  logic [3:0]  win_req_valid,
  input  logic [7:0]  win_req_slot,
  input  logic [7:0]  win_req_level,
  input  logic [39:0] win_req_row,
  input  logic [27:0] win_req_word,

  input  logic [3:0]  tpl_req_valid,
  input  logic [7:0]  tpl_req_slot,
  input  logic [7:0]  tpl_req_level,
  input  logic [39:0] tpl_req_row,
  input  logic [43:0] tpl_req_col,

  input  logic [7:0]  write_take,

  output logic [7:0]  rd_en,
  output logic [71:0] rd_addr_even,
  output logic [71:0] rd_addr_odd,
  output logic [35:0] win_tag,
  output logic [47:0] tpl_tag,

  input  logic [3:0]  win_first,
  input  logic        lat_clear,
  output logic [7:0]  win_lat_max
);

  localparam int PAIRS = 4;

  // Return segments a transfer from tier pair to lane crosses:
  // [2:0] southward j to j + 1, [5:3] northward j + 1 to j
  function automatic logic [5:0] segments(input int lane, input logic [1:0] pair);
    segments = 6'd0;
    for (int j = 0; j < PAIRS - 1; j++) begin
      if ((int'(pair) <= j) && (j < lane)) begin
        segments[j] = 1'b1;
      end
      if ((lane <= j) && (j < int'(pair))) begin
        segments[PAIRS - 1 + j] = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane stations and sequencers
  // ---------------------------------------------------------------------------
  logic [3:0]  win_candidate_valid;
  logic [7:0]  win_candidate_pair;
  logic [35:0] win_candidate_addr_even;
  logic [35:0] win_candidate_addr_odd;
  logic [15:0] win_candidate_index;
  logic [11:0] win_candidate_tag;
  logic [23:0] win_candidate_segments;
  logic [15:0] win_candidate_hot;

  logic [3:0]  tpl_candidate_valid;
  logic [7:0]  tpl_candidate_pair;
  logic [35:0] tpl_candidate_addr_even;
  logic [35:0] tpl_candidate_addr_odd;
  logic [15:0] tpl_candidate_index;
  logic [27:0] tpl_candidate_tag;
  logic [23:0] tpl_candidate_segments;
  logic [15:0] tpl_candidate_hot;

  logic [3:0]  grant_win;
  logic [3:0]  grant_tpl;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        win_valid;
    logic [2:0]  win_tag_new;
    logic [1:0]  win_level;
    logic [10:0] win_virtual;
    logic [1:0]  win_pair;
    logic [3:0]  win_band_slot;
    logic [8:0]  win_addr_even;
    logic [8:0]  win_addr_odd;
    logic        tpl_valid;
    logic [6:0]  tpl_tag_new;
    logic [1:0]  tpl_level;
    logic [10:0] tpl_virtual;
    logic [1:0]  tpl_pair;
    logic [3:0]  tpl_band_slot;
    logic [8:0]  tpl_addr_even;
    logic [8:0]  tpl_addr_odd;
    logic        win_take;
    logic        tpl_take;

    lk_req_station u_station (
      .clk           (clk),
      .rst_n         (station_rst_n[k]),
      .win_req_valid (win_req_valid[k]),
      .win_req_slot  (win_req_slot[2*k +: 2]),
      .win_req_level (win_req_level[2*k +: 2]),
      .win_req_row   (win_req_row[10*k +: 10]),
      .win_req_word  (win_req_word[7*k +: 7]),
      .tpl_req_valid (tpl_req_valid[k]),
      .tpl_req_slot  (tpl_req_slot[2*k +: 2]),
      .tpl_req_level (tpl_req_level[2*k +: 2]),
      .tpl_req_row   (tpl_req_row[10*k +: 10]),
      .tpl_req_col   (tpl_req_col[11*k +: 11]),
      .win_take      (win_take),
      .tpl_take      (tpl_take),
      .win_valid     (win_valid),
      .win_tag       (win_tag_new),
      .win_level     (win_level),
      .win_virtual   (win_virtual),
      .win_pair      (win_pair),
      .win_band_slot (win_band_slot),
      .win_addr_even (win_addr_even),
      .win_addr_odd  (win_addr_odd),
      .tpl_valid     (tpl_valid),
      .tpl_tag       (tpl_tag_new),
      .tpl_level     (tpl_level),
      .tpl_virtual   (tpl_virtual),
      .tpl_pair      (tpl_pair),
      .tpl_band_slot (tpl_band_slot),
      .tpl_addr_even (tpl_addr_even),
      .tpl_addr_odd  (tpl_addr_odd)
    );

    lk_row_seq #(
      .ROWS     (9),
      .TAG_BITS (3)
    ) u_win_seq (
      .clk            (clk),
      .rst_n          (rst_n),
      .new_valid      (win_valid),
      .new_tag        (win_tag_new),
      .new_level      (win_level),
      .new_virtual    (win_virtual),
      .new_pair       (win_pair),
      .new_band_slot  (win_band_slot),
      .new_addr_even  (win_addr_even),
      .new_addr_odd   (win_addr_odd),
      .candidate_valid     (win_candidate_valid[k]),
      .candidate_pair      (win_candidate_pair[2*k +: 2]),
      .candidate_addr_even (win_candidate_addr_even[9*k +: 9]),
      .candidate_addr_odd  (win_candidate_addr_odd[9*k +: 9]),
      .candidate_index     (win_candidate_index[4*k +: 4]),
      .candidate_tag       (win_candidate_tag[3*k +: 3]),
      .grant          (grant_win[k]),
      .new_take       (win_take)
    );

    lk_row_seq #(
      .ROWS     (8),
      .TAG_BITS (7)
    ) u_tpl_seq (
      .clk            (clk),
      .rst_n          (rst_n),
      .new_valid      (tpl_valid),
      .new_tag        (tpl_tag_new),
      .new_level      (tpl_level),
      .new_virtual    (tpl_virtual),
      .new_pair       (tpl_pair),
      .new_band_slot  (tpl_band_slot),
      .new_addr_even  (tpl_addr_even),
      .new_addr_odd   (tpl_addr_odd),
      .candidate_valid     (tpl_candidate_valid[k]),
      .candidate_pair      (tpl_candidate_pair[2*k +: 2]),
      .candidate_addr_even (tpl_candidate_addr_even[9*k +: 9]),
      .candidate_addr_odd  (tpl_candidate_addr_odd[9*k +: 9]),
      .candidate_index     (tpl_candidate_index[4*k +: 4]),
      .candidate_tag       (tpl_candidate_tag[7*k +: 7]),
      .grant          (grant_tpl[k]),
      .new_take       (tpl_take)
    );

    assign win_candidate_segments[6*k +: 6] = segments(k, win_candidate_pair[2*k +: 2]);
    assign tpl_candidate_segments[6*k +: 6] = segments(k, tpl_candidate_pair[2*k +: 2]);
    assign win_candidate_hot[4*k +: 4]      = 4'b1 << win_candidate_pair[2*k +: 2];
    assign tpl_candidate_hot[4*k +: 4]      = 4'b1 << tpl_candidate_pair[2*k +: 2];
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  // Writes hold their pairs first. Each lane then offers one row, its
  // preferred kind among those clear of the writes, and the offers are taken
  // in turn from a start lane, each refused where it meets an earlier grant on
  // a pair or a return segment. The start lane keeps its turn until it is
  // served, so a lane whose pair or segments stay busy still gets its row.
  logic [1:0]  turn;
  logic [3:0]  prefer_tpl;
  logic [3:0]  win_free;
  logic [3:0]  tpl_free;
  logic [3:0]  offer_win;
  logic [3:0]  offer_tpl;
  logic [15:0] offer_conflict;

  for (genvar k = 0; k < LANES; k++) begin : g_offer
    assign win_free[k]  = win_candidate_valid[k] & ~(|(win_candidate_hot[4*k +: 4] & write_take[7:4]));
    assign tpl_free[k]  = tpl_candidate_valid[k] & ~(|(tpl_candidate_hot[4*k +: 4] & write_take[3:0]));
    assign offer_win[k] = win_free[k] & ~(prefer_tpl[k] & tpl_free[k]);
    assign offer_tpl[k] = tpl_free[k] & ~offer_win[k];
  end

  // Conflict of the offers of lanes a and b
  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      for (int b = 0; b < LANES; b++) begin
        offer_conflict[4*a + b] =
            (offer_win[a] & offer_win[b]
             & ((|(win_candidate_hot[4*a +: 4] & win_candidate_hot[4*b +: 4]))
                | (|(win_candidate_segments[6*a +: 6] & win_candidate_segments[6*b +: 6]))))
          | (offer_tpl[a] & offer_tpl[b]
             & ((|(tpl_candidate_hot[4*a +: 4] & tpl_candidate_hot[4*b +: 4]))
                | (|(tpl_candidate_segments[6*a +: 6] & tpl_candidate_segments[6*b +: 6]))))
          | (offer_win[a] & offer_tpl[b] & (|(win_candidate_segments[6*a +: 6] & tpl_candidate_segments[6*b +: 6])))
          | (offer_tpl[a] & offer_win[b] & (|(tpl_candidate_segments[6*a +: 6] & win_candidate_segments[6*b +: 6])));
      end
    end
  end

  function automatic logic [3:0] arbitrate(input logic [1:0] start, input logic [3:0] offer,
                                           input logic [15:0] conflict);
    logic [1:0] lane;
    logic [1:0] earlier;
    logic       refused;
    arbitrate = 4'd0;
    for (int n = 0; n < LANES; n++) begin
      lane    = start + 2'(n);
      refused = 1'b0;
      for (int m = 0; m < n; m++) begin
        earlier = start + 2'(m);
        refused = refused | (arbitrate[earlier] & conflict[4*earlier + lane]);
      end
      arbitrate[lane] = offer[lane] & ~refused;
    end
  endfunction

  logic [3:0] turn_grants [LANES];
  logic [3:0] grant;
  logic       turn_served;

  for (genvar s = 0; s < LANES; s++) begin : g_turn
    assign turn_grants[s] = arbitrate(2'(s), offer_win | offer_tpl, offer_conflict);
  end

  assign grant       = turn_grants[turn];
  assign grant_win   = grant & offer_win;
  assign grant_tpl   = grant & offer_tpl;
  assign turn_served = grant[turn] | ~(win_candidate_valid[turn] | tpl_candidate_valid[turn]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn       <= 2'd0;
      prefer_tpl <= 4'd0;
    end else begin
      if (turn_served) begin
        turn <= turn + 2'd1;
      end
      prefer_tpl <= (prefer_tpl | grant_win) & ~grant_tpl;
    end
  end

  // ---------------------------------------------------------------------------
  // Read commands
  // ---------------------------------------------------------------------------
  logic [7:0]  read_next;
  logic [71:0] addr_even_next;
  logic [71:0] addr_odd_next;
  logic [35:0] win_tag_next;
  logic [47:0] tpl_tag_next;
  logic [3:0]  tpl_pick [PAIRS];
  logic [3:0]  win_pick [PAIRS];

  // Each pair is granted to one lane at most, so the lanes' fields are ORed
  always_comb begin
    read_next      = 8'd0;
    addr_even_next = '0;
    addr_odd_next  = '0;
    win_tag_next   = '0;
    tpl_tag_next   = '0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < LANES; k++) begin
        tpl_pick[p][k] = grant_tpl[k] & tpl_candidate_hot[4*k + p];
        win_pick[p][k] = grant_win[k] & win_candidate_hot[4*k + p];
        read_next[p]                       |= tpl_pick[p][k];
        read_next[PAIRS + p]               |= win_pick[p][k];
        addr_even_next[9*p +: 9]           |= {9{tpl_pick[p][k]}} & tpl_candidate_addr_even[9*k +: 9];
        addr_odd_next[9*p +: 9]            |= {9{tpl_pick[p][k]}} & tpl_candidate_addr_odd[9*k +: 9];
        tpl_tag_next[12*p +: 12]           |= {12{tpl_pick[p][k]}}
                                            & {tpl_candidate_index[4*k +: 3], tpl_candidate_tag[7*k +: 7], 2'(k)};
        addr_even_next[9*(PAIRS + p) +: 9] |= {9{win_pick[p][k]}} & win_candidate_addr_even[9*k +: 9];
        addr_odd_next[9*(PAIRS + p) +: 9]  |= {9{win_pick[p][k]}} & win_candidate_addr_odd[9*k +: 9];
        win_tag_next[9*p +: 9]             |= {9{win_pick[p][k]}}
                                            & {win_candidate_index[4*k +: 4], win_candidate_tag[3*k +: 3], 2'(k)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en        <= '0;
      rd_addr_even <= '0;
      rd_addr_odd  <= '0;
      win_tag      <= '0;
      tpl_tag      <= '0;
    end else begin
      rd_en        <= read_next;
      rd_addr_even <= addr_even_next;
      rd_addr_odd  <= addr_odd_next;
      win_tag      <= win_tag_next;
      tpl_tag      <= tpl_tag_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Window latency monitor
  // ---------------------------------------------------------------------------
  // Each lane's requests are aged from the cycle they reach the station; a
  // request's first row (row 0, always read first) closes its age at the
  // return station. An age starts at 2 in the cycle after its request, so it
  // reads as the latency between the lane's own registers, and wraps at 256.
  logic [7:0] age_old     [LANES];
  logic [7:0] age_new     [LANES];
  logic [1:0] stamp_count [LANES];
  logic [3:0] lane_ahead  [LANES];
  logic [3:0] lane_max;
  logic [3:0] lane_over;
  logic [7:0] latency_seen;
  logic       latency_over;

  // The largest age among the lanes closing one, from all pairs of lanes
  // compared at once; a tie goes to the lower lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_ahead[k] = 4'd0;
      for (int j = k + 1; j < LANES; j++) begin
        lane_ahead[k][j] = age_old[k] >= age_old[j];
      end
    end
    for (int k = 0; k < LANES; k++) begin
      lane_max[k]  = win_first[k];
      lane_over[k] = age_old[k] > win_lat_max;
      for (int j = 0; j < LANES; j++) begin
        if (j < k) begin
          lane_max[k] = lane_max[k] & (~win_first[j] | ~lane_ahead[j][k]);
        end else if (j > k) begin
          lane_max[k] = lane_max[k] & (~win_first[j] | lane_ahead[k][j]);
        end
      end
    end
    latency_seen = 8'd0;
    for (int k = 0; k < LANES; k++) begin
      latency_seen = latency_seen | ({8{lane_max[k]}} & age_old[k]);
    end
    latency_over = |(lane_max & lane_over);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_lat_max <= 8'd0;
      for (int k = 0; k < LANES; k++) begin
        age_old[k]     <= 8'd1;
        age_new[k]     <= 8'd1;
        stamp_count[k] <= 2'd0;
      end
    end else begin
      if (lat_clear || latency_over) begin
        win_lat_max <= latency_seen;
      end
      for (int k = 0; k < LANES; k++) begin
        age_old[k] <= age_old[k] + 8'd1;
        age_new[k] <= age_new[k] + 8'd1;
        case ({win_req_valid[k], win_first[k]})
          2'b10: begin
            stamp_count[k] <= stamp_count[k] + 2'd1;
            if (stamp_count[k] == 2'd0) begin
              age_old[k] <= 8'd2;
            end else begin
              age_new[k] <= 8'd2;
            end
          end
          2'b01: begin
            stamp_count[k] <= stamp_count[k] - 2'd1;
            age_old[k]     <= age_new[k] + 8'd1;
          end
          2'b11: begin
            if (stamp_count[k] == 2'd1) begin
              age_old[k] <= 8'd2;
            end else begin
              age_old[k] <= age_new[k] + 8'd1;
              age_new[k] <= 8'd2;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
