-- ==================================================================
-- lane_protocol.m   Elastic buffer, deskew and reassembly protocol
-- ==================================================================
--
-- The model runs the design's rules at a reduced scale. The relations
-- that the design's sizes keep are kept here too: the marker hold limit
-- is longer than the lane skew plus the spread of the fill window, and
-- one marker period is longer than the hold limit, the skew and that
-- spread together.
--
--   quantity                        model   design
--   lanes                           2       4
--   elastic depth (words)           8       64
--   start threshold (fill)          3       7
--   idle repeated below (fill)      2       6
--   extra read above (fill)         3       8
--   payload words per marker        6       2048
--   marker hold limit (slots)       4       26.25 (120 core cycles)
--   lane skew (words)               1       16
--
-- Time is counted in read slots: every host lane writes one word per
-- slot, and the core's actions between two slots (pops, extra reads,
-- lock decisions) complete before the next slot.
--
-- Left out:
--   the pointer synchronizer lag and the macro read latency (the window
--   and the overflow level of the design carry margin for both);
--   the reset handshake (a lane restarts empty on both sides at once);
--   the reassembly queue, which takes rows without back pressure and
--   holds them in order, so that it adds no interleaving to the lanes;
--   clock offset (DRIFT).  With one idle word per marker period, the
--   most that fits in five minutes, a host at full payload density
--   defeats an eight-word buffer, which the design's hosts, with close
--   to half of their words idle, do not.

const
  LANES        : 2;
  CAPACITY     : 8;
  START        : 3;
  WINDOW_LOW   : 2;
  WINDOW_HIGH  : 3;
  PERIOD       : 6;
  SEQUENCE     : 12;
  LEAD_MAX     : 1;
  SKEW_WORDS   : 1;
  HOLD_LIMIT   : 4;
  RESETS       : true;
  DRIFT        : false;

type
  lane_t   : 0..LANES-1;
  seq_t    : 0..SEQUENCE-1;
  kind_t   : enum { IDLE, MARKER, PAYLOAD };
  word_t   : record
               kind : kind_t;
               seq  : seq_t;
             end;
  fill_t   : 0..CAPACITY;
  credit_t : 0..1;
  lead_t   : -LEAD_MAX..LEAD_MAX;
  age_t    : 0..SKEW_WORDS;
  hold_t   : 0..HOLD_LIMIT;

var
  -- host lanes
  next_seq     : array [lane_t] of seq_t;
  marker_sent  : array [lane_t] of boolean;
  idle_due     : array [lane_t] of boolean;
  lead         : lead_t;
  age          : age_t;
  credit       : array [lane_t] of credit_t;
  slip_token   : array [lane_t] of boolean;
  slip_phase   : array [lane_t] of boolean;

  -- elastic buffers
  writing      : array [lane_t] of boolean;
  buffer       : array [lane_t] of array [0..CAPACITY-1] of word_t;
  fill         : array [lane_t] of fill_t;

  -- read sides
  started      : array [lane_t] of boolean;
  head_valid   : array [lane_t] of boolean;
  head         : array [lane_t] of word_t;
  slot_pending : array [lane_t] of boolean;
  dropped      : array [lane_t] of boolean;

  -- deskew
  locked       : boolean;
  first_next   : boolean;
  hold         : hold_t;

  -- checking state
  reset_seen   : boolean;
  last_valid   : boolean;
  last_seq     : seq_t;
  row_parity   : 0..1;

-- ==================================================================
-- Helpers
-- ==================================================================

function head_is(l : lane_t; k : kind_t) : boolean;
begin
  return head_valid[l] & head[l].kind = k;
end;

function all_heads(k : kind_t) : boolean;
begin
  for l : lane_t do
    if !head_is(l, k) then
      return false;
    end;
  end;
  return true;
end;

function any_head(k : kind_t) : boolean;
begin
  for l : lane_t do
    if head_is(l, k) then
      return true;
    end;
  end;
  return false;
end;

procedure clear_head(l : lane_t);
begin
  head_valid[l] := false;
  undefine head[l];
end;

procedure pop_buffer(l : lane_t);
begin
  assert fill[l] > 0 "read from an empty elastic buffer";
  head_valid[l] := true;
  head[l] := buffer[l][0];
  for n : 0..CAPACITY-2 do
    buffer[l][n] := buffer[l][n+1];
  end;
  undefine buffer[l][CAPACITY-1];
  fill[l] := fill[l] - 1;
end;

procedure flush_lane(l : lane_t);
begin
  writing[l] := false;
  undefine buffer[l];
  fill[l] := 0;
  started[l] := false;
  clear_head(l);
  slot_pending[l] := false;
  dropped[l] := false;
end;

