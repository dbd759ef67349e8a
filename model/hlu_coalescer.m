-- model.mk sets the constants of each run with sed, so keep one constant to a line

const
  LANES: 3;
  QUEUE_DEPTH: 3;
  MAX_BATCHES: 4;
  ARBITER_B0: false;
  FLOW_KEYS: 0;
  TRACK_AGE: true;
  TRACK_GAP: false;
  AGE_LIMIT: 3 * LANES + 3;
  GAP_LIMIT: 3 * LANES + 2;
  VISIBILITY: 1;
  PLACEHOLDER_LANES: true;

  -- lane choices (CONTENTS, less one without placeholders) to the power LANES, and 2 to the power LANES
  BATCH_CHOICES: 8;
  LANE_MASKS: 8;

  CONTENTS: 2 + FLOW_KEYS;
  PLACEHOLDER: 0;
  OTHER_KEY: 1;
  FLOW_KEY: 2;
  UPDATE_CHOICES: 4;
  NO_LANE: LANES;

type
  lane_t: 0..LANES-1;
  pick_t: 0..LANES;
  mask_t: 0..LANE_MASKS-1;
  half_t: 0..1;
  slot_t: 0..QUEUE_DEPTH-1;
  depth_t: 0..QUEUE_DEPTH;
  batch_t: 0..MAX_BATCHES-1;
  batches_t: 0..MAX_BATCHES;
  content_t: 0..CONTENTS-1;

  entry_t: record
    content: content_t;
    batch: batch_t;
    exempt: boolean;
    pending: array [half_t] of boolean;
  end;

  stage_t: record
    valid: boolean;
    batch: batch_t;
    exempt: boolean;
    content: array [lane_t] of content_t;
  end;

  op_t: enum { OP_IDLE, OP_LOOKUP, OP_VALUE_READ, OP_WRITE, OP_CLEAR };

  grant_t: record
    op: op_t;
    lanes: array [lane_t] of boolean;
  end;

  -- lane side of the grant registers
  served_t: record
    valid: boolean;
    done: boolean;
    content: content_t;
    batch: batch_t;
    exempt: boolean;
  end;

  read_t: enum { READ_MISS, READ_HIT };

  result_t: record
    kind: enum { RESULT_PLACEHOLDER, RESULT_MISS, RESULT_HIT };
    bucket: half_t;
    batch: batch_t;
  end;

  lane_state_t: record
    queue: array [slot_t] of entry_t;
    head: slot_t;
    count: depth_t;
    credits: depth_t;
    age: 1..AGE_LIMIT;
    gap: 1..GAP_LIMIT;
    replayed: boolean;
    flagged: boolean;
    served: served_t;
    key_flow: boolean;
    partial: array [half_t] of read_t;
    fifo: array [batch_t] of result_t;
    fifo_count: batches_t;
  end;

  cell_t: enum { CELL_EMPTY, CELL_FLOW };

  update_state_t: enum { UPDATE_IDLE, UPDATE_FIRST, UPDATE_SECOND };

var
  lane: array [lane_t] of lane_state_t;
  stage: array [0..1] of stage_t;
  grant: array [half_t] of grant_t;
  pointer: array [half_t] of lane_t;

  -- row equality at each bank for the coming edge
  decided: boolean;
  merge: array [half_t] of mask_t;

  update_state: update_state_t;
  update_bank: half_t;
  update_clear: boolean;
  update_flow_row: boolean;
  update_data: cell_t;

  -- flow key row of each bank: the table as the update port has written it, and the SRAM
  table: array [half_t] of cell_t;
  sram: array [half_t] of cell_t;

  ungathered: batches_t;
  skid: 0..2;

  -- functions of the state above, so they add no states
  plan_ready: boolean;
  plan_request: array [half_t] of array [lane_t] of boolean;
  plan_winner: array [half_t] of pick_t;
  plan_room: array [half_t] of array [lane_t] of boolean;
  plan_flow: array [half_t] of array [lane_t] of boolean;
  plan_flow_winner: array [half_t] of boolean;
  plan_choice: boolean;

function bit(m: mask_t; l: lane_t): boolean;
begin
  return ((m >> l) & 1) = 1;
end;

function in_flight(): batches_t;
begin
  return ungathered + skid;
end;

