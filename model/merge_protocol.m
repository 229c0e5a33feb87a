-- Merge protocol messages

const
  LANES_PER_GROUP: 1;
  GROUPS: 2;
  LANES: LANES_PER_GROUP * GROUPS;
  REGISTERS: 2;
  CREDITS: 2;
  REISSUE_DEPTH: 1;
  ALL_LANES: (1 << LANES) - 1;

  -- Select one seeded fault (0 for the design as specified)
  SEED_BUG: 0;

type
  warp_t: scalarset(2);
  port_t: scalarset(2);
  lane_t: 0..LANES - 1;
  mask_t: 0..ALL_LANES;
  group_t: 0..GROUPS - 1;
  register_t: 0..REGISTERS - 1;
  register_set_t: 0..3;
  data_t: 0..1;
  credit_t: 0..CREDITS;
  slot_state_t: enum { FREE, MERGING, DRAINING };
  kind_t: enum { LEGAL, DUPLICATE, OUTSIDE, EMPTY, STRAY };
  verdict_t: enum { ACCEPT, DROP_FREE, DROP_OUTSIDE, DROP_OVERLAP };

  lane_data_t: array[lane_t] of data_t;

  sender_t: record
    in_reset: boolean;
    credits: credit_t;
    busy: boolean;
    warp: warp_t;
    mask: mask_t;
    data: data_t;
  end;

  slot_t: record
    state: slot_state_t;
    expected: mask_t;
    accumulated: mask_t;
    written: array[register_t] of mask_t;
  end;

  in_flight_t: record
    active: boolean;
    slot: warp_t;
    mask: mask_t;
    dropped: boolean;
  end;

  sequencer_t: record
    active: boolean;
    slot: warp_t;
    reg: register_t;
    group: group_t;
  end;

  reissue_beat_t: record
    warp: warp_t;
    reg: register_t;
    group: group_t;
    lane_mask: mask_t;
    data: lane_data_t;
    last: boolean;
  end;

  warp_check_t: record
    issued: mask_t;
    unsent: mask_t;
    merged: mask_t;
    faulted: boolean;
    duplicated: boolean;
    completed: boolean;
    reg: register_t;
    group: group_t;
  end;

var
  -- Issue gate
  outstanding: array[warp_t] of boolean;

  -- Return ports
  sender: array[port_t] of sender_t;
  credit_wire: array[port_t] of credit_t;
  reset_credits: array[port_t] of credit_t;

  -- Bank
  bank_in_reset: boolean;
  slot: array[warp_t] of slot_t;
  in_flight: array[port_t] of in_flight_t;
  store: array[warp_t] of array[register_t] of lane_data_t;
  drain_count: 0..2;
  drain_queue: array[0..1] of warp_t;
  sequencer: sequencer_t;

  -- Reissue port
  reissue_count: 0..REISSUE_DEPTH;
  reissue_path: array[0..REISSUE_DEPTH - 1] of reissue_beat_t;

  -- Reference state of every warp instance
  check: array[warp_t] of warp_check_t;
  reference: array[warp_t] of array[register_t] of lane_data_t;

-- Mask arithmetic

function has_lane(mask: mask_t; lane: lane_t): boolean;
begin
  return (mask >> lane) % 2 = 1;
end;