procedure lose_lock();
begin
  if locked then
    assert reset_seen "lock lost without a reset";
  end;
  for l : lane_t do
    if head_is(l, MARKER) then
      clear_head(l);
    end;
  end;
  locked := false;
  first_next := false;
  last_valid := false;
  undefine last_seq;
end;

-- Every core action between two slots, which the design completes well
-- within the 4 or 5 core cycles of a slot interval.
function core_busy() : boolean;
begin
  for l : lane_t do
    if !started[l] & writing[l] & fill[l] >= START then
      return true;
    end;
    if started[l] & slot_pending[l] & (!head_valid[l] | head[l].kind = IDLE) then
      return true;
    end;
    if started[l] & (!head_valid[l] | head[l].kind = IDLE) & fill[l] > WINDOW_HIGH & !dropped[l] then
      return true;
    end;
    if !locked & head_is(l, PAYLOAD) then
      return true;
    end;
    if head_is(l, MARKER) & !(forall n : lane_t do started[n] end) then
      return true;
    end;
  end;
  if all_heads(PAYLOAD) | all_heads(MARKER) then
    return true;
  end;
  if locked & any_head(MARKER) & any_head(PAYLOAD) then
    return true;
  end;
  if hold = HOLD_LIMIT & any_head(MARKER) then
    return true;
  end;
  return false;
end;

procedure host_word(l : lane_t; k : kind_t);
var
  w : word_t;
begin
  undefine w;
  w.kind := k;
  if k = PAYLOAD then
    w.seq := next_seq[l];
  end;

  -- skew bookkeeping: lead = payload words of lane 0 minus lane 1
  if k = PAYLOAD then
    if l = 0 then
      lead := lead + 1;
    else
      lead := lead - 1;
    end;
    age := 0;
  elsif (lead > 0 & l = 1) | (lead < 0 & l = 0) then
    age := age + 1;
  end;

  if k = PAYLOAD then
    idle_due[l] := marker_sent[l];
    next_seq[l] := (next_seq[l] + 1) % SEQUENCE;
    marker_sent[l] := false;
  elsif k = MARKER then
    marker_sent[l] := true;
  else
    if idle_due[l] & DRIFT then
      slip_token[l] := slip_phase[l];
      slip_phase[l] := !slip_phase[l];
    end;
    idle_due[l] := false;
  end;

  credit[l] := 1;

  if writing[l] then
    assert fill[l] < CAPACITY "elastic overflow";
    buffer[l][fill[l]] := w;
    fill[l] := fill[l] + 1;
  end;
end;

-- A lane that trails the other one in payload must send its payload
-- within SKEW_WORDS further words.
function lagging(l : lane_t) : boolean;
begin
  return (lead > 0 & l = 1) | (lead < 0 & l = 0);
end;

function may_advance(l : lane_t) : boolean;
begin
  if l = 0 then
    return lead < LEAD_MAX;
  else
    return lead > -LEAD_MAX;
  end;
end;

function needs_marker(l : lane_t) : boolean;
begin
  return next_seq[l] % PERIOD = 0 & !marker_sent[l];
end;

-- ==================================================================
-- Host lanes (own clocks)
-- ==================================================================

ruleset l : lane_t do

  rule "host idle"
    credit[l] = 0
    & !marker_sent[l]
    & (!lagging(l) | idle_due[l] | age + 1 + (needs_marker(l) ? 1 : 0) <= SKEW_WORDS)
  ==>
  begin
    host_word(l, IDLE);
  end;

  rule "host marker"
    credit[l] = 0
    & needs_marker(l)
    & !idle_due[l]
    & may_advance(l)
    & (!lagging(l) | age + 1 <= SKEW_WORDS)
  ==>
  begin
    host_word(l, MARKER);
  end;

  rule "host payload"
    credit[l] = 0
    & !needs_marker(l)
    & !idle_due[l]
    & may_advance(l)
  ==>
  begin
    host_word(l, PAYLOAD);
  end;

  -- Clock offset: at most one word per two marker periods gained (a
  -- second word before the next slot) or lost (a slot without a word).
  -- The token comes with the idle word that follows the first payload
  -- word of a period, so the window always has an idle to work on.
  rule "host clock slip fast"
    slip_token[l] & credit[l] = 1
  ==>
  begin
    credit[l] := 0;
    slip_token[l] := false;
  end;

  rule "host clock slip slow"
    slip_token[l] & credit[l] = 0
  ==>
  begin
    credit[l] := 1;
    slip_token[l] := false;
  end;

end;

-- ==================================================================
-- Resets (the handshake restarts both sides of a buffer empty)
-- ==================================================================

