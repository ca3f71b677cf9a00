// ---------------------------------------------------------------------------
// lk_front_monitor.sv : front-end obligations at the row and feature ports
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lk_front_monitor #(
  parameter int MARGIN_CYCLES = 64,
  parameter int REJECT_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rows_tvalid,
  input  logic        rows_tready,
  input  logic [4:0]  rows_tuser,
  input  logic        rows_tlast,
  input  logic        feat_tvalid,
  input  logic        feat_tready,
  input  logic [63:0] feat_tdata,
  input  int          feat_intent,
  input  logic        res_tvalid,
  input  logic        res_tready,
  input  int          margin_0,
  input  int          margin_1,
  input  int          margin_2,
  input  int          empty_pairs_expected,
  output int          errors,
  output int          intended [5]
);

  localparam int LINES      = 1260;
  localparam int BAND [3]   = '{36, 20, 12};
  localparam int HEIGHT [3] = '{360, 180, 90};

  typedef struct {
    int     epoch;
    longint accepted;
    int     run;
    int     rejects_ahead;
    int     deadline [3];
    int     high [3];
    bit     judged;
  } pending_t;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  bit keep_going    = 1'b0;
  bit strict        = 1'b0;
  int margin_cycles = MARGIN_CYCLES;

  // A larger margin, by hand, shows that rule 2 is judged
  initial begin
    errors     = 0;
    keep_going = $test$plusargs("keep_going");
    strict     = $test$plusargs("strict_front");
    void'($value$plusargs("front_margin=%d", margin_cycles));
    for (int rule = 0; rule < 5; rule++)
      intended[rule] = 0;
  end

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL front end: %s (%0t)", message, $time);
    if (!keep_going) begin
      $error("front end: %s", message);
      $finish;
    end
  endfunction

  // A stimulus may break rule 1 to 4 on purpose, and says so beforehand
  function automatic void breach(int rule, bit meant, string message);
    if (meant && !strict) begin
      intended[rule]++;
      $display("NOTE front end breaks feature rule %0d as the case intends: %s (%0t)", rule, message, $time);
    end else begin
      report($sformatf("feature rule %0d broken: %s", rule, message));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream order of one pair, from the rules of the interface
  // ---------------------------------------------------------------------------
  int line_frame [LINES];
  int line_level [LINES];
  int line_row   [LINES];

  initial begin
    int line;
    line = 0;
    for (int y = 0; y < 360; y++) begin
      for (int frame = 0; frame < 2; frame++) begin
        line_frame[line] = frame;
        line_level[line] = 0;
        line_row[line]   = y;
        line++;
      end
      if (y % 2 == 1) begin
        for (int frame = 0; frame < 2; frame++) begin
          line_frame[line] = frame;
          line_level[line] = 1;
          line_row[line]   = y / 2;
          line++;
        end
      end
      if (y % 4 == 3) begin
        for (int frame = 0; frame < 2; frame++) begin
          line_frame[line] = frame;
          line_level[line] = 2;
          line_row[line]   = y / 4;
          line++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic     pin_1       = 1'b1;
  logic     pin_2       = 1'b1;
  bit       reset_seen  = 1'b0;
  longint   cycle_count = 0;

  bit       origin_known;
  bit       origin;
  int       row_pair;
  bit       synced;
  int       line;
  int       beat;
  int       rows_done [2][3];

  bit       feature_seen;
  int       last_epoch;
  bit       last_parity;
  int       good_count [int];
  int       highest_y  [int];
  bit       pair_judged [int];
  pending_t pending [$];

  int       outstanding;
  bit       rejected [$];
  int       rejects_outstanding;
  int       run;
  int       run_length [int];
  longint   last_accepted;
  int       margin_now [3];
  int       margin_held [3];
  int       empty_pairs;

  function automatic void clear_state();
    origin_known = 1'b0;
    origin       = 1'b0;
    row_pair     = 0;
    synced       = 1'b0;
    line         = 0;
    beat         = 0;
    feature_seen = 1'b0;
    last_epoch   = 0;
    last_parity  = 1'b0;
    outstanding  = 0;
    empty_pairs  = 0;
    rejects_outstanding = 0;
    run           = 0;
    last_accepted = -2;
    rejected.delete();
    run_length.delete();
    good_count.delete();
    highest_y.delete();
    pair_judged.delete();
    pending.delete();
    for (int frame = 0; frame < 2; frame++)
      for (int level = 0; level < 3; level++)
        rows_done[frame][level] = 0;
    for (int rule = 0; rule < 5; rule++)
      intended[rule] = 0;
  endfunction

  function automatic bit pair_parity(int pair);
    return origin ^ pair[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Rule 4: a pair is judged once its features are all in
  // ---------------------------------------------------------------------------
  function automatic void judge_pair(int pair);
    if (pair_judged.exists(pair))
      return;
    pair_judged[pair] = 1'b1;
    if (!good_count.exists(pair) || good_count[pair] == 0) begin
      breach(4, empty_pairs < empty_pairs_expected,
             $sformatf("pair %0d has no feature inside the image that is neither late nor out of order", pair));
      empty_pairs++;
    end
  endfunction

  // The row stream enters the next pair: the last one's features and rows are complete
  function automatic void next_pair();
    judge_pair(row_pair);
    foreach (pending[index]) begin
      if (pending[index].epoch == row_pair) begin
        for (int frame = 0; frame < 2; frame++)
          for (int level = 0; level < 3; level++)
            if (rows_done[frame][level] <= pending[index].high[level])
              report($sformatf("pair %0d ends before row %0d of frame %0d level %0d, which one of its features needs",
                               row_pair, pending[index].high[level], frame, level));
      end
    end
    pending = pending.find with (item.epoch > row_pair);
    row_pair++;
    line = 0;
    beat = 0;
    for (int frame = 0; frame < 2; frame++)
      for (int level = 0; level < 3; level++)
        rows_done[frame][level] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Row beats
  // ---------------------------------------------------------------------------
  function automatic void row_beat(bit frame, int level, bit parity, bit start, bit last);
    bit pair_start;
    int words;
    pair_start = start && frame == 1'b0 && level == 0;

    // After rst_n the block discards beats until a pair starts
    if (!synced) begin
      if (!pair_start)
        return;
      if (!origin_known) begin
        origin_known = 1'b1;
        origin       = parity;
      end else if (parity != pair_parity(row_pair)) begin
        next_pair();
      end
      synced = 1'b1;
    end else if (parity != pair_parity(row_pair)) begin
      if (!pair_start || beat != 0)
        report($sformatf("pair parity changes at line %0d beat %0d, not at the start of a pair", line, beat));
      next_pair();
    end else if (pair_start && (line != 0 || beat != 0)) begin
      report($sformatf("pair %0d starts again at line %0d without a parity change", row_pair, line));
      return;
    end

    if (line >= LINES) begin
      report($sformatf("beat after the last row of pair %0d", row_pair));
      return;
    end
    words = 80 >> line_level[line];
    if (frame != line_frame[line][0] || level != line_level[line])
      report($sformatf("a beat of frame %0d level %0d where line %0d of pair %0d (frame %0d level %0d row %0d) is due",
                       frame, level, line, row_pair, line_frame[line], line_level[line], line_row[line]));
    else if (start != (line_row[line] == 0 && beat == 0))
      report($sformatf("start of image %b at row %0d beat %0d of frame %0d level %0d", start, line_row[line], beat,
                       frame, level));
    else if (last != (beat == words - 1))
      report($sformatf("tlast %b at beat %0d of a row of %0d beats (frame %0d level %0d row %0d)", last, beat,
                       words, frame, level, line_row[line]));

    beat++;
    if (beat == words) begin
      rows_done[line_frame[line]][line_level[line]] = line_row[line] + 1;
      judge_deadlines(line_level[line], line_row[line] + 1);
      beat = 0;
      line++;
    end
  endfunction

  // Rule 2: the stream completes the row before the one that replaces a needed row. The
  // margin grows with the run of back-to-back features, in which the queue is not read, and
  // with the rejects ahead.
  function automatic void judge_deadlines(int level, int rows);
    foreach (pending[index]) begin
      if (pending[index].epoch == row_pair && !pending[index].judged && pending[index].deadline[level] == rows) begin
        int margin;
        pending[index].judged = 1'b1;
        margin = margin_cycles + run_length[pending[index].run] + REJECT_CYCLES * pending[index].rejects_ahead;
        if (cycle_count - pending[index].accepted < margin)
          report($sformatf("feature rule 2 broken: a feature of pair %0d accepted %0d cycles before its row %0d of level %0d can be replaced, under %0d",
                           row_pair, cycle_count - pending[index].accepted, rows - BAND[level], level, margin));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Features
  // ---------------------------------------------------------------------------
  function automatic void feature(int x, int y, bit parity, int intent);
    int       epoch;
    int       rule;
    bit       in_image;
    pending_t entry;

    if (!origin_known) begin
      origin_known = 1'b1;
      origin       = parity;
    end
    if (!feature_seen)
      epoch = (parity == pair_parity(0)) ? 0 : 1;
    else
      epoch = last_epoch + ((parity != last_parity) ? 1 : 0);
    for (int pair = (feature_seen ? last_epoch : 0); pair < epoch; pair++)
      judge_pair(pair);
    feature_seen = 1'b1;
    last_epoch   = epoch;
    last_parity  = parity;

    // Lowest and highest rows, and the row count at which the lowest can be replaced
    if (cycle_count != last_accepted + 1)
      run++;
    run_length[run] = run_length.exists(run) ? run_length[run] + 1 : 1;
    last_accepted   = cycle_count;

    in_image = x < 640 && y < 360;
    entry.epoch         = epoch;
    entry.accepted      = cycle_count;
    entry.run           = run;
    entry.rejects_ahead = rejects_outstanding;
    entry.judged        = 1'b0;
    for (int level = 0; level < 3; level++) begin
      int low;
      int high;
      low  = (y >> level) - 3 - margin_held[level];
      high = (y >> level) + 5 + margin_held[level];
      low  = (low < 0) ? 0 : low;
      high = (high > HEIGHT[level] - 1) ? HEIGHT[level] - 1 : high;
      entry.deadline[level] = low + BAND[level];
      entry.high[level]     = high;
    end

    // In the order of the block's checks: pair, late, order
    rule = 0;
    if (epoch < row_pair)
      rule = 3;
    if (rule == 0 && in_image && epoch == row_pair && synced)
      for (int level = 0; level < 3; level++)
        if (rows_done[0][level] >= entry.deadline[level] || rows_done[1][level] >= entry.deadline[level])
          rule = 2;
    if (rule == 0 && in_image && highest_y.exists(epoch) && y < highest_y[epoch])
      rule = 1;

    if (rule != 0) begin
      case (rule)
        1:       breach(1, intent == 1, $sformatf("y %0d after y %0d in pair %0d", y, highest_y[epoch], epoch));
        2:       breach(2, intent == 2, $sformatf("feature at y %0d of pair %0d after the stream passed its rows",
                                                  y, epoch));
        default: breach(3, intent == 3, $sformatf("feature of pair %0d (parity %0d) accepted in pair %0d", epoch,
                                                  parity, row_pair));
      endcase
    end else if (intent != 0) begin
      report($sformatf("the feature at (%0d, %0d) was meant to break feature rule %0d but keeps it", x, y, intent));
    end

    if (in_image && rule == 0) begin
      good_count[epoch] = good_count.exists(epoch) ? good_count[epoch] + 1 : 1;
      highest_y[epoch]  = y;
      pending.push_back(entry);
    end
    rejected.push_back(!in_image || rule != 0);
    if (!in_image || rule != 0)
      rejects_outstanding++;
  endfunction

  // ---------------------------------------------------------------------------
  // Port sampling
  // ---------------------------------------------------------------------------
  initial clear_state();

  // The working set loads while idle, so a feature may use any setting since the last idle cycle
  always @(posedge clk) begin
    cycle_count++;
    margin_now[0] = margin_0;
    margin_now[1] = margin_1;
    margin_now[2] = margin_2;
    for (int level = 0; level < 3; level++)
      if (outstanding == 0 || margin_now[level] > margin_held[level])
        margin_held[level] = margin_now[level];

    if (test_mode !== 1'b0) begin
      reset_seen = 1'b0;
    end else if (pin_2 === 1'b0) begin
      reset_seen = 1'b1;
      clear_state();
    end else if (reset_seen) begin
      if (rows_tvalid === 1'b1 && rows_tready === 1'b1 && rows_tuser[2:1] != 2'd3)
        row_beat(rows_tuser[0], int'(rows_tuser[2:1]), rows_tuser[3], rows_tuser[4], rows_tlast);
      if (feat_tvalid === 1'b1 && feat_tready === 1'b1) begin
        feature(int'(feat_tdata[9:0]), int'(feat_tdata[24:16]), feat_tdata[32], feat_intent);
        outstanding++;
      end
      if (res_tvalid === 1'b1 && res_tready === 1'b1 && rejected.size() > 0) begin
        outstanding--;
        if (rejected.pop_front())
          rejects_outstanding--;
      end
    end
    pin_2 <= pin_1;
    pin_1 <= rst_n;
  end

endmodule