function intersect(a: mask_t; b: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  for lane: lane_t do
    if has_lane(a, lane) & has_lane(b, lane) then
      result := result + (1 << lane);
    end;
  end;
  return result;
end;

function join(a: mask_t; b: mask_t): mask_t;
begin
  return intersect(a, b) ^ a ^ b;
end;

function without(a: mask_t; b: mask_t): mask_t;
begin
  return a ^ intersect(a, b);
end;

function group_lanes(group: group_t): mask_t;
begin
  return ((1 << LANES_PER_GROUP) - 1) << (LANES_PER_GROUP * group);
end;

function group_lane(group: group_t; index: 0..LANES_PER_GROUP - 1): lane_t;
begin
  return LANES_PER_GROUP * group + index;
end;

-- Destination set

function destination(w: warp_t): register_set_t;
var result: register_set_t;
begin
  result := 0;
  for r: register_t do
    if slot[w].written[r] != 0 then
      result := result + (1 << r);
    end;
  end;

  -- Drain an empty set as register 0 so that warp-ready still has a beat to travel with
  if result = 0 & SEED_BUG != 9 then
    result := 1;
  end;
  return result;
end;

function reference_destination(w: warp_t): register_set_t;
var result: register_set_t;
begin
  result := 0;
  for r: register_t do
    for lane: lane_t do
      if !isundefined(reference[w][r][lane]) & (result >> r) % 2 = 0 then
        result := result + (1 << r);
      end;
    end;
  end;
  if result = 0 then
    result := 1;
  end;
  return result;
end;

function first_register(set: register_set_t): register_t;
begin
  for r: register_t do
    if (set >> r) % 2 = 1 then
      return r;
    end;
  end;
  error "empty destination set";
  return 0;
end;

function has_next_register(set: register_set_t; reg: register_t): boolean;
begin
  for r: register_t do
    if r > reg & (set >> r) % 2 = 1 then
      return true;
    end;
  end;
  return false;
end;

function next_register(set: register_set_t; reg: register_t): register_t;
begin
  for r: register_t do
    if r > reg & (set >> r) % 2 = 1 then
      return r;
    end;
  end;
  error "no next register";
  return 0;
end;

-- Traffic state

function fragment_open(w: warp_t): boolean;
begin
  for p: port_t do
    if sender[p].busy then
      if sender[p].warp = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function reissue_holds(w: warp_t): boolean;
begin
  for i := 0 to REISSUE_DEPTH - 1 do
    if i < reissue_count then
      if reissue_path[i].warp = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function classify(w: warp_t; mask: mask_t): kind_t;
begin
  if mask = 0 then
    return EMPTY;
  elsif !outstanding[w] then
    return STRAY;
  elsif without(mask, check[w].issued) != 0 then
    return OUTSIDE;
  elsif without(mask, check[w].unsent) = 0 then
    return LEGAL;
  else
    return DUPLICATE;
  end;
end;

-- Limit faulty fragments to one per instance and one mask for each kind that has no
-- collision to explore
function canonical(w: warp_t; mask: mask_t): boolean;
var kind: kind_t;
begin
  kind := classify(w, mask);
  switch kind
    case LEGAL:
      return true;
    case DUPLICATE:
      return !check[w].faulted;
    case OUTSIDE, STRAY:
      return !check[w].faulted & mask = ALL_LANES;
    case EMPTY:
      return !check[w].faulted;
  end;
  return false;
end;

-- Mark the data of faulty fragments so that a write that should have been dropped shows
function beat_data(kind: kind_t): data_t;
begin
  if kind = LEGAL then
    return 0;
  end;
  return 1;
end;

-- Hold the scheduler until the credits of a reset have come back, because traffic during
-- that time adds no case at this level
function credits_settled(): boolean;
begin
  for p: port_t do
    if sender[p].in_reset | credit_wire[p] != 0 | reset_credits[p] != 0 then
      return false;
    end;
  end;
  return true;
end;

function quiescent(): boolean;
begin
  if bank_in_reset | sequencer.active | drain_count != 0 | reissue_count != 0 then
    return false;
  end;
  for p: port_t do
    if sender[p].in_reset | sender[p].busy then
      return false;
    end;
    if credit_wire[p] != 0 | reset_credits[p] != 0 then
      return false;
    end;
  end;
  return true;
end;

-- Clearing of idle fields

procedure clear_slot(w: warp_t);
begin
  slot[w].state := FREE;
  undefine slot[w].expected;
  undefine slot[w].accumulated;
  undefine slot[w].written;
  undefine store[w];
end;

procedure clear_check(w: warp_t);
begin
  undefine check[w].issued;
  undefine check[w].unsent;
  undefine check[w].merged;
  undefine check[w].completed;
  undefine check[w].reg;
  undefine check[w].group;
  undefine reference[w];
end;

procedure clear_sender_fragment(p: port_t);
begin
  sender[p].busy := false;
  undefine sender[p].warp;
  undefine sender[p].mask;
  undefine sender[p].data;
end;

procedure clear_in_flight(p: port_t);
begin
  in_flight[p].active := false;
  undefine in_flight[p].slot;
  undefine in_flight[p].mask;
  undefine in_flight[p].dropped;
end;

procedure clear_sequencer();
begin
  sequencer.active := false;
  undefine sequencer.slot;
  undefine sequencer.reg;
  undefine sequencer.group;
end;

startstate "reset"
begin
  bank_in_reset := false;
  for w: warp_t do
    outstanding[w] := false;
    clear_slot(w);
    clear_check(w);
    check[w].faulted := false;
    check[w].duplicated := false;
  end;
  for p: port_t do
    sender[p].in_reset := false;
    sender[p].credits := CREDITS;
    clear_sender_fragment(p);
    credit_wire[p] := 0;
    reset_credits[p] := 0;
    clear_in_flight(p);
  end;
  drain_count := 0;
  undefine drain_queue;
  clear_sequencer();
  reissue_count := 0;
  undefine reissue_path;
end;

-- Issue from the scheduler

-- Hold a new instance while a fragment for the warp is half sent, which keeps the state
-- count down. An early re-issue needs only one mask, since the gate drops it.
ruleset w: warp_t; mask: mask_t do
  rule "issue"
    !bank_in_reset & credits_settled() &
    ((outstanding[w] & mask = ALL_LANES) | (!outstanding[w] & !fragment_open(w)))
  ==>
  begin
    -- Drop an issue for an outstanding warp or with an empty mask
    if (outstanding[w] & SEED_BUG != 6) | mask = 0 then
      return;
    end;

    assert slot[w].state = FREE "issue for a slot that is not free";
    outstanding[w] := true;
    slot[w].state := MERGING;
    slot[w].expected := mask;
    slot[w].accumulated := 0;
    for r: register_t do
      slot[w].written[r] := 0;
    end;

    clear_check(w);
    check[w].issued := mask;
    check[w].unsent := mask;
    check[w].merged := 0;
    check[w].faulted := false;
    check[w].duplicated := false;
    check[w].completed := false;
  end;
end;

-- Merge stage

function verdict(p: port_t; s: warp_t; mask: mask_t): verdict_t;
begin
  if slot[s].state != MERGING & !(SEED_BUG = 2 & slot[s].state = DRAINING) then
    return DROP_FREE;
  end;
  if (mask = 0 & SEED_BUG != 2) | without(mask, slot[s].expected) != 0 then
    return DROP_OUTSIDE;
  end;
  if intersect(mask, slot[s].accumulated) != 0 then
    return DROP_OVERLAP;
  end;
  for o: port_t do
    if o != p & in_flight[o].active & SEED_BUG != 3 then
      if !in_flight[o].dropped & in_flight[o].slot = s then
        if intersect(mask, in_flight[o].mask) != 0 then
          return DROP_OVERLAP;
        end;
      end;
    end;
  end;
  return ACCEPT;
end;

procedure merge(p: port_t; w: warp_t; beat_mask: mask_t; kind: kind_t;
                g: group_t; r: register_t; d: data_t; last: boolean);
var s: warp_t;
    mask: mask_t;
    dropped: boolean;
    outcome: verdict_t;
    lanes: mask_t;
    complete: boolean;
begin
  -- Check the first beat of a fragment
  if !in_flight[p].active then
    s := w;
    mask := beat_mask;
    outcome := verdict(p, s, mask);
    dropped := outcome != ACCEPT;

    switch kind
      case EMPTY, OUTSIDE:
        assert outcome = DROP_OUTSIDE | outcome = DROP_FREE "illegal fragment accepted";
      case STRAY:
        assert outcome = DROP_FREE "fragment for a free slot not counted as such";
      case LEGAL:
        assert outcome = ACCEPT | check[s].duplicated "legal fragment dropped";
    end;

    if outcome = ACCEPT then
      assert intersect(mask, check[s].merged) = 0 "lane merged twice in one instance";
      assert without(mask, check[s].issued) = 0 "lane merged outside the issued mask";
      check[s].merged := join(check[s].merged, mask);
    end;

    if !last then
      in_flight[p].active := true;
      in_flight[p].slot := s;
      in_flight[p].mask := mask;
      in_flight[p].dropped := dropped;
    end;
  else
    s := in_flight[p].slot;
    mask := in_flight[p].mask;
    dropped := in_flight[p].dropped;
    assert w = s & beat_mask = mask "fragment changed warp or mask between beats";
  end;

  -- Write the accepted beat to the store
  if !dropped | SEED_BUG = 5 then
    assert slot[s].state = MERGING | SEED_BUG = 2 "store write to a slot that is not merging";
    lanes := intersect(mask, group_lanes(g));
    slot[s].written[r] := join(slot[s].written[r], lanes);
    for i := 0 to LANES_PER_GROUP - 1 do
      if has_lane(lanes, group_lane(g, i)) then
        store[s][r][group_lane(g, i)] := d;
        if !dropped then
          reference[s][r][group_lane(g, i)] := d;
        end;
      end;
    end;
  end;

  -- Close the fragment and detect completion
  if last then
    clear_in_flight(p);
    if !dropped then
      slot[s].accumulated := join(slot[s].accumulated, mask);
      complete := slot[s].accumulated = slot[s].expected;
      if SEED_BUG = 4 then
        for o: port_t do
          if o != p & in_flight[o].active then
            if in_flight[o].slot = s then
              complete := false;
            end;
          end;
        end;
      end;
      if complete then
        assert !check[s].completed "warp completed twice in one instance";
        check[s].completed := true;
        for o: port_t do
          if in_flight[o].active then
            if in_flight[o].slot = s then
              assert in_flight[o].dropped "completion with an accepted fragment in flight";
            end;
          end;
        end;
        slot[s].state := DRAINING;
        assert drain_count < 2 "drain queue overflow";
        drain_queue[drain_count] := s;
        drain_count := drain_count + 1;
      end;
    end;
  end;
end;

-- Fragments from the traversal units

-- Deliver one beat through the input buffer to the merge stage and return its credit. The
-- buffer keeps the beats of a port in order, so only the order between ports is left to
-- explore, and flow control only matters across a reset.
procedure deliver(p: port_t; w: warp_t; mask: mask_t; kind: kind_t;
                  g: group_t; r: register_t; d: data_t; last: boolean);
begin
  assert sender[p].credits > 0 "beat sent without a credit";
  assert !bank_in_reset "beat sent while the bank is in reset";
  merge(p, w, mask, kind, g, r, d, last);
end;

ruleset p: port_t; w: warp_t; mask: mask_t; g: group_t; r: register_t; last: boolean do
  rule "first beat"
    !sender[p].in_reset & !sender[p].busy & sender[p].credits > 0 &
    canonical(w, mask)
  ==>
  var kind: kind_t;
  begin
    kind := classify(w, mask);
    if kind = LEGAL then
      check[w].unsent := without(check[w].unsent, mask);
    else
      check[w].faulted := true;
      if kind = DUPLICATE then
        check[w].duplicated := true;
      end;
    end;

    if !last then
      sender[p].busy := true;
      sender[p].warp := w;
      sender[p].mask := mask;
      sender[p].data := beat_data(kind);
    end;
    deliver(p, w, mask, kind, g, r, beat_data(kind), last);
  end;
end;

ruleset p: port_t; g: group_t; r: register_t do
  rule "last beat"
    !sender[p].in_reset & sender[p].busy & sender[p].credits > 0
  ==>
  var w: warp_t;
      mask: mask_t;
      d: data_t;
  begin
    w := sender[p].warp;
    mask := sender[p].mask;
    d := sender[p].data;
    clear_sender_fragment(p);
    deliver(p, w, mask, LEGAL, g, r, d, true);
  end;
end;

-- Credit returns

ruleset p: port_t do
  rule "credit arrives"
    credit_wire[p] > 0
  ==>
  begin
    credit_wire[p] := credit_wire[p] - 1;

    -- A sender in reset holds its counter at zero
    if sender[p].in_reset & SEED_BUG != 7 then
      return;
    end;
    assert sender[p].credits < CREDITS "credit beyond the input buffer depth";
    sender[p].credits := sender[p].credits + 1;
  end;
end;

ruleset p: port_t do
  rule "post-reset credit"
    !bank_in_reset & reset_credits[p] > 0
  ==>
  begin
    reset_credits[p] := reset_credits[p] - 1;
    credit_wire[p] := credit_wire[p] + 1;
  end;
end;

-- Drain and reissue

rule "grant"
  !bank_in_reset & !sequencer.active & drain_count > 0
==>
var s: warp_t;
begin
  s := drain_queue[0];
  if drain_count = 2 then
    drain_queue[0] := drain_queue[1];
  else
    undefine drain_queue[0];
  end;
  undefine drain_queue[1];
  drain_count := drain_count - 1;

  assert slot[s].state = DRAINING "grant for a slot that is not draining";
  sequencer.active := true;
  sequencer.slot := s;
  sequencer.reg := first_register(destination(s));
  sequencer.group := 0;
end;

rule "read beat"
  !bank_in_reset & sequencer.active & reissue_count < REISSUE_DEPTH
==>
var s: warp_t;
    set: register_set_t;
    lane_mask: mask_t;
    lane: lane_t;
begin
  s := sequencer.slot;
  assert slot[s].state = DRAINING "store read for a slot that is not draining";
  set := destination(s);

  -- Take the lane mask from the lanes written since the issue
  if SEED_BUG = 1 then
    lane_mask := intersect(slot[s].expected, group_lanes(sequencer.group));
  else
    lane_mask := intersect(slot[s].written[sequencer.reg], group_lanes(sequencer.group));
  end;

  alias b: reissue_path[reissue_count] do
    b.warp := s;
    b.reg := sequencer.reg;
    b.group := sequencer.group;
    b.lane_mask := lane_mask;
    for i := 0 to LANES_PER_GROUP - 1 do
      lane := group_lane(sequencer.group, i);
      if has_lane(lane_mask, lane) then
        assert !isundefined(store[s][sequencer.reg][lane]) "stale lane reissued";
        b.data[lane] := store[s][sequencer.reg][lane];
      else
        b.data[lane] := 0;
      end;
    end;
    b.last := false;

    -- Step register-major through the destination set
    if sequencer.group < GROUPS - 1 then
      sequencer.group := sequencer.group + 1;
    elsif has_next_register(set, sequencer.reg) then
      sequencer.reg := next_register(set, sequencer.reg);
      sequencer.group := 0;
    else
      b.last := true;
      clear_slot(s);
      clear_sequencer();
    end;
  end;

  -- Unused lanes of the beat carry no state
  for other: lane_t do
    if !has_lane(group_lanes(reissue_path[reissue_count].group), other) then
      undefine reissue_path[reissue_count].data[other];
    end;
  end;
  reissue_count := reissue_count + 1;
end;

rule "reissue transfer"
  reissue_count > 0
==>
var b: reissue_beat_t;
    w: warp_t;
    set: register_set_t;
    expected_reg: register_t;
    expected_group: group_t;
    final: boolean;
    lane: lane_t;
begin
  b := reissue_path[0];
  for i := 0 to REISSUE_DEPTH - 1 do
    if i + 1 < reissue_count then
      reissue_path[i] := reissue_path[i + 1];
    end;
  end;
  undefine reissue_path[reissue_count - 1];
  reissue_count := reissue_count - 1;

  w := b.warp;
  assert outstanding[w] "reissue beat for a warp that is not outstanding";
  for other: warp_t do
    if other != w then
      assert isundefined(check[other].reg) "reissue beats of two warps interleaved";
    end;
  end;

  -- Check order against the reference destination set
  set := reference_destination(w);
  if isundefined(check[w].reg) then
    expected_reg := first_register(set);
    expected_group := 0;
  elsif check[w].group < GROUPS - 1 then
    expected_reg := check[w].reg;
    expected_group := check[w].group + 1;
  else
    assert has_next_register(set, check[w].reg) "reissue beat after the last register";
    expected_reg := next_register(set, check[w].reg);
    expected_group := 0;
  end;
  assert b.reg = expected_reg & b.group = expected_group "reissue beat out of order";
  final := expected_group = GROUPS - 1 & !has_next_register(set, expected_reg);
  assert b.last = final "warp-ready on the wrong beat";

  -- Check lane mask and data against the last accepted write
  for i := 0 to LANES_PER_GROUP - 1 do
    lane := group_lane(b.group, i);
    if isundefined(reference[w][b.reg][lane]) then
      assert !has_lane(b.lane_mask, lane) "lane not written in this instance reissued";
    else
      assert has_lane(b.lane_mask, lane) "written lane missing from the reissue mask";
      assert b.data[lane] = reference[w][b.reg][lane] "reissued data differs from the last write";
    end;
  end;

  check[w].reg := expected_reg;
  check[w].group := expected_group;

  -- Warp-ready frees the outstanding bit
  if b.last then
    assert check[w].completed "warp-ready before completion";
    outstanding[w] := false;
    clear_check(w);
  end;
end;

-- Core reset

rule "core reset"
  !bank_in_reset
==>
begin
  bank_in_reset := true;
  for w: warp_t do
    outstanding[w] := false;
    clear_slot(w);
    clear_check(w);
    check[w].faulted := false;
    check[w].duplicated := false;
  end;
  for p: port_t do
    sender[p].in_reset := true;
    if SEED_BUG != 7 then
      sender[p].credits := 0;
    end;
    clear_sender_fragment(p);
    reset_credits[p] := 0;
    clear_in_flight(p);
  end;
  drain_count := 0;
  undefine drain_queue;
  clear_sequencer();
  reissue_count := 0;
  undefine reissue_path;
end;

ruleset p: port_t do
  -- The reset outlasts the credit path, so every pulse sent before it has reached the sender
  rule "sender leaves reset"
    sender[p].in_reset & (credit_wire[p] = 0 | SEED_BUG = 10)
  ==>
  begin
    sender[p].in_reset := false;
  end;
end;

rule "bank leaves reset"
  bank_in_reset &
  (SEED_BUG = 8 | forall p: port_t do !sender[p].in_reset end)
==>
begin
  bank_in_reset := false;
  for p: port_t do
    reset_credits[p] := CREDITS;
  end;
end;

-- Properties

invariant "credits within the input buffer depth"
  forall p: port_t do
    sender[p].credits + credit_wire[p] + reset_credits[p] <= CREDITS
  end;

invariant "credits consistent out of reset"
  forall p: port_t do
    (bank_in_reset | sender[p].in_reset) |
    sender[p].credits + credit_wire[p] + reset_credits[p] = CREDITS
  end;

invariant "a busy slot belongs to an outstanding warp"
  forall w: warp_t do
    slot[w].state = FREE | outstanding[w]
  end;

invariant "an outstanding warp has a slot or beats on the reissue port"
  forall w: warp_t do
    !outstanding[w] | slot[w].state != FREE | reissue_holds(w)
  end;

invariant "draining slots are queued or being read, once"
  forall w: warp_t do
    (slot[w].state = DRAINING) =
    ((exists i: 0..1 do i < drain_count & drain_queue[i] = w end) |
     (sequencer.active & sequencer.slot = w))
  end
  &
  (drain_count < 2 | drain_queue[0] != drain_queue[1]);

invariant "no warp hangs once all its fragments have arrived"
  !quiescent() |
  forall w: warp_t do
    !outstanding[w] | check[w].unsent != 0 | check[w].duplicated
  end;

liveness "traffic can always drain"
  quiescent();
