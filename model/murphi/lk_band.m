-- ---------------------------------------------------------------------------
-- lk_band.m : band, dispatch and reorder messages
-- ---------------------------------------------------------------------------

-- The image, the band and the window are scaled down together. A feature
-- needs rows ty - ABOVE - c .. ty + BELOW + c at each level, and each band
-- is one row longer than the longest span the clamped limits allow, as the
-- 36, 20 and 12 rows of the full band are.

const
  HEIGHT0    : 24;
  HEIGHT1    : 12;
  HEIGHT2    : 6;
  BAND0      : 13;
  BAND1      : 7;
  BAND2      : 5;
  ABOVE      : 0;
  BELOW      : 1;
  LANES      : 2;
  DEPTH      : 3;
  FEED_LIMIT : 3;

  -- Working sets: tall bounds level-2 motion, wide spends it all on level 0
  TALL_C2    : 1;
  TALL_C0    : 0;
  WIDE_C2    : 0;
  WIDE_C0    : 4;

  -- Front-end obligations and block rules, each one switched by a negative run
  PAIR_BEHIND  : true;
  PAIR_EVERY   : true;
  SOURCE_ORDER : true;
  SOURCE_AHEAD : 1;
  KEEP_ANY     : false;
  LATE_EXACT   : false;
  RELOAD_BUSY  : false;

type
  level_t  : 0..2;
  frame_t  : 0..1;
  row_t    : 0..HEIGHT0 - 1;
  count_t  : 0..HEIGHT0;
  lane_t   : 0..LANES - 1;
  seq_t    : 0..DEPTH - 1;
  tag_t    : 0..2 * DEPTH - 1;
  fill_t   : 0..DEPTH + 1;
  parity_t : 0..1;
  offset_t : -2..2;
  status_t : enum { TRACKED, REJECTED };
  lane_state_t : enum { IDLE, RUNNING };

  -- offset is the true pair of the feature less the band's pair. timely says
  -- that none of its rows was gone when it was accepted behind features of
  -- its own pair only, so that the band owes it every row. The block never
  -- reads either; the checks do.
  feature_t : record
    y      : row_t;
    parity : parity_t;
    offset : offset_t;
    seq    : seq_t;
    tag    : tag_t;
    timely : boolean;
  end;

  entry_t : record
    valid  : boolean;
    tag    : tag_t;
    status : status_t;
  end;

var
  -- Row writer
  write_level   : level_t;
  write_frame   : frame_t;
  write_row     : row_t;
  write_busy    : boolean;
  started       : array [frame_t] of array [level_t] of count_t;
  band_parity   : parity_t;
  change_wait   : boolean;

  -- Scheduler
  landed        : array [frame_t] of array [level_t] of count_t;
  queue         : array [seq_t] of feature_t;
  queue_count   : fill_t;
  head_late     : boolean;
  behind        : boolean;
  last_y        : row_t;
  last_valid    : boolean;
  wide          : boolean;

  -- Lanes
  lane_state    : array [lane_t] of lane_state_t;
  lane_feature  : array [lane_t] of feature_t;

  -- Reorder buffer
  rob           : array [seq_t] of entry_t;
  accepted      : tag_t;
  outstanding   : fill_t;
  out_tag       : tag_t;

  -- Feature source
  source_offset : offset_t;
  source_last   : row_t;

-- ---------------------------------------------------------------------------
-- Geometry
-- ---------------------------------------------------------------------------

function height(level : level_t) : count_t;
begin
  if level = 0 then return HEIGHT0; end;
  if level = 1 then return HEIGHT1; end;
  return HEIGHT2;
end;

function band(level : level_t) : count_t;
begin
  if level = 0 then return BAND0; end;
  if level = 1 then return BAND1; end;
  return BAND2;
end;

-- c1 is ceil(c0 / 2), since LIM_V counts base pixels
function reach(level : level_t) : 0..8;
var c0 : 0..8;
begin
  if level = 2 then
    if wide then return WIDE_C2; else return TALL_C2; end;
  end;
  if wide then c0 := WIDE_C0; else c0 := TALL_C0; end;
  if level = 0 then return c0; end;
  return (c0 + 1) / 2;
end;

