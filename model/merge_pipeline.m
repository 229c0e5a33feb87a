-- Merge and drain pipeline, cycle by cycle

const
  LANES_PER_GROUP: 1;
  GROUPS: 2;
  LANES: LANES_PER_GROUP * GROUPS;
  REGISTERS: 2;
  ALL_LANES: (1 << LANES) - 1;
  READS: REGISTERS * GROUPS;

  -- Input buffer entries per port, which is also the credit count
  CREDITS: 2;

  -- Skid entries at which reissue_stall is raised, and skid depth
  STALL_LEVEL: 2;
  SKID_DEPTH: 5;

  -- Least cycles of core reset, and latest sender release after the top's
  RESET_CYCLES: 2;
  SENDER_RELEASE_LAG: 2;

  -- Configuration: core reset events, reissue_ready low, fragments on both ports at once
  RESET_EVENTS: true;
  READY_LOW: true;
  BOTH_PORTS: true;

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
  verdict_t: enum { ACCEPT, DROP_FREE, DROP_OUTSIDE, DROP_OVERLAP };
  phase_t: enum { DRIVE_ISSUE, DRIVE_PORTS };
  reset_action_t: enum { NO_CHANGE, RESET_ASSERT, RESET_RELEASE };

  lane_data_t: array[lane_t] of data_t;
  written_t: array[register_t] of mask_t;

  beat_t: record
    warp: warp_t;
    mask: mask_t;
    group: group_t;
    reg: register_t;
    last: boolean;
    data: data_t;
    repeat: boolean;
    instance: 0..1;
  end;

  beat_register_t: record
    valid: boolean;
    beat: beat_t;
  end;

  drive_t: record
    chosen: boolean;
    valid: boolean;
    beat: beat_t;
  end;

  issue_t: record
    valid: boolean;
    warp: warp_t;
    mask: mask_t;
  end;

  sender_t: record
    credits: credit_t;
    busy: boolean;
    warp: warp_t;
    mask: mask_t;
    reg: register_t;
  end;

  fifo_t: record
    count: 0..CREDITS;
    beat: array[0..CREDITS - 1] of beat_t;
  end;

  merge_input_t: record
    valid: boolean;
    port: port_t;
    beat: beat_t;
  end;

  slot_t: record
    state: slot_state_t;
    expected: mask_t;
    accumulated: mask_t;
    written: written_t;
    instance: 0..1;
  end;

  in_flight_t: record
    active: boolean;
    slot: warp_t;
    mask: mask_t;
    dropped: boolean;
  end;

  store_write_t: record
    valid: boolean;
    slot: warp_t;
    reg: register_t;
    lanes: mask_t;
    data: data_t;
  end;

  sequencer_t: record
    active: boolean;
    slot: warp_t;
    reg: register_t;
    group: group_t;
  end;

  read_t: record
    valid: boolean;
    warp: warp_t;
    reg: register_t;
    group: group_t;
    lane_mask: mask_t;
    last: boolean;
    data: lane_data_t;
  end;

  port_beat_t: record
    valid: boolean;
    last: boolean;
    warp: warp_t;
  end;

  position_t: record
    reg: register_t;
    group: group_t;
  end;

var
  phase: phase_t;

  -- Inputs driven in this cycle
  edge_ready: boolean;
  edge_action: reset_action_t;
  edge_release: boolean;
  issue_drive: issue_t;
  port_drive: array[port_t] of drive_t;

  -- Scheduler and traversal units
  scheduled: array[warp_t] of boolean;
  general: array[warp_t] of boolean;
  instance: array[warp_t] of 0..1;
  repeated: array[warp_t] of boolean;
  unsent: array[warp_t] of mask_t;
  sender: array[port_t] of sender_t;
  senders_in_reset: boolean;
  sender_lag: 0..SENDER_RELEASE_LAG + 1;

  -- Top
  top_reset: boolean;
  reset_length: 0..RESET_CYCLES;
  issue_ready: boolean;
  gate: issue_t;
  outstanding: array[warp_t] of boolean;
  input_register: array[port_t] of beat_register_t;
  grant: boolean;
  reads_left: 0..READS;
  stall: boolean;
  out_register: port_beat_t;
  skid_count: 0..SKID_DEPTH;
  skid: array[0..SKID_DEPTH - 1] of port_beat_t;

  -- Bank
  bank_reset: boolean;
  fifo: array[port_t] of fifo_t;
  credit: array[port_t] of boolean;
  owed_credits: array[port_t] of credit_t;
  priority: port_t;
  merge_input: merge_input_t;
  slot: array[warp_t] of slot_t;
  in_flight: array[port_t] of in_flight_t;
  store_write: store_write_t;
  store: array[warp_t] of array[register_t] of lane_data_t;
  drain_count: 0..2;
  drain_queue: array[0..1] of warp_t;
  request: boolean;
  length: register_t;
  sequencer: sequencer_t;
  read_address: read_t;
  read_data: port_beat_t;
  bank_output: port_beat_t;

  -- Reference of the reissue port
  reference: array[warp_t] of array[register_t] of lane_data_t;
  position: array[warp_t] of position_t;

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

