-- ---------------------------------------------------------------------------
-- lk_sched_pipe.m : scheduler and reorder pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- One rule is one clock cycle. Every register of the scheduler, the reorder
-- buffer, the lane stations and the row station is a field of the state,
-- and the rule computes the next state from the present one only. The six
-- row streams of the band are folded into one, whose rows of one pair are
-- separated by at least ROW_GAP cycles of the other streams' rows; a gap of
-- 0 is the worst case and the one checked.

const
  DEPTH       : 2;
  LANES       : 1;
  ENTRIES     : 2;
  HEIGHT      : 6;
  BAND        : 4;
  ROW_BEATS   : 1;
  ROW_GAP     : 0;
  SETTLE      : 2;
  CAPACITY    : 4;
  OUT_BUFFER  : 3;

  -- Features offered: row 1, outside the image, and row 4 when KINDS is 3
  KINDS       : 2;

  -- Two configurations keep the run short: with STREAM the rows stream and
  -- the pair changes while the result sink never stalls; without it the
  -- band holds the first rows of one pair and the sink stalls at will.
  STREAM      : true;
  SINK_STALL  : false;

  -- Block rules under test. LATE_RULE 0 tests a head against the landed rows
  -- in every cycle it waits. LATE_RULE 1 tests it against the input station's
  -- row count until it is protected, by a running feature at or above its row
  -- or by its own keep marks after KEPT_AGE clear cycles, and dispatches only
  -- a protected head. The three pair rules set true record the last pair at
  -- every reject of the band's pair and at a pair change, and hold an outside
  -- head of another pair until the change. The block has none of them: it
  -- takes the false values, which the source here does not guard, and the
  -- front end's feature rules stand in for them.
  LATE_RULE   : 1;
  KEPT_AGE    : 5;
  PAIR_ON_LEAVE  : true;
  OUTSIDE_WAITS  : true;
  PAIR_AT_CHANGE : true;