function clamp_row(level : level_t; value : -32..64) : row_t;
begin
  if value < 0 then return 0; end;
  if value > height(level) - 1 then return height(level) - 1; end;
  return value;
end;

function need_low(level : level_t; y : row_t) : row_t;
begin
  return clamp_row(level, (y >> level) - ABOVE - reach(level));
end;

function need_high(level : level_t; y : row_t) : row_t;
begin
  return clamp_row(level, (y >> level) + BELOW + reach(level));
end;

-- Rows begun less the one being written
function rows_landed(frame : frame_t; level : level_t) : count_t;
begin
  if write_busy & write_frame = frame & write_level = level then
    return started[frame][level] - 1;
  end;
  return started[frame][level];
end;

function row_present(frame : frame_t; level : level_t; row : row_t) : boolean;
begin
  return row < rows_landed(frame, level) & row + band(level) >= started[frame][level];
end;

-- Needed rows form one interval a frame and level
function rows_present(ft : feature_t) : boolean;
begin
  for frame : frame_t do
    for level : level_t do
      if need_high(level, ft.y) >= rows_landed(frame, level) then return false; end;
      if need_low(level, ft.y) + band(level) < started[frame][level] then return false; end;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Stream order
-- ---------------------------------------------------------------------------

-- Moves to the next row of the image; returns true past the last row
function advance_stream() : boolean;
begin
  if write_frame = 0 then
    write_frame := 1;
    return false;
  end;
  write_frame := 0;

  if write_level = 0 then
    if write_row % 2 = 1 then
      write_level := 1;
      write_row := (write_row - 1) / 2;
      return false;
    end;
    write_row := write_row + 1;
    return false;
  end;

  if write_level = 1 then
    if write_row % 2 = 1 then
      write_level := 2;
      write_row := (write_row - 1) / 2;
      return false;
    end;
    write_level := 0;
    write_row := 2 * write_row + 2;
    return false;
  end;

  if 4 * write_row + 4 >= HEIGHT0 then
    write_level := 0;
    write_row := 0;
    return true;
  end;
  write_level := 0;
  write_row := 4 * write_row + 4;
  return false;
end;

-- ---------------------------------------------------------------------------
-- Band ownership
-- ---------------------------------------------------------------------------

-- Running features and a head of the band's pair keep their rows
function keeps(frame : frame_t; level : level_t; row : row_t) : boolean;
begin
  for lane : lane_t do
    if lane_state[lane] = RUNNING then
      if need_low(level, lane_feature[lane].y) <= row then return true; end;
    end;
  end;
  if queue_count > 0 then
    if (queue[0].parity = band_parity | KEEP_ANY) & need_low(level, queue[0].y) <= row then
      return true;
    end;
  end;
  return false;
end;

function may_write() : boolean;
var level : level_t;
begin
  level := write_level;
  if write_row < band(level) then return true; end;
  return !keeps(write_frame, level, write_row - band(level));
end;

function lane_needs(lane : lane_t; frame : frame_t; level : level_t; row : row_t) : boolean;
var ft : feature_t;
begin
  ft := lane_feature[lane];
  return need_low(level, ft.y) <= row & row <= need_high(level, ft.y);
end;

-- A row counts as gone once the row before its successor has landed, because
-- the successor's first beats may already be in the bank, unless a running
-- feature has kept it since before that.
function kept_by_lane(level : level_t; row : row_t) : boolean;
begin
  for lane : lane_t do
    if lane_state[lane] = RUNNING then
      if need_low(level, lane_feature[lane].y) <= row then return true; end;
    end;
  end;
  return false;
end;

function overwritten(ft : feature_t) : boolean;
var low : row_t;
begin
  for frame : frame_t do
    for level : level_t do
      low := need_low(level, ft.y);
      if landed[frame][level] >= low + band(level) + (LATE_EXACT ? 1 : 0)
         & !kept_by_lane(level, low) then
        return true;
      end;
    end;
  end;
  return false;
end;

function all_landed(ft : feature_t) : boolean;
begin
  for frame : frame_t do
    for level : level_t do
      if landed[frame][level] <= need_high(level, ft.y) then return false; end;
    end;
  end;
  return true;
end;