-- Destination sets

function set_of(written: written_t): register_set_t;
var result: register_set_t;
begin
  result := 0;
  for r: register_t do
    if written[r] != 0 then
      result := result + (1 << r);
    end;
  end;

  -- Drain an empty set as register 0 so that warp-ready still has a beat to travel with
  if result = 0 then
    result := 1;
  end;
  return result;
end;

function set_size(set: register_set_t): 1..REGISTERS;
var result: 0..REGISTERS;
begin
  result := 0;
  for r: register_t do
    if (set >> r) % 2 = 1 then
      result := result + 1;
    end;
  end;
  return result;
end;

function reference_set(w: warp_t): register_set_t;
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

-- Clearing of idle fields

procedure clear_read(var stage: read_t);
begin
  stage.valid := false;
  undefine stage.warp;
  undefine stage.reg;
  undefine stage.group;
  undefine stage.lane_mask;
  undefine stage.last;
  undefine stage.data;
end;

procedure clear_port_beat(var stage: port_beat_t);
begin
  stage.valid := false;
  undefine stage.last;
  undefine stage.warp;
end;

procedure clear_sender(p: port_t);
begin
  sender[p].busy := false;
  undefine sender[p].warp;
  undefine sender[p].mask;
  undefine sender[p].reg;
end;

procedure clear_in_flight(p: port_t);
begin
  in_flight[p].active := false;
  undefine in_flight[p].slot;
  undefine in_flight[p].mask;
  undefine in_flight[p].dropped;
end;

procedure clear_store_write();
begin
  store_write.valid := false;
  undefine store_write.slot;
  undefine store_write.reg;
  undefine store_write.lanes;
  undefine store_write.data;
end;

procedure clear_sequencer();
begin
  sequencer.active := false;
  undefine sequencer.slot;
  undefine sequencer.reg;
  undefine sequencer.group;
end;

procedure clear_merge_input();
begin
  merge_input.valid := false;
  undefine merge_input.port;
  undefine merge_input.beat;
end;

procedure clear_drives();
begin
  undefine edge_ready;
  undefine edge_action;
  undefine edge_release;
  issue_drive.valid := false;
  undefine issue_drive.warp;
  undefine issue_drive.mask;
  for p: port_t do
    port_drive[p].chosen := false;
    port_drive[p].valid := false;
    undefine port_drive[p].beat;
  end;
end;

procedure reset_environment();
var kept: array[port_t] of credit_t;
begin
  for p: port_t do
    if SEED_BUG = 7 & !isundefined(sender[p].credits) then
      kept[p] := sender[p].credits;
    else
      kept[p] := 0;
    end;
  end;
  for w: warp_t do
    scheduled[w] := false;
    undefine general[w];
    repeated[w] := false;
    if SEED_BUG = 8 then
      instance[w] := 0;
    else
      undefine instance[w];
    end;
    undefine unsent[w];
    undefine reference[w];
    undefine position[w];
  end;
  for p: port_t do
    sender[p].credits := 0;
    if SEED_BUG = 7 then
      sender[p].credits := kept[p];
    end;
    clear_sender(p);
  end;
end;

