// ---------------------------------------------------------------------------
// lk_read_sched.sv : lane row sequencers and band read arbiter
// ---------------------------------------------------------------------------
module lk_read_sched
  import lk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  logic [3:0]  tpl_candidate_valid;
  logic [7:0]  tpl_candidate_pair;
  logic [35:0] tpl_candidate_addr_even;
  logic [35:0] tpl_candidate_addr_odd;
  logic [15:0] tpl_candidate_index;
  logic [27:0] tpl_candidate_tag;
  logic [23:0] tpl_candidate_segments;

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
      .rst_n         (rst_n),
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
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  // Writes hold their pairs first. Lanes then take turns from a start lane,
  // each at most one row a cycle. The start lane keeps its turn until it is
  // served, so a lane whose pair or segments stay busy still gets its row.
  logic [1:0] turn;
  logic [3:0] prefer_tpl;

  function automatic logic [7:0] arbitrate(
    input logic [1:0]  start,
    input logic [3:0]  win_valid,
    input logic [7:0]  win_pair,
    input logic [23:0] win_segments,
    input logic [3:0]  tpl_valid,
    input logic [7:0]  tpl_pair,
    input logic [23:0] tpl_segments,
    input logic [3:0]  prefer,
    input logic [7:0]  taken
  );
    logic [3:0] used_current;
    logic [3:0] used_previous;
    logic [5:0] used_segments;
    logic [3:0] grant_window;
    logic [3:0] grant_template;
    logic [1:0] lane;
    logic       win_ok;
    logic       tpl_ok;
    used_current   = taken[7:4];
    used_previous  = taken[3:0];
    used_segments  = 6'd0;
    grant_window   = 4'd0;
    grant_template = 4'd0;
    for (int n = 0; n < LANES; n++) begin
      lane   = start + 2'(n);
      win_ok = win_valid[lane]
             & ~used_current[win_pair[2*lane +: 2]]
             & ~|(win_segments[6*lane +: 6] & used_segments);
      tpl_ok = tpl_valid[lane]
             & ~used_previous[tpl_pair[2*lane +: 2]]
             & ~|(tpl_segments[6*lane +: 6] & used_segments);
      if (win_ok & ~(prefer[lane] & tpl_ok)) begin
        grant_window[lane]                  = 1'b1;
        used_current[win_pair[2*lane +: 2]] = 1'b1;
        used_segments                       = used_segments | win_segments[6*lane +: 6];
      end else if (tpl_ok) begin
        grant_template[lane]                 = 1'b1;
        used_previous[tpl_pair[2*lane +: 2]] = 1'b1;
        used_segments                        = used_segments | tpl_segments[6*lane +: 6];
      end
    end
    arbitrate = {grant_template, grant_window};
  endfunction

  logic [7:0] turn_grants [LANES];
  logic       turn_served;

  for (genvar s = 0; s < LANES; s++) begin : g_turn
    assign turn_grants[s] = arbitrate(2'(s), win_candidate_valid, win_candidate_pair, win_candidate_segments,
                                      tpl_candidate_valid, tpl_candidate_pair, tpl_candidate_segments,
                                      prefer_tpl, write_take);
  end

  assign grant_win   = turn_grants[turn][3:0];
  assign grant_tpl   = turn_grants[turn][7:4];
  assign turn_served = grant_win[turn] | grant_tpl[turn] | ~(win_candidate_valid[turn] | tpl_candidate_valid[turn]);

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

  always_comb begin
    read_next      = 8'd0;
    addr_even_next = '0;
    addr_odd_next  = '0;
    win_tag_next   = '0;
    tpl_tag_next   = '0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < LANES; k++) begin
        if (grant_tpl[k] && (tpl_candidate_pair[2*k +: 2] == 2'(p))) begin
          read_next[p]             = 1'b1;
          addr_even_next[9*p +: 9] = tpl_candidate_addr_even[9*k +: 9];
          addr_odd_next[9*p +: 9]  = tpl_candidate_addr_odd[9*k +: 9];
          tpl_tag_next[12*p +: 12] = {tpl_candidate_index[4*k +: 3], tpl_candidate_tag[7*k +: 7], 2'(k)};
        end
        if (grant_win[k] && (win_candidate_pair[2*k +: 2] == 2'(p))) begin
          read_next[PAIRS + p]               = 1'b1;
          addr_even_next[9*(PAIRS + p) +: 9] = win_candidate_addr_even[9*k +: 9];
          addr_odd_next[9*(PAIRS + p) +: 9]  = win_candidate_addr_odd[9*k +: 9];
          win_tag_next[9*p +: 9]             = {win_candidate_index[4*k +: 4], win_candidate_tag[3*k +: 3], 2'(k)};
        end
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
  // Each lane's requests are stamped as they reach the station; a request's
  // first row (row 0, always read first) closes its stamp at the return
  // station. The two lane port registers add 2, the stamp offset takes 1 off.
  logic [7:0] now;
  logic [7:0] stamp_old   [LANES];
  logic [7:0] stamp_new   [LANES];
  logic [1:0] stamp_count [LANES];
  logic [7:0] lane_latency [LANES];
  logic [7:0] latency_seen;

  always_comb begin
    latency_seen = 8'd0;
    for (int k = 0; k < LANES; k++) begin
      lane_latency[k] = now - stamp_old[k] + 8'd1;
      if (win_first[k] && (lane_latency[k] > latency_seen)) begin
        latency_seen = lane_latency[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now         <= 8'd0;
      win_lat_max <= 8'd0;
      for (int k = 0; k < LANES; k++) begin
        stamp_old[k]   <= 8'd0;
        stamp_new[k]   <= 8'd0;
        stamp_count[k] <= 2'd0;
      end
    end else begin
      now <= now + 8'd1;
      if (lat_clear) begin
        win_lat_max <= latency_seen;
      end else if (latency_seen > win_lat_max) begin
        win_lat_max <= latency_seen;
      end
      for (int k = 0; k < LANES; k++) begin
        case ({win_req_valid[k], win_first[k]})
          2'b10: begin
            stamp_count[k] <= stamp_count[k] + 2'd1;
            if (stamp_count[k] == 2'd0) begin
              stamp_old[k] <= now;
            end else begin
              stamp_new[k] <= now;
            end
          end
          2'b01: begin
            stamp_count[k] <= stamp_count[k] - 2'd1;
            stamp_old[k]   <= stamp_new[k];
          end
          2'b11: begin
            if (stamp_count[k] == 2'd1) begin
              stamp_old[k] <= now;
            end else begin
              stamp_old[k] <= stamp_new[k];
              stamp_new[k] <= now;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