type
  seq_t    : 0..DEPTH - 1;
  tag_t    : 0..2 * DEPTH - 1;
  fill_t   : 0..DEPTH;
  row_t    : 0..HEIGHT - 1;
  count_t  : 0..HEIGHT;
  lane_t   : 0..LANES - 1;
  entry_t  : 0..ENTRIES - 1;
  parity_t : 0..1;
  offset_t : -2..2;
  lane_phase_t : enum { EMPTY, RUNNING, REQUESTING, GRANTED };

  -- tag identifies the feature to the checks, and offset is its true pair
  -- less the band's pair, known to the checks only
  feature_t : record
    y       : row_t;
    outside : boolean;
    parity  : parity_t;
    offset  : offset_t;
    tag     : tag_t;
  end;

  result_t : record
    seq      : seq_t;
    tag      : tag_t;
    rejected : boolean;
  end;

  state_t : record
    -- Feature source and result sink
    offer_valid   : boolean;
    offer         : feature_t;
    source_offset : offset_t;
    accepted      : tag_t;
    out_tag       : tag_t;

    -- Acceptance and queue memory
    tready        : boolean;
    outstanding   : fill_t;
    input_valid   : boolean;
    input         : feature_t;
    write_pointer : seq_t;
    read_pointer  : seq_t;
    queue_count   : fill_t;
    queue         : array [seq_t] of feature_t;
    read_pending  : boolean;
    pending_seq   : seq_t;
    queue_dout    : feature_t;

    -- Head pipeline
    raw_valid     : boolean;
    raw           : feature_t;
    raw_seq       : seq_t;
    prep_valid    : boolean;
    prep          : feature_t;
    prep_seq      : seq_t;
    head_valid    : boolean;
    head          : feature_t;
    head_seq      : seq_t;
    head_kept_age : 0..KEPT_AGE;
    head_covered_seen : boolean;
    stream_row_in : count_t;
    head_safe     : boolean;

    -- Landed rows and pair change
    done_in_valid : boolean;
    done_in_row   : row_t;
    row_count     : count_t;
    band_fresh    : boolean;
    change_req_in : boolean;
    band_pair_in  : parity_t;
    change_age    : 0..4;
    change_armed  : boolean;
    settling      : boolean;
    expected      : parity_t;
    change_ack    : boolean;

    -- Dispatch, credits, running table, reject
    credit        : array [lane_t] of 0..1;
    run_valid     : array [entry_t] of boolean;
    run_seq       : array [entry_t] of seq_t;
    run_y         : array [entry_t] of row_t;
    last_valid    : boolean;
    last_pair     : parity_t;
    last_y        : row_t;
    disp_valid    : array [lane_t] of boolean;
    disp_seq      : seq_t;
    disp          : feature_t;
    reject_valid  : boolean;
    reject        : result_t;

    -- Keep marks
    group_valid   : boolean;
    group_y       : row_t;
    least_valid   : boolean;
    least_y       : row_t;
    keep_valid    : boolean;
    keep_low      : row_t;

    -- Lane stations and lanes
    station_disp  : array [lane_t] of boolean;
    station_seq   : seq_t;
    station_feat  : feature_t;
    station_gnt   : array [lane_t] of boolean;
    station_req   : array [lane_t] of boolean;
    station_valid : array [lane_t] of boolean;
    station_res   : result_t;
    lane_phase    : array [lane_t] of lane_phase_t;
    lane_seq      : array [lane_t] of seq_t;
    lane_feat     : array [lane_t] of feature_t;
    lane_wait     : array [lane_t] of 0..2;
    lane_stale    : array [lane_t] of 0..2;
    lane_res      : array [lane_t] of boolean;
    lane_out      : result_t;

    -- Reorder buffer
    request_in    : array [lane_t] of boolean;
    result_valid  : array [lane_t] of boolean;
    result_in     : result_t;
    gnt           : array [lane_t] of boolean;
    grant_last    : lane_t;
    grant_waiting : array [lane_t] of boolean;
    settle        : array [lane_t] of 0..SETTLE;
    entry_valid   : array [seq_t] of boolean;
    rob           : array [seq_t] of result_t;
    rob_head      : seq_t;
    reject_last   : boolean;
    rob_pending   : boolean;
    rob_dout      : result_t;
    capture_valid : boolean;
    capture       : result_t;
    buffer        : array [0..OUT_BUFFER - 1] of result_t;
    buffer_count  : 0..OUT_BUFFER;
    m_valid       : boolean;
    m_data        : result_t;
    done_valid    : boolean;
    done_seq      : seq_t;
    out_fire      : boolean;

    -- Row station, row writer and band memory
    stream_row    : count_t;
    stream_beat   : 0..ROW_BEATS - 1;
    stream_gap    : 0..ROW_GAP + 1;
    stream_pair   : parity_t;
    command_valid : boolean;
    command_row   : row_t;
    command_first : boolean;
    command_last  : boolean;
    rows_whole    : count_t;
    row_partial   : boolean;
    row_done      : boolean;
    row_done_row  : row_t;
    change_req    : boolean;
    band_pair     : parity_t;
    pair_take     : boolean;
  end;

var
  s : state_t;

-- ---------------------------------------------------------------------------
-- Geometry
-- ---------------------------------------------------------------------------

function need_low(y : row_t) : row_t;
begin
  if y = 0 then return 0; end;
  return y - 1;
end;

function need_high(y : row_t) : row_t;
begin
  if y = HEIGHT - 1 then return y; end;
  return y + 1;
end;

-- Band memory truth: rows whole and not yet hit by their successor
function row_present(row : row_t) : boolean;
var begun : 0..HEIGHT + 1;
begin
  begun := s.rows_whole + (s.row_partial ? 1 : 0);
  return row < s.rows_whole & row + BAND >= begun;
end;

function rows_present(ft : feature_t) : boolean;
begin
  for row := need_low(ft.y) to need_high(ft.y) do
    if !row_present(row) then return false; end;
  end;
  return true;
end;

-- The scheduler's late test, one row short because of the row in flight
function rows_late(ft : feature_t) : boolean;
begin
  return need_low(ft.y) + BAND <= s.row_count;
end;