procedure reset_top();
begin
  issue_ready := false;
  gate.valid := false;
  undefine gate.warp;
  undefine gate.mask;
  for w: warp_t do
    outstanding[w] := false;
  end;
  for p: port_t do
    input_register[p].valid := false;
    undefine input_register[p].beat;
  end;
  grant := false;
  reads_left := 0;
  stall := false;
  clear_port_beat(out_register);
  skid_count := 0;
  undefine skid;
end;

procedure reset_bank();
begin
  for p: port_t do
    fifo[p].count := 0;
    undefine fifo[p].beat;
    credit[p] := false;
    owed_credits[p] := CREDITS;
    clear_in_flight(p);
  end;
  clear_merge_input();
  for w: warp_t do
    slot[w].state := FREE;
    undefine slot[w].expected;
    undefine slot[w].accumulated;
    undefine slot[w].written;
    undefine slot[w].instance;
    undefine store[w];
  end;
  clear_store_write();
  drain_count := 0;
  undefine drain_queue;
  request := false;
  undefine length;
  clear_sequencer();
  clear_read(read_address);
  clear_port_beat(read_data);
  clear_port_beat(bank_output);
end;

startstate "after reset"
begin
  phase := DRIVE_ISSUE;
  clear_drives();
  reset_environment();
  for p: port_t do
    sender[p].credits := CREDITS;
  end;
  senders_in_reset := false;
  sender_lag := 0;
  top_reset := false;
  reset_length := 0;
  reset_top();
  issue_ready := true;
  bank_reset := false;
  reset_bank();
  for p: port_t do
    owed_credits[p] := 0;
    priority := p;
  end;
end;

-- Inputs of a cycle: reissue_ready, the reset pins and the issue

function edge_allowed(ready: boolean; action: reset_action_t; release_senders: boolean): boolean;
begin
  return
    (RESET_EVENTS | action = NO_CHANGE) & (READY_LOW | ready) &
    (action != RESET_ASSERT | (!top_reset & !bank_reset & !senders_in_reset)) &
    (action != RESET_RELEASE | (top_reset & reset_length = RESET_CYCLES)) &
    (!release_senders | (senders_in_reset & (action = RESET_RELEASE | !top_reset))) &
    (release_senders | !senders_in_reset | top_reset |
     sender_lag < SENDER_RELEASE_LAG + (SEED_BUG = 6 ? 1 : 0));
end;

procedure start_cycle(ready: boolean; action: reset_action_t; release_senders: boolean);
begin
  edge_ready := ready;
  edge_action := action;
  edge_release := release_senders;
  phase := DRIVE_PORTS;
end;

ruleset ready: boolean; action: reset_action_t; release_senders: boolean do
  rule "no issue"
    phase = DRIVE_ISSUE & edge_allowed(ready, action, release_senders)
  ==>
  begin
    start_cycle(ready, action, release_senders);
  end;
end;

-- Let one warp at a time take any fragments, and give the other a single one-beat fragment
-- for all its lanes, which is enough to queue a second warp behind the first
ruleset ready: boolean; action: reset_action_t; release_senders: boolean;
        w: warp_t; mask: mask_t; any_fragments: boolean do
  rule "issue"
    phase = DRIVE_ISSUE & edge_allowed(ready, action, release_senders) &
    issue_ready & !scheduled[w] & mask != 0 &
    (any_fragments | mask = ALL_LANES) &
    (!any_fragments | forall o: warp_t do o = w | !scheduled[o] | !general[o] end)
  ==>
  begin
    general[w] := any_fragments;
    issue_drive.valid := true;
    issue_drive.warp := w;
    issue_drive.mask := mask;
    scheduled[w] := true;
    unsent[w] := mask;
    repeated[w] := false;
    if SEED_BUG = 8 then
      instance[w] := 1 - instance[w];
    end;
    undefine reference[w];
    start_cycle(ready, action, release_senders);
  end;
end;

-- Merge stage