function request_ready(): boolean;
begin
  return (forall l: lane_t do lane[l].credits > 0 end) & in_flight() < MAX_BATCHES;
end;

function slot_index(l: lane_t; k: depth_t): slot_t;
begin
  return (lane[l].head + k) % QUEUE_DEPTH;
end;

function slot_content(l: lane_t): content_t;
begin
  return lane[l].queue[lane[l].head].content;
end;

function reserved(h: half_t): boolean;
begin
  if update_state = UPDATE_IDLE then
    return false;
  end;
  return update_bank = h;
end;

function requester(l: lane_t; h: half_t): boolean;
begin
  if lane[l].count = 0 | reserved(h) then
    return false;
  end;
  return lane[l].queue[lane[l].head].pending[h];
end;

function pick(h: half_t): pick_t;
var
  any_flagged: boolean;
  l: lane_t;
begin
  any_flagged := false;
  if ARBITER_B0 then
    for k: lane_t do
      if requester(k, h) & lane[k].flagged then
        any_flagged := true;
      end;
    end;
  end;
  for k: lane_t do
    l := (pointer[h] + k) % LANES;
    if requester(l, h) & (!any_flagged | lane[l].flagged) then
      return l;
    end;
  end;
  return NO_LANE;
end;

-- kept with the state so that the guards stay cheap
procedure plan();
var
  winner: pick_t;
begin
  plan_ready := request_ready();
  plan_choice := false;
  for h: half_t do
    for l: lane_t do
      plan_request[h][l] := requester(l, h);
    end;
    winner := pick(h);
    plan_winner[h] := winner;
    plan_flow_winner[h] := false;
    if winner != NO_LANE then
      plan_flow_winner[h] := slot_content(winner) = FLOW_KEY;
    end;
    for l: lane_t do
      plan_room[h][l] := plan_request[h][l] & l != winner;
      plan_flow[h][l] := false;
      if plan_room[h][l] then
        plan_choice := true;
        plan_flow[h][l] := slot_content(l) = FLOW_KEY;
      end;
    end;
  end;
end;

-- flow key lookups share one row, so they merge all together or not at all
function merge_valid(h: half_t; m: mask_t): boolean;
var
  flow_merged: boolean;
  flow_left: boolean;
begin
  flow_merged := false;
  flow_left := false;
  for l: lane_t do
    if bit(m, l) & !plan_room[h][l] then
      return false;
    end;
    if plan_flow[h][l] then
      if bit(m, l) then
        flow_merged := true;
      else
        flow_left := true;
      end;
    end;
  end;
  return !flow_left | (!plan_flow_winner[h] & !flow_merged);
end;

function lane_choices(): content_t;
begin
  if PLACEHOLDER_LANES then
    return CONTENTS - 1;
  end;
  return CONTENTS - 2;
end;

function batch_content(choice: 0..BATCH_CHOICES; l: lane_t): content_t;
var
  rest: 0..BATCH_CHOICES;
begin
  rest := choice - 1;
  for k: lane_t do
    if k < l then
      rest := rest / (lane_choices() + 1);
    end;
  end;
  if PLACEHOLDER_LANES then
    return rest % (lane_choices() + 1);
  end;
  return rest % (lane_choices() + 1) + 1;
end;

-- update choices: bank * 2 + {clear, write}, of the flow key's row when there is one
function update_allowed(choice: 0..UPDATE_CHOICES): boolean;
begin
  return choice = 0 | update_state = UPDATE_IDLE;
end;

procedure accept_update(choice: 1..UPDATE_CHOICES);
begin
  update_state := UPDATE_FIRST;
  update_bank := (choice - 1) / 2;
  update_clear := (choice - 1) % 2 = 0;
  update_flow_row := FLOW_KEYS = 1;
  if FLOW_KEYS = 1 then
    if update_clear then
      update_data := CELL_EMPTY;
    else
      update_data := CELL_FLOW;
    end;
    table[update_bank] := update_data;
  end;
end;