function row_begun(row : 0..HEIGHT + BAND) : boolean;
begin
  return s.stream_row > row | (s.stream_row = row & s.stream_beat > 0);
end;

function rows_landed(ft : feature_t) : boolean;
begin
  return s.row_count > need_high(ft.y);
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  undefine s;
  s.offer_valid := false;
  s.source_offset := 0;
  s.accepted := 0;
  s.out_tag := 0;

  s.tready := false;
  s.outstanding := 0;
  s.input_valid := false;
  s.write_pointer := 0;
  s.read_pointer := 0;
  s.queue_count := 0;
  s.read_pending := false;

  s.raw_valid := false;
  s.prep_valid := false;
  s.head_valid := false;

  s.done_in_valid := false;
  s.stream_row_in := 0;
  s.row_count := 0;
  s.band_fresh := true;
  s.change_req_in := false;
  s.band_pair_in := 0;
  s.change_age := 0;
  s.change_armed := true;
  s.settling := false;
  s.expected := 0;
  s.change_ack := false;

  for lane : lane_t do
    s.credit[lane] := 1;
    s.disp_valid[lane] := false;
    s.station_disp[lane] := false;
    s.station_gnt[lane] := false;
    s.station_req[lane] := false;
    s.station_valid[lane] := false;
    s.lane_phase[lane] := EMPTY;
    s.lane_stale[lane] := 0;
    s.lane_res[lane] := false;
    s.request_in[lane] := false;
    s.result_valid[lane] := false;
    s.gnt[lane] := false;
    s.grant_waiting[lane] := false;
    s.settle[lane] := 0;
  end;
  for entry : entry_t do
    s.run_valid[entry] := false;
  end;
  s.last_valid := false;
  s.last_pair := 0;
  s.last_y := 0;
  s.reject_valid := false;

  s.group_valid := false;
  s.group_y := 0;
  s.least_valid := false;
  s.least_y := 0;
  s.keep_valid := false;
  s.keep_low := 0;

  s.grant_last := LANES - 1;
  for seq : seq_t do
    s.entry_valid[seq] := false;
  end;
  s.rob_head := 0;
  s.reject_last := false;
  s.rob_pending := false;
  s.capture_valid := false;
  s.buffer_count := 0;
  s.m_valid := false;
  s.done_valid := false;
  s.out_fire := false;

  s.stream_row := 0;
  s.stream_beat := 0;
  s.stream_gap := 0;
  s.stream_pair := 0;
  s.command_valid := false;
  s.rows_whole := 0;
  if !STREAM then
    s.stream_row := BAND - 1;
    s.rows_whole := BAND - 1;
    s.row_count := BAND - 1;
    s.stream_row_in := BAND - 1;
    s.band_fresh := false;
  end;
  s.row_partial := false;
  s.row_done := false;
  s.change_req := false;
  s.band_pair := 0;
  s.pair_take := false;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- offer: 0 keeps the source as it is, 1..KINDS offers a feature of the
-- source's pair and KINDS + 1..2 KINDS one of the next pair. finish names a
-- lane that ends its feature this cycle (LANES for none).
ruleset offer : 0..2 * KINDS; finish : 0..LANES; out_ready : boolean; beat : boolean do
rule "clock"
  (offer = 0 | !s.offer_valid)
  & (offer <= KINDS | (STREAM & s.source_offset < 1))
  & (out_ready | SINK_STALL)
  & (!beat | STREAM)
  & (finish = LANES | s.lane_phase[finish] = RUNNING)