function verdict(p: port_t; s: warp_t; mask: mask_t): verdict_t;
begin
  if slot[s].state != MERGING then
    return DROP_FREE;
  end;
  if mask = 0 | without(mask, slot[s].expected) != 0 then
    return DROP_OUTSIDE;
  end;
  if intersect(mask, slot[s].accumulated) != 0 then
    return DROP_OVERLAP;
  end;
  for o: port_t do
    if o != p & in_flight[o].active then
      if !in_flight[o].dropped & in_flight[o].slot = s then
        if intersect(mask, in_flight[o].mask) != 0 then
          return DROP_OVERLAP;
        end;
      end;
    end;
  end;
  return ACCEPT;
end;

procedure merge_stage();
var p: port_t;
    b: beat_t;
    s: warp_t;
    mask: mask_t;
    dropped: boolean;
    lanes: mask_t;
begin
  clear_store_write();
  if !merge_input.valid then
    return;
  end;
  p := merge_input.port;
  b := merge_input.beat;

  -- Check the first beat of a fragment
  if !in_flight[p].active then
    s := b.warp;
    mask := b.mask;
    dropped := verdict(p, s, mask) != ACCEPT;
    -- The scheduler and traversal units are already in reset in the bank's extra cycle
    if !top_reset then
      assert !dropped | b.repeat | repeated[s] "legal fragment dropped";
    end;
    if !dropped & SEED_BUG = 8 & !top_reset then
      assert b.instance = slot[s].instance "fragment of an earlier instance merged";
    end;
    if !b.last then
      in_flight[p].active := true;
      in_flight[p].slot := s;
      in_flight[p].mask := mask;
      in_flight[p].dropped := dropped;
    end;
  else
    s := in_flight[p].slot;
    mask := in_flight[p].mask;
    dropped := in_flight[p].dropped;
    assert b.warp = s & b.mask = mask "fragment changed warp or mask between beats";
  end;

  if dropped then
    if b.last then
      clear_in_flight(p);
    end;
    return;
  end;

  -- Register the store write and record the written lanes
  assert slot[s].state = MERGING "store write to a slot that is not merging";
  lanes := intersect(mask, group_lanes(b.group));
  slot[s].written[b.reg] := join(slot[s].written[b.reg], lanes);
  if lanes != 0 then
    store_write.valid := true;
    store_write.slot := s;
    store_write.reg := b.reg;
    store_write.lanes := lanes;
    store_write.data := b.data;
    for i := 0 to LANES_PER_GROUP - 1 do
      if has_lane(lanes, group_lane(b.group, i)) & !top_reset then
        reference[s][b.reg][group_lane(b.group, i)] := b.data;
      end;
    end;
  end;

  -- Close the fragment and detect completion
  if b.last then
    clear_in_flight(p);
    slot[s].accumulated := join(slot[s].accumulated, mask);
    if slot[s].accumulated = slot[s].expected then
      slot[s].state := DRAINING;
      assert drain_count < 2 "drain queue overflow";
      drain_queue[drain_count] := s;
      drain_count := drain_count + 1;
    end;
  end;
end;

-- Read sequencer

procedure issue_read(s: warp_t; reg: register_t; group: group_t; set: register_set_t);
var lane_mask: mask_t;
begin
  lane_mask := intersect(slot[s].written[reg], group_lanes(group));
  read_address.valid := true;
  read_address.warp := s;
  read_address.reg := reg;
  read_address.group := group;
  read_address.lane_mask := lane_mask;
  undefine read_address.data;
  if !top_reset then
    assert reads_left > 0 "bank reads beyond the arbiter count";
  end;

  -- Step register-major through the destination set
  if group < GROUPS - 1 then
    read_address.last := false;
    sequencer.active := true;
    sequencer.slot := s;
    sequencer.reg := reg;
    sequencer.group := group + 1;
  elsif has_next_register(set, reg) then
    read_address.last := false;
    sequencer.active := true;
    sequencer.slot := s;
    sequencer.reg := next_register(set, reg);
    sequencer.group := 0;
  else
    read_address.last := true;
    if !top_reset then
      assert reads_left = 1 "arbiter count differs from the bank";
    end;
    clear_sequencer();
    slot[s].state := FREE;
    undefine slot[s].expected;
    undefine slot[s].accumulated;
    if SEED_BUG != 2 then
      undefine slot[s].written;
    end;
    undefine slot[s].instance;
  end;
end;