procedure relabel_batches();
begin
  for s: 0..1 do
    if stage[s].valid then
      assert "results leave in batch order" stage[s].batch > 0;
      stage[s].batch := stage[s].batch - 1;
    end;
  end;
  for l: lane_t do
    for k: slot_t do
      if k < lane[l].count then
        assert "results leave in batch order" lane[l].queue[slot_index(l, k)].batch > 0;
        lane[l].queue[slot_index(l, k)].batch := lane[l].queue[slot_index(l, k)].batch - 1;
      end;
    end;
    if lane[l].served.valid then
      assert "results leave in batch order" lane[l].served.batch > 0;
      lane[l].served.batch := lane[l].served.batch - 1;
    end;
    for k: batch_t do
      if k < lane[l].fifo_count then
        assert "results leave in batch order" lane[l].fifo[k].batch > 0;
        lane[l].fifo[k].batch := lane[l].fifo[k].batch - 1;
      end;
    end;
  end;
end;

startstate
var
  power: 1..BATCH_CHOICES;
begin
  power := 1;
  for k: lane_t do
    power := power * (lane_choices() + 1);
  end;
  assert "BATCH_CHOICES is the lane choices to the power LANES" power = BATCH_CHOICES;
  assert "LANE_MASKS is 2 to the power LANES" (1 << LANES) = LANE_MASKS;

  for l: lane_t do
    undefine lane[l];
    lane[l].head := 0;
    lane[l].count := 0;
    lane[l].credits := QUEUE_DEPTH;
    lane[l].replayed := false;
    lane[l].flagged := false;
    lane[l].served.valid := false;
    lane[l].served.done := false;
    lane[l].fifo_count := 0;
  end;
  for s: 0..1 do
    undefine stage[s];
    stage[s].valid := false;
  end;
  for h: half_t do
    grant[h].op := OP_IDLE;
    for l: lane_t do
      grant[h].lanes[l] := false;
    end;
    pointer[h] := 0;
  end;
  decided := false;
  undefine merge;
  update_state := UPDATE_IDLE;
  undefine update_bank;
  undefine update_clear;
  undefine update_flow_row;
  undefine update_data;
  table[0] := CELL_EMPTY;
  table[1] := CELL_EMPTY;
  sram := table;
  ungathered := 0;
  skid := 0;
  plan();
end;

-- rows are not stored: which requesters share the winner's row is chosen afresh at every edge,
-- which covers any number of rows, but flow key lookups always share one row
ruleset choice: 0..LANE_MASKS*LANE_MASKS-1 do
rule "row equality"
  !decided &
  plan_choice &
  merge_valid(0, choice % LANE_MASKS) &
  merge_valid(1, choice / LANE_MASKS)
==>
begin
  decided := true;
  merge[0] := choice % LANE_MASKS;
  merge[1] := choice / LANE_MASKS;
end;
end;

ruleset batch_choice: 0..BATCH_CHOICES; update_choice: 0..UPDATE_CHOICES; result_ready: boolean do
rule "clock edge"
  (!result_ready | skid > 0) &
  (decided | !plan_choice) &
  (batch_choice = 0 | plan_ready) &
  update_allowed(update_choice)
==>
var
  accept: boolean;
  handshake: boolean;
  popped: boolean;
  check_visibility: boolean;
  served_lanes: array [lane_t] of served_t;
  next_grant: array [half_t] of grant_t;
  requested: array [lane_t] of array [half_t] of boolean;
  won: array [lane_t] of array [half_t] of boolean;
  winner: pick_t;
  lost: boolean;
  cell: cell_t;
  s: slot_t;
  c: content_t;
  result: result_t;
  hit_half: boolean;