==>
var
  n            : state_t;
  accept       : boolean;
  read_issue   : boolean;
  stages_full  : 0..3;
  prep_load    : boolean;
  head_load    : boolean;
  head_leave   : boolean;
  settled      : boolean;
  pair_match   : boolean;
  pair_late    : boolean;
  order_late   : boolean;
  late         : boolean;
  covered      : boolean;
  protected    : boolean;
  keepable     : boolean;
  head_reject  : boolean;
  head_dispatch: boolean;
  lane_pick    : lane_t;
  lane_open    : boolean;
  entry_pick   : entry_t;
  entry_free   : boolean;
  queue_empty  : boolean;
  ack_now      : boolean;
  min_valid    : boolean;
  min_y        : row_t;
  lane_write   : boolean;
  occupancy    : 0..8;
  read_want    : boolean;
  reject_ready : boolean;
  write_any    : boolean;
  rob_read     : boolean;
  write_result : result_t;
  out_load     : boolean;
  from_buffer  : boolean;
  from_capture : boolean;
  fill         : 0..OUT_BUFFER;
  eligible     : array [lane_t] of boolean;
  grant_any    : boolean;
  grant_pick   : lane_t;
  candidate    : lane_t;
  release      : boolean;
  row_open     : boolean;
  stream_done  : boolean;
  valid_count  : 0..LANES;