-- Take one read per cycle without stall, starting in the cycle the grant is seen
procedure read_stage(stalled: boolean; granted: boolean);
var s: warp_t;
begin
  clear_read(read_address);

  if granted then
    assert !sequencer.active "grant while a warp is still being read";
    assert drain_count > 0 "grant with an empty drain queue";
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
    sequencer.reg := first_register(set_of(slot[s].written));
    sequencer.group := 0;
  end;

  if sequencer.active & (!stalled | SEED_BUG = 4) then
    s := sequencer.slot;
    issue_read(s, sequencer.reg, sequencer.group, set_of(slot[s].written));
  end;
end;

-- Reissue port reference

procedure check_reissue(b: read_t);
var w: warp_t;
    set: register_set_t;
    reg: register_t;
    group: group_t;
    lane: lane_t;
begin
  w := b.warp;
  assert outstanding[w] "reissue beat for a warp that is not outstanding";
  for other: warp_t do
    if other != w then
      assert isundefined(position[other].reg) "reissue beats of two warps interleaved";
    end;
  end;

  set := reference_set(w);
  if isundefined(position[w].reg) then
    reg := first_register(set);
    group := 0;
  elsif position[w].group < GROUPS - 1 then
    reg := position[w].reg;
    group := position[w].group + 1;
  else
    assert has_next_register(set, position[w].reg) "reissue beat after the last register";
    reg := next_register(set, position[w].reg);
    group := 0;
  end;
  assert b.reg = reg & b.group = group "reissue beat out of order";
  assert b.last = (group = GROUPS - 1 & !has_next_register(set, reg)) "warp-ready on the wrong beat";

  for i := 0 to LANES_PER_GROUP - 1 do
    lane := group_lane(group, i);
    if isundefined(reference[w][reg][lane]) then
      assert !has_lane(b.lane_mask, lane) "lane not written in this instance reissued";
    else
      assert has_lane(b.lane_mask, lane) "written lane missing from the reissue mask";
      assert b.data[lane] = reference[w][reg][lane] "reissued data differs from the last write";
    end;
  end;

  if b.last then
    undefine position[w];
  else
    position[w].reg := reg;
    position[w].group := group;
  end;
end;

-- Macro read, which returns the old data when a write to the same word takes the same edge.
-- The beat is checked here because the stages after it only delay it.
procedure macro_read();
var beat: read_t;
    lane: lane_t;
begin
  clear_port_beat(read_data);
  if !read_address.valid then
    return;
  end;
  beat := read_address;
  for i := 0 to LANES_PER_GROUP - 1 do
    lane := group_lane(beat.group, i);
    if has_lane(beat.lane_mask, lane) then
      assert !isundefined(store[beat.warp][beat.reg][lane]) "stale lane reissued";
      beat.data[lane] := store[beat.warp][beat.reg][lane];
    end;
  end;
  if !top_reset then
    check_reissue(beat);
  end;

  read_data.valid := true;
  read_data.last := beat.last;
  if beat.last then
    read_data.warp := beat.warp;
  end;
end;

procedure macro_write();
var lane: lane_t;
begin
  if !store_write.valid then
    return;
  end;
  for lane: lane_t do
    if has_lane(store_write.lanes, lane) then
      store[store_write.slot][store_write.reg][lane] := store_write.data;
    end;
  end;
end;

-- Reissue output register and skid buffer

procedure push_skid(w: warp_t; last: boolean);
begin
  assert skid_count < SKID_DEPTH - (SEED_BUG = 5 ? 1 : 0) "skid buffer overflow, beat lost";
  skid[skid_count].valid := true;
  skid[skid_count].last := last;
  if last then
    skid[skid_count].warp := w;
  else
    undefine skid[skid_count].warp;
  end;
  skid_count := skid_count + 1;
end;

procedure reissue_port(ready: boolean);
var incoming: boolean;
    w: warp_t;