ruleset l : lane_t do

  rule "host reset"
    RESETS & writing[l]
  ==>
  begin
    flush_lane(l);
    reset_seen := true;
    lose_lock();
  end;

  rule "handshake done"
    !writing[l]
  ==>
  begin
    writing[l] := true;
  end;

end;

rule "core reset"
  RESETS & (writing[0] | writing[1] | locked)
==>
begin
  for l : lane_t do
    flush_lane(l);
  end;
  reset_seen := true;
  lose_lock();
  hold := 0;
end;

-- ==================================================================
-- Read side (core)
-- ==================================================================

-- An idle head is repeated below the window, except while another lane
-- holds a marker, since a repeat then adds to the time the marker waits.
function idle_goes(l : lane_t) : boolean;
begin
  return fill[l] >= WINDOW_LOW | (any_head(MARKER) & fill[l] > 0);
end;

rule "read slot"
  !core_busy()
  & forall l : lane_t do credit[l] = 1 end
==>
begin
  for l : lane_t do
    credit[l] := 0;
    dropped[l] := false;
    if started[l] then
      slot_pending[l] := true;
    end;
  end;
  if any_head(MARKER) then
    if hold < HOLD_LIMIT then
      hold := hold + 1;
    end;
  else
    hold := 0;
  end;
end;

ruleset l : lane_t do

  rule "start reading"
    !started[l] & writing[l] & fill[l] >= START
  ==>
  begin
    started[l] := true;
  end;

  rule "slot read"
    started[l] & slot_pending[l]
    & (!head_valid[l] | (head[l].kind = IDLE & idle_goes(l)))
  ==>
  begin
    assert fill[l] > 0 "elastic underflow";
    slot_pending[l] := false;
    pop_buffer(l);
  end;

  rule "idle repeat"
    started[l] & slot_pending[l] & head_is(l, IDLE) & !idle_goes(l)
  ==>
  begin
    slot_pending[l] := false;
  end;

  -- Above the window an extra read replaces an idle head (the idle is
  -- dropped) or fills an empty one, so that a lane that held a marker
  -- or a row comes back to the window within a few slots.
  rule "extra read"
    started[l] & (!head_valid[l] | head[l].kind = IDLE) & fill[l] > WINDOW_HIGH & !dropped[l]
  ==>
  begin
    dropped[l] := true;
    pop_buffer(l);
  end;

end;

-- ==================================================================
-- Deskew
-- ==================================================================

function all_started() : boolean;
begin
  for l : lane_t do
    if !started[l] then
      return false;
    end;
  end;
  return true;
end;

ruleset l : lane_t do
  rule "discard payload while searching"
    !locked & head_is(l, PAYLOAD)
  ==>
  begin
    clear_head(l);
  end;

  -- Markers are held only while every lane reads, so that a lane that is
  -- down does not make the others hold a marker in every period.
  rule "discard marker while a lane is down"
    !all_started() & head_is(l, MARKER)
  ==>
  begin
    clear_head(l);
  end;
end;

rule "common marker"
  all_heads(MARKER)
==>
begin
  for l : lane_t do
    clear_head(l);
  end;
  if !locked then
    reset_seen := false;
  end;
  locked := true;
  first_next := true;
  hold := 0;
end;

rule "marker misaligned"
  locked & any_head(MARKER) & any_head(PAYLOAD)
==>
begin
  lose_lock();
end;

rule "marker hold limit"
  hold = HOLD_LIMIT & any_head(MARKER)
==>
begin
  for l : lane_t do
    if head_is(l, MARKER) then
      clear_head(l);
    end;
  end;
  hold := 0;
  lose_lock();
end;

rule "row"
  locked & all_heads(PAYLOAD)
==>
begin
  assert head[0].seq = head[1].seq "lanes out of step";
  assert first_next = (head[0].seq % PERIOD = 0) "row_first flag";
  if last_valid then
    assert head[0].seq = (last_seq + 1) % SEQUENCE "row lost or repeated";
  end;
  last_valid := true;
  last_seq := head[0].seq;
  row_parity := 1 - row_parity;
  first_next := false;
  for l : lane_t do
    clear_head(l);
  end;
end;

-- ==================================================================
-- Start and properties
-- ==================================================================

startstate
begin
  for l : lane_t do
    next_seq[l] := 0;
    marker_sent[l] := false;
    idle_due[l] := false;
    credit[l] := 0;
    slip_token[l] := false;
    slip_phase[l] := false;
    flush_lane(l);
  end;
  lead := 0;
  age := 0;
  locked := false;
  first_next := false;
  hold := 0;
  reset_seen := true;
  last_valid := false;
  undefine last_seq;
  row_parity := 0;
end;

liveness "lock is reached" locked;
liveness "rows keep flowing 0" row_parity = 0;
liveness "rows keep flowing 1" row_parity = 1;