function idle() : boolean;
begin
  if queue_count > 0 then return false; end;
  for lane : lane_t do
    if lane_state[lane] != IDLE then return false; end;
  end;
  return true;
end;

-- The late test is made once, as a feature becomes the head, because from
-- then on the head's rows are kept.
procedure head_arrives();
begin
  if queue_count = 0 then
    undefine head_late;
  else
    head_late := queue[0].parity = band_parity & overwritten(queue[0]);
  end;
end;

procedure pop_queue();
begin
  for i := 0 to DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[DEPTH - 1];
  queue_count := queue_count - 1;
  if queue_count < DEPTH then
    for i := queue_count to DEPTH - 1 do
      undefine queue[i];
    end;
  end;
  head_arrives();
end;

procedure reject_head();
begin
  alias ft : queue[0] do
    rob[ft.seq].valid := true;
    rob[ft.seq].tag := ft.tag;
    rob[ft.seq].status := REJECTED;
  end;
  pop_queue();
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  write_level := 0;
  write_frame := 0;
  write_row := 0;
  write_busy := false;
  for frame : frame_t do
    for level : level_t do
      started[frame][level] := 0;
      landed[frame][level] := 0;
    end;
  end;
  band_parity := 0;
  change_wait := false;

  undefine queue;
  queue_count := 0;
  undefine head_late;
  behind := false;
  last_valid := false;
  undefine last_y;
  wide := false;

  for lane : lane_t do
    lane_state[lane] := IDLE;
  end;
  undefine lane_feature;

  for seq : seq_t do
    rob[seq].valid := false;
    undefine rob[seq].tag;
    undefine rob[seq].status;
  end;
  accepted := 0;
  outstanding := 0;
  out_tag := 0;

  source_offset := 0;
  undefine source_last;
end;

-- ---------------------------------------------------------------------------
-- Row writer
-- ---------------------------------------------------------------------------

rule "first beat of a row"
  !write_busy & !change_wait & may_write()
==>
begin
  if write_row >= band(write_level) then
    for lane : lane_t do
      if lane_state[lane] = RUNNING then
        assert !lane_needs(lane, write_frame, write_level, write_row - band(write_level))
          "row overwritten under a running feature";
      end;
    end;
  end;
  started[write_frame][write_level] := write_row + 1;
  write_busy := true;
end;

rule "last beat of a row"
  write_busy & may_write()
==>
var past_end : boolean;
begin
  landed[write_frame][write_level] := write_row + 1;
  write_busy := false;
  past_end := advance_stream();
  if past_end then
    change_wait := true;
  end;
end;

-- The front end presents the next pair only after the feature source has
-- sent a feature of the band's pair (never two pairs late)
rule "pair change"
  change_wait
  & (queue_count = 0 | (queue[0].parity != band_parity & !behind))
  & forall lane : lane_t do lane_state[lane] != RUNNING end
  & (!PAIR_BEHIND | source_offset >= 0)
==>
begin
  for frame : frame_t do
    for level : level_t do
      started[frame][level] := 0;
      landed[frame][level] := 0;
    end;
  end;
  band_parity := 1 - band_parity;
  change_wait := false;
  behind := queue_count = 0;
  last_valid := false;
  undefine last_y;
  for i : seq_t do
    if i < queue_count then
      queue[i].offset := queue[i].offset - 1;
    end;
  end;
  if source_offset > -2 then
    source_offset := source_offset - 1;
  end;
  head_arrives();
end;

-- ---------------------------------------------------------------------------
-- Scheduler
-- ---------------------------------------------------------------------------

rule "head of another pair"
  queue_count > 0 & queue[0].parity != band_parity & behind
==>
begin
  assert queue[0].offset = -1 "feature of the next pair rejected as late";
  reject_head();
end;

rule "head out of order"
  queue_count > 0 & queue[0].parity = band_parity
  & last_valid & queue[0].y < last_y
==>
begin
  behind := false;
  reject_head();
end;

rule "head late"
  queue_count > 0 & queue[0].parity = band_parity
  & !(last_valid & queue[0].y < last_y) & head_late
==>
begin
  assert !SOURCE_ORDER | !queue[0].timely "feature accepted in time rejected as late";
  behind := false;
  reject_head();
end;