begin
  -- Transfer the beat on the port; warp-ready frees the outstanding bit
  if out_register.valid & ready then
    if out_register.last then
      w := out_register.warp;
      outstanding[w] := false;
      scheduled[w] := false;
      undefine general[w];
      undefine unsent[w];
      undefine reference[w];
    end;
    clear_port_beat(out_register);
  end;

  incoming := bank_output.valid;
  if !out_register.valid then
    if skid_count > 0 then
      out_register := skid[0];
      for i := 0 to SKID_DEPTH - 1 do
        if i + 1 < skid_count then
          skid[i] := skid[i + 1];
        end;
      end;
      undefine skid[skid_count - 1];
      skid_count := skid_count - 1;
      if incoming then
        push_skid(bank_output.warp, bank_output.last);
      end;
    elsif incoming then
      out_register.valid := true;
      out_register.last := bank_output.last;
      if bank_output.last then
        out_register.warp := bank_output.warp;
      end;
    end;
  elsif incoming then
    push_skid(bank_output.warp, bank_output.last);
  end;
end;

-- Clock edge

procedure clock_edge();
var ready: boolean;
    action: reset_action_t;
    release_senders: boolean;
    stalled: boolean;
    granted: boolean;
    accept_issue: boolean;
    read_now: boolean;
    top_in_reset: boolean;
    freed: array[port_t] of boolean;
    winner: port_t;
    has_winner: boolean;
    candidate: array[port_t] of boolean;
    head: beat_t;
    s: warp_t;
    bypassed: boolean;