begin
  n := s;

  -- Source and sink
  accept := s.offer_valid & s.tready;
  n.out_fire := s.m_valid & out_ready;

  if accept then
    n.offer_valid := false;
    undefine n.offer;
  end;
  if offer > 0 & (!s.offer_valid | accept) then
    n.offer_valid := true;
    n.offer.y := ((offer - 1) % KINDS = 2) ? 4 : 1;
    n.offer.outside := (offer - 1) % KINDS = 1;
    if offer > KINDS then
      n.source_offset := s.source_offset + 1;
    end;
    n.offer.offset := n.source_offset;
    n.offer.parity := (s.band_pair + n.source_offset + 4) % 2;
    n.offer.tag := 0;
  end;

  -- Acceptance: tready falls one cycle after the outstanding count is full
  n.outstanding := s.outstanding + (accept ? 1 : 0) - (s.out_fire ? 1 : 0);
  n.tready := n.outstanding != DEPTH;
  n.input_valid := accept;
  if accept then
    n.input := s.offer;
    n.input.tag := s.accepted;
    n.accepted := (s.accepted + 1) % (2 * DEPTH);
  else
    undefine n.input;
  end;

  -- Queue memory: a write takes the port, a read waits for a free cycle
  stages_full := (s.raw_valid ? 1 : 0) + (s.prep_valid ? 1 : 0) + (s.head_valid ? 1 : 0);
  read_issue := !s.input_valid & s.queue_count > 0 & !s.read_pending & stages_full < 3;
  if s.input_valid then
    n.queue[s.write_pointer] := s.input;
    n.write_pointer := (s.write_pointer + 1) % DEPTH;
  end;
  n.queue_count := s.queue_count + (s.input_valid ? 1 : 0) - (read_issue ? 1 : 0);
  n.read_pending := read_issue;
  if read_issue then
    n.queue_dout := s.queue[s.read_pointer];
    undefine n.queue[s.read_pointer];
    n.pending_seq := s.read_pointer;
    n.read_pointer := (s.read_pointer + 1) % DEPTH;
  else
    undefine n.queue_dout;
    undefine n.pending_seq;
  end;

  -- Head decision on the present registers
  settled := s.head_valid & !s.settling;
  pair_match := s.head_valid & s.head.parity = s.band_pair_in;
  pair_late := s.head_valid & !pair_match & s.last_valid & s.head.parity = s.last_pair;
  order_late := s.head_valid & s.head.y < s.last_y;
  covered := false;
  if s.head_valid then
    for entry : entry_t do
      if s.run_valid[entry] then
        if s.run_y[entry] <= s.head.y then covered := true; end;
      end;
    end;
  end;
  protected := s.head_valid & (s.head_kept_age = KEPT_AGE | covered | s.head_covered_seen);
  keepable := s.head_valid & pair_match & !s.head.outside & !order_late;
  if LATE_RULE = 0 then
    late := s.head_valid & rows_late(s.head);
    protected := true;
  else
    late := s.head_valid & need_low(s.head.y) + BAND <= s.stream_row_in & !protected;
  end;

  lane_open := false;
  lane_pick := 0;
  for lane := LANES - 1 to 0 by -1 do
    if s.credit[lane] > 0 then
      lane_open := true;
      lane_pick := lane;
    end;
  end;

  head_reject := settled & !s.reject_valid
    & ((s.head.outside & (pair_match | !OUTSIDE_WAITS)) | pair_late
       | (pair_match & (order_late | late)));
  head_dispatch := settled & !s.head.outside & pair_match & !order_late & !late
    & protected & rows_landed(s.head) & lane_open;
  head_leave := head_reject | head_dispatch;

  -- A head that waits under its own keep mark before its successor row has
  -- begun is not late. The rule of a single test against the station's row
  -- count may still reject one that arrives as the row before that ends.
  if LATE_RULE = 0 & head_reject & pair_match & !s.head.outside & !order_late then
    assert !s.head_safe "head rejected as late under its keep mark";
  end;
  if head_reject & pair_late then
    assert s.head.offset < 0 "feature of the next pair rejected as late";
  end;
  if head_dispatch then
    assert s.head.offset = 0 "feature dispatched on the band of another pair";
    assert rows_present(s.head) "feature dispatched without its rows";
  end;

  -- Head pipeline
  head_load := s.prep_valid & (!s.head_valid | head_leave);
  prep_load := s.raw_valid & (!s.prep_valid | head_load);

  if s.read_pending then
    n.raw_valid := true;
    n.raw := s.queue_dout;
    n.raw_seq := s.pending_seq;
  elsif prep_load then
    n.raw_valid := false;
    undefine n.raw;
    undefine n.raw_seq;
  end;
  if prep_load then
    n.prep_valid := true;
    n.prep := s.raw;
    n.prep_seq := s.raw_seq;
  elsif head_load then
    n.prep_valid := false;
    undefine n.prep;
    undefine n.prep_seq;
  end;
  if head_load then
    n.head_valid := true;
    n.head := s.prep;
    n.head_seq := s.prep_seq;
    n.head_kept_age := 0;
    n.head_covered_seen := false;
    n.head_safe := false;
  elsif head_leave then
    n.head_valid := false;
    undefine n.head;
    undefine n.head_seq;
    undefine n.head_kept_age;
    undefine n.head_covered_seen;
    undefine n.head_safe;
  elsif s.head_valid then
    -- Safe once the station's keep mark covers the lowest row before its
    -- successor in the band has begun
    if !s.head_safe & pair_match & s.keep_valid & s.keep_low <= need_low(s.head.y)
       & !row_begun(need_low(s.head.y) + BAND) then
      n.head_safe := true;
    end;
    if !keepable | late then
      n.head_kept_age := 0;
    elsif s.head_kept_age < KEPT_AGE then
      n.head_kept_age := s.head_kept_age + 1;
    end;
    if keepable & covered then
      n.head_covered_seen := true;
    end;
  end;

  -- Landed rows
  n.done_in_valid := s.row_done;
  if s.row_done then
    n.done_in_row := s.row_done_row;
  else
    undefine n.done_in_row;
  end;
  n.change_req_in := s.change_req;
  n.band_pair_in := s.band_pair;
  n.stream_row_in := s.stream_row;

  queue_empty := !s.input_valid & s.queue_count = 0 & !s.read_pending
    & !s.raw_valid & !s.prep_valid & !s.head_valid;
  ack_now := s.change_req_in & s.change_age = 4 & s.change_armed & !s.settling
    & forall entry : entry_t do !s.run_valid[entry] end
    & (queue_empty | (s.head_valid & !pair_match) | s.band_fresh);
  n.change_ack := ack_now;

  if ack_now then
    n.row_count := 0;
  elsif s.done_in_valid then
    n.row_count := s.done_in_row + 1;
    n.band_fresh := false;
  end;

  if !s.change_req_in then
    n.change_age := 0;
  elsif s.change_age < 4 then
    n.change_age := s.change_age + 1;
  end;
  if ack_now then
    n.change_armed := false;
  elsif !s.change_req_in then
    n.change_armed := true;
  end;
  if ack_now then
    n.settling := true;
    n.expected := 1 - s.band_pair_in;
  elsif s.band_pair_in = s.expected then
    n.settling := false;
  end;

  -- Dispatch, reject and running table
  for lane : lane_t do
    n.disp_valid[lane] := false;
  end;
  entry_free := false;
  entry_pick := 0;
  for entry := ENTRIES - 1 to 0 by -1 do
    if !s.run_valid[entry] then
      entry_free := true;
      entry_pick := entry;
    end;
  end;
  for entry : entry_t do
    if s.done_valid & s.run_valid[entry] & s.run_seq[entry] = s.done_seq then
      n.run_valid[entry] := false;
      undefine n.run_seq[entry];
      undefine n.run_y[entry];
    end;
  end;
  if head_dispatch then
    assert entry_free "running table full at dispatch";
    n.disp_valid[lane_pick] := true;
    n.disp_seq := s.head_seq;
    n.disp := s.head;
    n.last_valid := true;
    n.last_pair := s.head.parity;
    n.last_y := s.head.y;
    n.run_valid[entry_pick] := true;
    n.run_seq[entry_pick] := s.head_seq;
    n.run_y[entry_pick] := s.head.y;
  else
    undefine n.disp_seq;
    undefine n.disp;
    if head_reject & PAIR_ON_LEAVE & pair_match then
      n.last_valid := true;
      n.last_pair := s.head.parity;
    end;
    if ack_now then
      n.last_y := 0;
      -- With no feature of the new pair waiting, the features still to come
      -- of the old pair's parity are late
      if PAIR_AT_CHANGE & !(s.head_valid & !pair_match) then
        n.last_valid := true;
        n.last_pair := s.band_pair_in;
      end;
    end;
  end;
  for lane : lane_t do
    n.credit[lane] := s.credit[lane]
      - ((head_dispatch & lane_pick = lane) ? 1 : 0)
      + (s.gnt[lane] ? 1 : 0);
  end;

  -- Keep marks: least y of the running table and the head, three registers
  min_valid := false;
  min_y := HEIGHT - 1;
  for entry : entry_t do
    if s.run_valid[entry] then
      if !min_valid | s.run_y[entry] < min_y then min_y := s.run_y[entry]; end;
      min_valid := true;
    end;
  end;
  if keepable & !late then
    if !min_valid | s.head.y < min_y then min_y := s.head.y; end;
    min_valid := true;
  end;
  n.group_valid := min_valid;
  n.group_y := min_valid ? min_y : 0;
  n.least_valid := s.group_valid;
  n.least_y := s.group_y;
  n.keep_valid := s.least_valid;
  n.keep_low := need_low(s.least_y);

  -- Stations and lanes
  for lane : lane_t do
    n.station_disp[lane] := s.disp_valid[lane];
    n.station_gnt[lane] := s.gnt[lane];
    n.station_req[lane] := s.lane_phase[lane] = REQUESTING | s.lane_phase[lane] = GRANTED
                           | s.lane_stale[lane] > 0;
    n.station_valid[lane] := s.lane_res[lane];
  end;
  if exists lane : lane_t do s.disp_valid[lane] end then
    n.station_seq := s.disp_seq;
    n.station_feat := s.disp;
  else
    undefine n.station_seq;
    undefine n.station_feat;
  end;
  valid_count := 0;
  for lane : lane_t do
    if s.lane_res[lane] then valid_count := valid_count + 1; end;
  end;
  assert valid_count <= 1 "two results on the shared result bus";
  if valid_count = 1 then
    n.station_res := s.lane_out;
  else
    undefine n.station_res;
  end;

  for lane : lane_t do
    n.lane_res[lane] := false;
    if s.lane_stale[lane] > 0 then
      n.lane_stale[lane] := s.lane_stale[lane] - 1;
    end;
    switch s.lane_phase[lane]
    case RUNNING:
      assert rows_present(s.lane_feat[lane]) "row overwritten under a running feature";
      if finish = lane then
        n.lane_phase[lane] := REQUESTING;
      end;
    case REQUESTING:
      if s.station_gnt[lane] then
        n.lane_phase[lane] := GRANTED;
        n.lane_wait[lane] := 1;
      end;
    case GRANTED:
      if s.lane_wait[lane] = 0 then
        n.lane_res[lane] := true;
        n.lane_out.seq := s.lane_seq[lane];
        n.lane_out.tag := s.lane_feat[lane].tag;
        n.lane_out.rejected := false;
        n.lane_phase[lane] := EMPTY;
        n.lane_stale[lane] := 2;
        undefine n.lane_seq[lane];
        undefine n.lane_feat[lane];
        undefine n.lane_wait[lane];
      else
        n.lane_wait[lane] := s.lane_wait[lane] - 1;
      end;
    else
    end;
    if s.station_disp[lane] then
      assert n.lane_phase[lane] = EMPTY "dispatch to a lane without a free slot";
      n.lane_phase[lane] := RUNNING;
      n.lane_seq[lane] := s.station_seq;
      n.lane_feat[lane] := s.station_feat;
    end;
  end;
  if !exists lane : lane_t do n.lane_res[lane] end then
    undefine n.lane_out;
  end;

  -- Reorder: result bus input and arbiter
  for lane : lane_t do
    n.request_in[lane] := s.station_req[lane];
    n.result_valid[lane] := s.station_valid[lane];
  end;
  if exists lane : lane_t do s.station_valid[lane] end then
    n.result_in := s.station_res;
  else
    undefine n.result_in;
  end;
  lane_write := exists lane : lane_t do s.result_valid[lane] end;

  for lane : lane_t do
    eligible[lane] := s.request_in[lane] & !s.grant_waiting[lane] & s.settle[lane] = 0;
  end;
  grant_any := false;
  grant_pick := 0;
  for offset := LANES to 1 by -1 do
    candidate := (s.grant_last + offset) % LANES;
    if eligible[candidate] then
      grant_any := true;
      grant_pick := candidate;
    end;
  end;
  for lane : lane_t do
    n.gnt[lane] := grant_any & grant_pick = lane;
    if grant_any & grant_pick = lane then
      n.grant_waiting[lane] := true;
    elsif s.result_valid[lane] then
      n.grant_waiting[lane] := false;
    end;
    if s.result_valid[lane] then
      n.settle[lane] := SETTLE;
    elsif s.settle[lane] > 0 then
      n.settle[lane] := s.settle[lane] - 1;
    end;
  end;
  if grant_any then
    n.grant_last := grant_pick;
  end;

  -- Reorder: one memory port for lane results, rejects and the head read
  occupancy := (s.m_valid ? 1 : 0) + s.buffer_count + (s.capture_valid ? 1 : 0)
             + (s.rob_pending ? 1 : 0);
  read_want := s.entry_valid[s.rob_head] & occupancy < CAPACITY;
  reject_ready := s.reject_valid & !lane_write & !(read_want & s.reject_last);
  write_any := lane_write | reject_ready;
  rob_read := read_want & !write_any;
  n.reject_last := reject_ready;

  if write_any then
    if lane_write then
      write_result := s.result_in;
    else
      write_result := s.reject;
    end;
    assert !s.entry_valid[write_result.seq] "result written over a live entry";
    n.entry_valid[write_result.seq] := true;
    n.rob[write_result.seq] := write_result;
  end;
  n.rob_pending := rob_read;
  if rob_read then
    n.entry_valid[s.rob_head] := false;
    n.rob_dout := s.rob[s.rob_head];
    undefine n.rob[s.rob_head];
    n.rob_head := (s.rob_head + 1) % DEPTH;
  else
    undefine n.rob_dout;
  end;

  n.done_valid := lane_write;
  if lane_write then
    n.done_seq := s.result_in.seq;
  else
    undefine n.done_seq;
  end;

  if head_reject then
    n.reject_valid := true;
    n.reject.seq := s.head_seq;
    n.reject.tag := s.head.tag;
    n.reject.rejected := true;
  elsif reject_ready then
    n.reject_valid := false;
    undefine n.reject;
  end;

  -- Reorder: output buffer
  out_load := !s.m_valid | out_ready;
  from_buffer := out_load & s.buffer_count > 0;
  from_capture := out_load & s.buffer_count = 0 & s.capture_valid;
  fill := s.buffer_count - (from_buffer ? 1 : 0);
  n.capture_valid := s.rob_pending;
  if s.rob_pending then
    n.capture := s.rob_dout;
  else
    undefine n.capture;
  end;

  if s.m_valid & out_ready then
    assert s.m_data.tag = s.out_tag "result out of acceptance order";
    n.out_tag := (s.out_tag + 1) % (2 * DEPTH);
  end;
  if from_buffer then
    n.m_valid := true;
    n.m_data := s.buffer[0];
  elsif from_capture then
    n.m_valid := true;
    n.m_data := s.capture;
  elsif out_load then
    n.m_valid := false;
    undefine n.m_data;
  end;
  if from_buffer then
    for index := 0 to OUT_BUFFER - 2 do
      n.buffer[index] := s.buffer[index + 1];
    end;
    undefine n.buffer[OUT_BUFFER - 1];
  end;
  if s.capture_valid & !from_capture then
    assert fill < OUT_BUFFER "output buffer overflow";
    n.buffer[fill] := s.capture;
    n.buffer_count := fill + 1;
  else
    n.buffer_count := fill;
  end;

  -- Row station: a beat of row r may replace row r - BAND only below the keep mark
  n.row_done := false;
  undefine n.row_done_row;
  n.pair_take := false;
  stream_done := s.stream_row = HEIGHT;
  row_open := !s.keep_valid | s.stream_row < s.keep_low + BAND;
  if s.stream_gap > 0 then
    n.stream_gap := s.stream_gap - 1;
    n.command_valid := false;
  elsif beat & !stream_done & s.stream_pair = s.band_pair & !s.pair_take & row_open then
    n.command_valid := true;
    n.command_row := s.stream_row;
    n.command_first := s.stream_beat = 0;
    n.command_last := s.stream_beat = ROW_BEATS - 1;
    if s.stream_beat = ROW_BEATS - 1 then
      n.stream_beat := 0;
      n.stream_row := s.stream_row + 1;
      n.stream_gap := ROW_GAP;
    else
      n.stream_beat := s.stream_beat + 1;
    end;
  else
    n.command_valid := false;
  end;
  if !n.command_valid then
    undefine n.command_row;
    undefine n.command_first;
    undefine n.command_last;
  end;

  -- Row writer: the command register drives the memory edge
  if s.command_valid then
    if s.command_first then
      n.row_partial := true;
    end;
    if s.command_last then
      n.row_partial := false;
      n.rows_whole := s.command_row + 1;
      n.row_done := true;
      n.row_done_row := s.command_row;
    end;
  end;

  -- Pair change: the next pair's first beat waits for the acknowledge
  -- The front end presents the next pair once the source has reached the band's
  if STREAM & stream_done & !s.command_valid & !s.row_done & s.stream_gap = 0
     & s.source_offset >= 0 then
    n.change_req := true;
  end;
  if s.change_ack & s.change_req then
    n.change_req := false;
    n.pair_take := true;
    n.band_pair := 1 - s.band_pair;
    n.stream_pair := 1 - s.stream_pair;
    n.stream_row := 0;
    n.rows_whole := 0;
    n.row_partial := false;
    n.source_offset := n.source_offset - 1;
    -- the offset of every feature held is relative to the band
    if n.offer_valid then n.offer.offset := n.offer.offset - 1; end;
    if n.input_valid then n.input.offset := n.input.offset - 1; end;
    for seq : seq_t do
      if !isundefined(n.queue[seq].tag) then n.queue[seq].offset := n.queue[seq].offset - 1; end;
    end;
    if n.read_pending then n.queue_dout.offset := n.queue_dout.offset - 1; end;
    if n.raw_valid then n.raw.offset := n.raw.offset - 1; end;
    if n.prep_valid then n.prep.offset := n.prep.offset - 1; end;
    if n.head_valid then n.head.offset := n.head.offset - 1; end;
  end;

  s := n;
end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "outstanding count in range"
  s.outstanding <= DEPTH;