begin
  accept := batch_choice != 0;
  handshake := update_choice != 0;
  check_visibility := FLOW_KEYS = 1;
  if !decided then
    merge[0] := 0;
    merge[1] := 0;
  end;

  -- partition edge: SRAM access for the ops registered at the last edge
  for h: half_t do
    if grant[h].op = OP_LOOKUP then
      for l: lane_t do
        if grant[h].lanes[l] then
          assert "a grant serves the lane's own lookup" lane[l].served.valid & lane[l].served.content != PLACEHOLDER;
          assert "each half is read once" isundefined(lane[l].partial[h]);
          c := lane[l].served.content;
          cell := CELL_EMPTY;
          if c = FLOW_KEY then
            cell := sram[h];
            if check_visibility & !lane[l].served.exempt then
              assert "visibility: a batch accepted after an update reads the new entry" cell = table[h];
            end;
          end;
          lane[l].partial[h] := READ_MISS;
          if FLOW_KEYS = 1 then
            if lane[l].key_flow & cell = CELL_FLOW then
              lane[l].partial[h] := READ_HIT;
            end;
          end;
        end;
      end;
    elsif grant[h].op = OP_WRITE | grant[h].op = OP_CLEAR then
      assert "one update in flight" update_state = UPDATE_IDLE;
      if update_flow_row then
        sram[h] := update_data;
      end;
      undefine update_bank;
      undefine update_clear;
      undefine update_flow_row;
      undefine update_data;
    end;
  end;

  -- gather and result port see the FIFOs as they were before this edge
  popped := skid < 2 & (forall l: lane_t do lane[l].fifo_count > 0 end);
  if result_ready then
    skid := skid - 1;
  end;
  if popped then
    for l: lane_t do
      assert "results leave in batch order" lane[l].fifo[0].batch = 0;
      for k: batch_t do
        if k + 1 < lane[l].fifo_count then
          lane[l].fifo[k] := lane[l].fifo[k + 1];
        end;
      end;
      undefine lane[l].fifo[lane[l].fifo_count - 1];
      lane[l].fifo_count := lane[l].fifo_count - 1;
    end;
    skid := skid + 1;
  end;

  -- lane result, bucket A before bucket B
  for l: lane_t do
    if lane[l].served.valid & lane[l].served.done then
      undefine result;
      result.batch := lane[l].served.batch;
      c := lane[l].served.content;
      if c = PLACEHOLDER then
        result.kind := RESULT_PLACEHOLDER;
      else
        assert "both halves are read" !isundefined(lane[l].partial[0]) & !isundefined(lane[l].partial[1]);
        hit_half := false;
        for k: half_t do
          if !hit_half & lane[l].partial[k] = READ_HIT then
            hit_half := true;
            result.kind := RESULT_HIT;
            result.bucket := k;
          end;
        end;
        if !hit_half then
          result.kind := RESULT_MISS;
        end;
        if c = OTHER_KEY then
          assert "a key that is not installed misses" result.kind = RESULT_MISS;
        end;
      end;
      if FLOW_KEYS = 0 then
        undefine result.kind;
      end;
      assert "result FIFO overflow" lane[l].fifo_count < MAX_BATCHES;
      lane[l].fifo[lane[l].fifo_count] := result;
      lane[l].fifo_count := lane[l].fifo_count + 1;
      undefine lane[l].partial;
    end;
  end;

  -- update port: bank reservation and write bus
  for h: half_t do
    next_grant[h].op := OP_IDLE;
    for l: lane_t do
      next_grant[h].lanes[l] := false;
    end;
  end;
  if update_state = UPDATE_FIRST then
    if update_clear then
      next_grant[update_bank].op := OP_CLEAR;
    else
      next_grant[update_bank].op := OP_VALUE_READ;
    end;
  elsif update_state = UPDATE_SECOND then
    next_grant[update_bank].op := OP_WRITE;
  end;

  -- arbitration, merge and replay marking
  for h: half_t do
    winner := plan_winner[h];
    for l: lane_t do
      requested[l][h] := plan_request[h][l];
      won[l][h] := requested[l][h] & (l = winner | bit(merge[h], l));
      next_grant[h].lanes[l] := won[l][h];
    end;
    if winner != NO_LANE then
      next_grant[h].op := OP_LOOKUP;
      pointer[h] := (winner + 1) % LANES;
    end;
  end;
  if update_state = UPDATE_FIRST & !update_clear then
    update_state := UPDATE_SECOND;
  elsif update_state != UPDATE_IDLE then
    update_state := UPDATE_IDLE;
  end;

  -- slot, key broadcast and lane done
  for l: lane_t do
    undefine served_lanes[l];
    served_lanes[l].valid := false;
    served_lanes[l].done := false;
    undefine lane[l].key_flow;
    if lane[l].count > 0 then
      s := lane[l].head;
      c := lane[l].queue[s].content;
      if ARBITER_B0 & (requested[l][0] | requested[l][1]) then
        lost := (requested[l][0] & !won[l][0]) | (requested[l][1] & !won[l][1]);
        lane[l].flagged := lost & lane[l].replayed;
        lane[l].replayed := lost;
      end;
      for h: half_t do
        if won[l][h] then
          lane[l].queue[s].pending[h] := false;
        end;
      end;
      if won[l][0] | won[l][1] | c = PLACEHOLDER then
        served_lanes[l].valid := true;
        served_lanes[l].content := c;
        served_lanes[l].batch := lane[l].queue[s].batch;
        if check_visibility then
          served_lanes[l].exempt := lane[l].queue[s].exempt;
        end;
        if FLOW_KEYS = 1 then
          lane[l].key_flow := c = FLOW_KEY;
        end;
      end;

      -- gap between the two bucket reads of one lookup
      if TRACK_GAP then
        if !isundefined(lane[l].gap) then
          if won[l][0] | won[l][1] then
            undefine lane[l].gap;
          else
            assert "the two bucket reads of a lookup are at most T cycles apart" lane[l].gap < GAP_LIMIT;
            lane[l].gap := lane[l].gap + 1;
          end;
        elsif lane[l].queue[s].pending[0] != lane[l].queue[s].pending[1] then
          lane[l].gap := 1;
        end;
      end;

      if !lane[l].queue[s].pending[0] & !lane[l].queue[s].pending[1] then
        served_lanes[l].done := true;
        undefine lane[l].queue[s];
        lane[l].head := (s + 1) % QUEUE_DEPTH;
        lane[l].count := lane[l].count - 1;
        lane[l].credits := lane[l].credits + 1;
        undefine lane[l].age;
      elsif TRACK_AGE then
        assert "a lookup completes within the age bound" lane[l].age < AGE_LIMIT;
        lane[l].age := lane[l].age + 1;
      end;
    end;
  end;

  -- lane queue write at E2
  if stage[1].valid then
    for l: lane_t do
      assert "lane queue overflow" lane[l].count < QUEUE_DEPTH;
      s := slot_index(l, lane[l].count);
      lane[l].queue[s].content := stage[1].content[l];
      lane[l].queue[s].batch := stage[1].batch;
      if check_visibility then
        lane[l].queue[s].exempt := stage[1].exempt;
      end;
      for h: half_t do
        lane[l].queue[s].pending[h] := stage[1].content[l] != PLACEHOLDER;
      end;
      lane[l].count := lane[l].count + 1;
    end;
  end;
  if TRACK_AGE then
    for l: lane_t do
      if lane[l].count > 0 & isundefined(lane[l].age) then
        lane[l].age := 1;
      end;
    end;
  end;

  -- E1, then request capture at E0
  stage[1] := stage[0];
  undefine stage[0];
  stage[0].valid := false;
  if accept then
    stage[0].valid := true;
    stage[0].batch := ungathered;
    if check_visibility then
      stage[0].exempt := false;
    end;
    for l: lane_t do
      assert "a credit is held at the request handshake" lane[l].credits > 0;
      lane[l].credits := lane[l].credits - 1;
      stage[0].content[l] := batch_content(batch_choice, l);
    end;
    ungathered := ungathered + 1;
  end;

  grant := next_grant;
  for l: lane_t do
    lane[l].served := served_lanes[l];
  end;

  -- a lookup accepted before the update's handshake may see either entry
  if handshake then
    accept_update(update_choice);
    if check_visibility then
      if stage[0].valid & VISIBILITY > 0 then
        stage[0].exempt := true;
      end;
      if stage[1].valid then
        stage[1].exempt := true;
      end;
      for l: lane_t do
        for k: slot_t do
          if k < lane[l].count then
            lane[l].queue[slot_index(l, k)].exempt := true;
          end;
        end;
        if lane[l].served.valid then
          lane[l].served.exempt := true;
        end;
      end;
    end;
  end;
  if popped then
    relabel_batches();
    ungathered := ungathered - 1;
  end;
  decided := false;
  undefine merge;
  plan();
end;
end;

invariant "credits count the lookups of each lane"
  forall l: lane_t do
    lane[l].credits + lane[l].count
      + (stage[0].valid ? 1 : 0) + (stage[1].valid ? 1 : 0) = QUEUE_DEPTH
  end;

invariant "every lane holds one lookup of each batch in flight"
  forall l: lane_t do
    lane[l].count + lane[l].fifo_count + (stage[0].valid ? 1 : 0) + (stage[1].valid ? 1 : 0)
      + ((lane[l].served.valid & lane[l].served.done) ? 1 : 0) = ungathered
  end;

invariant "an idle core accepts requests"
  in_flight() = 0 -> request_ready();