begin
  ready := edge_ready;
  action := edge_action;
  release_senders := edge_release;
  stalled := stall;
  granted := grant;
  top_in_reset := top_reset | action = RESET_ASSERT;

  -- Check the captured issue against the outstanding bits of this cycle
  accept_issue := false;
  if gate.valid then
    accept_issue := !outstanding[gate.warp] & gate.mask != 0;
  end;

  -- Reissue path, from the port back to the read address
  reissue_port(ready);
  bank_output := read_data;
  macro_read();
  macro_write();
  read_stage(stalled, granted);
  stall := skid_count >= STALL_LEVEL;

  -- Top arbiter: grant the next warp so that its first read follows the last one
  read_now := !stalled & reads_left > 0;
  if request & !granted & reads_left - (read_now ? 1 : 0) = 0 then
    grant := true;
    reads_left := GROUPS * (length + 1);
  else
    grant := false;
    if read_now then
      reads_left := reads_left - 1;
    end;
  end;

  -- Merge stage
  merge_stage();

  -- Input stage: round-robin between the ports, bypassing an empty buffer
  has_winner := false;
  for p: port_t do
    candidate[p] := fifo[p].count > 0 | input_register[p].valid;
    freed[p] := false;
  end;
  bypassed := false;
  for p: port_t do
    if candidate[p] & (!has_winner) then
      if p = priority | !(exists o: port_t do o != p & candidate[o] end) then
        winner := p;
        has_winner := true;
      end;
    end;
  end;
  clear_merge_input();
  if has_winner then
    merge_input.valid := true;
    merge_input.port := winner;
    freed[winner] := true;
    for o: port_t do
      if o != winner then
        priority := o;
      end;
    end;
  end;
  for p: port_t do
    if SEED_BUG = 1 & fifo[p].count > 0 & freed[p] & input_register[p].valid & !bypassed then
      merge_input.beat := input_register[p].beat;
      bypassed := true;
    elsif fifo[p].count > 0 then
      if freed[p] then
        head := fifo[p].beat[0];
        merge_input.beat := head;
        for i := 0 to CREDITS - 1 do
          if i + 1 < fifo[p].count then
            fifo[p].beat[i] := fifo[p].beat[i + 1];
          end;
        end;
        undefine fifo[p].beat[fifo[p].count - 1];
        fifo[p].count := fifo[p].count - 1;
      end;
      if input_register[p].valid then
        assert fifo[p].count < CREDITS "input buffer overflow, beat lost";
        fifo[p].beat[fifo[p].count] := input_register[p].beat;
        fifo[p].count := fifo[p].count + 1;
      end;
    elsif input_register[p].valid then
      if freed[p] then
        merge_input.beat := input_register[p].beat;
      else
        fifo[p].beat[0] := input_register[p].beat;
        fifo[p].count := 1;
      end;
    end;
  end;

  -- Credits: pulse once a cycle while credits are owed. The credits of a reset are owed
  -- from the bank's reset, and with four or more of them the first returned beat frees an
  -- entry before they have all been sent.
  for p: port_t do
    if !senders_in_reset | SEED_BUG = 7 then
      if credit[p] then
        assert sender[p].credits < CREDITS "credit beyond the input buffer depth";
        sender[p].credits := sender[p].credits + 1;
      end;
    end;
    if bank_reset then
      credit[p] := false;
    elsif SEED_BUG = 9 then
      assert !(owed_credits[p] > 0 & freed[p]) "credit pulse lost to a post-reset credit";
      credit[p] := owed_credits[p] > 0 | freed[p];
      if owed_credits[p] > 0 then
        owed_credits[p] := owed_credits[p] - 1;
      end;
    else
      credit[p] := owed_credits[p] > 0 | freed[p];
      if owed_credits[p] > 0 & !freed[p] then
        owed_credits[p] := owed_credits[p] - 1;
      end;
    end;
  end;

  -- Drain request and length, from the table as updated at this edge
  request := drain_count > 0;
  if drain_count > 0 then
    s := drain_queue[0];
    if SEED_BUG = 3 then
      length := REGISTERS - 1;
    else
      length := set_size(set_of(slot[s].written)) - 1;
    end;
  else
    undefine length;
  end;

  -- Issue gate: the bank writes the slot one edge after the transfer
  if accept_issue then
    s := gate.warp;
    assert slot[s].state = FREE "issue for a slot that is not free";
    assert !(read_address.valid & read_address.warp = s) &
           !(read_data.valid & read_data.last & read_data.warp = s)
           "issue for a slot with reads in flight";
    outstanding[s] := true;
    slot[s].state := MERGING;
    slot[s].expected := gate.mask;
    slot[s].accumulated := 0;
    for r: register_t do
      if SEED_BUG != 2 | isundefined(slot[s].written[r]) then
        slot[s].written[r] := 0;
      end;
    end;
    if SEED_BUG = 8 then
      slot[s].instance := instance[s];
    end;
    undefine store[s];
  end;
  gate := issue_drive;

  -- Top input registers
  for p: port_t do
    input_register[p].valid := port_drive[p].valid;
    if port_drive[p].valid then
      input_register[p].beat := port_drive[p].beat;
    else
      undefine input_register[p].beat;
    end;
  end;

  -- Core reset: the top clears at once, the bank one register later
  if bank_reset then
    reset_bank();
  end;
  if top_in_reset then
    reset_top();
  end;
  if release_senders then
    senders_in_reset := false;
    sender_lag := 0;
  elsif senders_in_reset & (action = RESET_RELEASE | !top_reset) then
    sender_lag := sender_lag + 1;
  end;
  if action = RESET_ASSERT then
    senders_in_reset := true;
    reset_environment();
  end;
  if senders_in_reset & SEED_BUG != 7 then
    for p: port_t do
      sender[p].credits := 0;
      clear_sender(p);
    end;
  end;
  bank_reset := top_in_reset;
  top_reset := top_in_reset & action != RESET_RELEASE;
  if top_reset then
    if reset_length < RESET_CYCLES then
      reset_length := reset_length + 1;
    end;
  else
    reset_length := 0;
  end;
  issue_ready := !top_reset & !bank_reset;

  clear_drives();
  phase := DRIVE_ISSUE;
end;

-- Traversal units

function ports_chosen(): boolean;
begin
  return forall p: port_t do port_drive[p].chosen end;
end;

procedure drive_beat(p: port_t; w: warp_t; mask: mask_t; g: group_t; r: register_t;
                     last: boolean; d: data_t; repeat: boolean);
begin
  port_drive[p].chosen := true;
  port_drive[p].valid := true;
  port_drive[p].beat.warp := w;
  port_drive[p].beat.mask := mask;
  port_drive[p].beat.group := g;
  port_drive[p].beat.reg := r;
  port_drive[p].beat.last := last;
  port_drive[p].beat.data := d;
  port_drive[p].beat.repeat := repeat;
  if SEED_BUG = 8 then
    port_drive[p].beat.instance := instance[w];
  else
    undefine port_drive[p].beat.instance;
  end;
  sender[p].credits := sender[p].credits - 1;
  if ports_chosen() then
    clock_edge();
  end;
end;