ruleset lane : lane_t do
  rule "dispatch"
    queue_count > 0 & queue[0].parity = band_parity
    & !(last_valid & queue[0].y < last_y) & !head_late
    & all_landed(queue[0]) & lane_state[lane] = IDLE
    & forall other : lane_t do other >= lane | lane_state[other] != IDLE end
  ==>
  begin
    assert queue[0].offset = 0 "feature dispatched on the band of another pair";
    assert rows_present(queue[0]) "feature dispatched without its rows";
    lane_state[lane] := RUNNING;
    lane_feature[lane] := queue[0];
    last_y := queue[0].y;
    last_valid := true;
    behind := false;
    pop_queue();
  end;

  rule "result collected"
    lane_state[lane] = RUNNING
  ==>
  begin
    alias ft : lane_feature[lane] do
      assert !rob[ft.seq].valid "result on a live reorder entry";
      rob[ft.seq].valid := true;
      rob[ft.seq].tag := ft.tag;
      rob[ft.seq].status := TRACKED;
    end;
    lane_state[lane] := IDLE;
    undefine lane_feature[lane];
  end;
end;

rule "working set reload"
  idle() | RELOAD_BUSY
==>
begin
  wide := !wide;
end;

-- ---------------------------------------------------------------------------
-- Feature source and result sink
-- ---------------------------------------------------------------------------

-- Rows 4q carry the longest span; both edges and a row 4q + 3 complete the
-- set. A source out of order is checked on three rows to stay in time.
function source_row(y : row_t) : boolean;
begin
  if !SOURCE_ORDER & y = 8 then return false; end;
  return y = 0 | y = 8 | y = 11 | y = HEIGHT0 - 1;
end;

-- step is the number of pairs the source moves on before this feature
ruleset y : row_t; step : 0..2 do
  rule "feature accepted"
    source_row(y) & outstanding < FEED_LIMIT & queue_count < DEPTH
    & (!SOURCE_ORDER | step > 0 | isundefined(source_last) | y >= source_last)
    & (step < 2 | !PAIR_EVERY)
    & source_offset + step <= SOURCE_AHEAD
  ==>
  var seq : seq_t;
  begin
    source_offset := source_offset + step;
    if SOURCE_ORDER then
      source_last := y;
    end;
    seq := accepted % DEPTH;
    for i : seq_t do
      if i < queue_count then
        assert queue[i].seq != seq "sequence number reused while queued";
      end;
    end;
    for lane : lane_t do
      if lane_state[lane] != IDLE then
        assert lane_feature[lane].seq != seq "sequence number reused while running";
      end;
    end;
    assert !rob[seq].valid "sequence number reused before output";
    queue[queue_count].y := y;
    queue[queue_count].parity := (band_parity + source_offset + 2) % 2;
    queue[queue_count].offset := source_offset;
    queue[queue_count].seq := seq;
    queue[queue_count].tag := accepted;
    queue[queue_count].timely := source_offset > 0
      | (source_offset = 0 & !overwritten(queue[queue_count])
         & forall i : seq_t do i >= queue_count | queue[i].offset = 0 end);
    queue_count := queue_count + 1;
    if queue_count = 1 then
      head_arrives();
    end;
    accepted := (accepted + 1) % (2 * DEPTH);
    outstanding := outstanding + 1;
  end;
end;

rule "result handshake"
  rob[out_tag % DEPTH].valid
==>
begin
  alias entry : rob[out_tag % DEPTH] do
    assert entry.tag = out_tag "result out of acceptance order";
    entry.valid := false;
    undefine entry.tag;
    undefine entry.status;
  end;
  out_tag := (out_tag + 1) % (2 * DEPTH);
  outstanding := outstanding - 1;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "running features keep their rows"
  forall lane : lane_t do
    lane_state[lane] = RUNNING -> (lane_feature[lane].offset = 0 & rows_present(lane_feature[lane]))
  end;

function held() : fill_t;
var count : 0..3 * DEPTH;
begin
  count := queue_count;
  for lane : lane_t do
    if lane_state[lane] != IDLE then count := count + 1; end;
  end;
  for seq : seq_t do
    if rob[seq].valid then count := count + 1; end;
  end;
  return count;
end;

invariant "outstanding count matches the features held"
  outstanding = held();