ruleset p: port_t do
  rule "port idle"
    phase = DRIVE_PORTS & !port_drive[p].chosen
  ==>
  begin
    port_drive[p].chosen := true;
    if ports_chosen() then
      clock_edge();
    end;
  end;
end;

-- Give each fragment one result register, and its beats the lane groups of its mask in
-- order, so that the beat pattern depends on the mask, the register and the length only
function first_group(mask: mask_t): group_t;
begin
  for g: group_t do
    if intersect(mask, group_lanes(g)) != 0 then
      return g;
    end;
  end;
  return 0;
end;

function last_group(mask: mask_t): group_t;
var result: group_t;
begin
  result := 0;
  for g: group_t do
    if intersect(mask, group_lanes(g)) != 0 then
      result := g;
    end;
  end;
  return result;
end;

-- Send fragments only for a warp whose issue has already been transferred
ruleset p: port_t; w: warp_t; mask: mask_t; r: register_t; last: boolean do
  rule "first beat"
    phase = DRIVE_PORTS & !port_drive[p].chosen & !senders_in_reset &
    !sender[p].busy & sender[p].credits > 0 &
    scheduled[w] & !(issue_drive.valid & issue_drive.warp = w) &
    mask != 0 & without(mask, unsent[w]) = 0 &
    (general[w] | (last & mask = ALL_LANES & r = 0)) &
    (BOTH_PORTS | forall o: port_t do o = p | (!sender[o].busy & !port_drive[o].valid) end)
  ==>
  begin
    unsent[w] := without(unsent[w], mask);
    if !last then
      sender[p].busy := true;
      sender[p].warp := w;
      sender[p].mask := mask;
      sender[p].reg := r;
    end;
    drive_beat(p, w, mask, first_group(mask), r, last, 0, false);
  end;
end;

ruleset p: port_t do
  rule "second beat"
    phase = DRIVE_PORTS & !port_drive[p].chosen & !senders_in_reset &
    sender[p].busy & sender[p].credits > 0
  ==>
  var w: warp_t;
      mask: mask_t;
      r: register_t;
  begin
    w := sender[p].warp;
    mask := sender[p].mask;
    r := sender[p].reg;
    clear_sender(p);
    drive_beat(p, w, mask, last_group(mask), r, true, 1, false);
  end;
end;

-- Repeat a lane already returned, as a faulty traversal unit might
ruleset p: port_t; w: warp_t; lane: lane_t; g: group_t; r: register_t do
  rule "repeated beat"
    SEED_BUG = 8 &
    phase = DRIVE_PORTS & !port_drive[p].chosen & !senders_in_reset &
    !sender[p].busy & sender[p].credits > 0 &
    scheduled[w] & !(issue_drive.valid & issue_drive.warp = w) &
    unsent[w] = 0 & !repeated[w]
  ==>
  begin
    repeated[w] := true;
    drive_beat(p, w, 1 << lane, g, r, true, 1, true);
  end;
end;

-- Properties

invariant "credits consistent out of reset"
  phase != DRIVE_ISSUE | senders_in_reset | top_reset | bank_reset |
  forall p: port_t do
    sender[p].credits + (input_register[p].valid ? 1 : 0) + fifo[p].count +
    (credit[p] ? 1 : 0) + owed_credits[p] = CREDITS
  end;

invariant "a busy slot belongs to an outstanding warp"
  top_reset | bank_reset |
  forall w: warp_t do
    slot[w].state = FREE | outstanding[w]
  end;

invariant "no warp hangs once all its fragments have arrived"
  phase != DRIVE_ISSUE |
  !(forall p: port_t do
      !sender[p].busy & !input_register[p].valid & fifo[p].count = 0
    end &
    !merge_input.valid & !store_write.valid & drain_count = 0 & !sequencer.active &
    !read_address.valid & !read_data.valid & !bank_output.valid &
    !out_register.valid & skid_count = 0 & !gate.valid & !top_reset & !bank_reset) |
  forall w: warp_t do
    !outstanding[w] | unsent[w] != 0 | repeated[w]
  end;

liveness "traffic can always drain"
  drain_count = 0 & !sequencer.active & !out_register.valid & skid_count = 0;
