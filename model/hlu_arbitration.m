-- a slot takes a new lookup at any edge after it frees, and every update stream is allowed
-- lane 0 alone carries the gap counter and the moved flow key; this loses nothing, because every
-- rotation of the pointers is a start state and the rules treat the lanes alike
-- model.mk sets the constants of each run with sed, so keep one constant to a line

const
  LANES: 3;
  ARBITER_B0: false;
  GAP_LIMIT: 3 * LANES + 2;
  SLOW_PATH: 0;
  MOVE_SPACING: 3 * LANES + 2;

  -- false keeps every row apart, which shortens the search for a known counterexample
  MERGES: true;

  -- 2 to the power LANES
  LANE_MASKS: 8;

  NO_LANE: LANES;
  SLOW_PATH_FREE: 0;
  SLOW_PATH_CLEAR: 1;
  SLOW_PATH_OVERWRITE: 2;
  MOVE_STEP: 5;

type
  lane_t: 0..LANES-1;
  pick_t: 0..LANES;
  mask_t: 0..LANE_MASKS-1;
  half_t: 0..1;

  slot_t: record
    valid: boolean;
    pending: array [half_t] of boolean;
    replayed: boolean;
    flagged: boolean;
  end;

  update_state_t: enum { UPDATE_IDLE, UPDATE_FIRST, UPDATE_SECOND };

  cell_t: enum { CELL_EMPTY, CELL_FLOW, CELL_OTHER };

  move_phase_t: enum { MOVE_START, MOVE_SPACE, MOVE_DONE };

var
  slot: array [lane_t] of slot_t;
  pointer: array [half_t] of lane_t;
  gap: 1..GAP_LIMIT;

  update_state: update_state_t;
  update_bank: half_t;
  update_clear: boolean;
  update_flow_row: boolean;
  update_data: cell_t;

  -- flow key row of each bank, and the write or clear that the SRAM takes at the next edge
  sram: array [half_t] of cell_t;
  commit_valid: boolean;
  commit_bank: half_t;
  commit_data: cell_t;
  found: boolean;
  move_phase: move_phase_t;
  move_elapsed: 1..MOVE_SPACING;

  decided: boolean;
  merge: array [half_t] of mask_t;

  -- functions of the state above, so they add no states
  plan_request: array [half_t] of mask_t;
  plan_winner: array [half_t] of pick_t;
  plan_room: array [half_t] of mask_t;
  plan_choice: boolean;
  vacant: mask_t;

function bit(m: mask_t; l: lane_t): boolean;
begin
  return ((m >> l) & 1) = 1;
end;

function requester(l: lane_t; h: half_t): boolean;
begin
  if !slot[l].valid then
    return false;
  end;
  if update_state != UPDATE_IDLE then
    if update_bank = h then
      return false;
    end;
  end;
  return slot[l].pending[h];
end;

function pick(h: half_t): pick_t;
var
  any_flagged: boolean;
  l: lane_t;
begin
  any_flagged := false;
  if ARBITER_B0 then
    for k: lane_t do
      if bit(plan_request[h], k) & slot[k].flagged then
        any_flagged := true;
      end;
    end;
  end;
  for k: lane_t do
    l := (pointer[h] + k) % LANES;
    if bit(plan_request[h], l) & (!any_flagged | slot[l].flagged) then
      return l;
    end;
  end;
  return NO_LANE;
end;

-- lanes whose slot is empty after the coming edge
procedure plan_vacant(merge_a: mask_t; merge_b: mask_t);
var
  served: boolean;
  m: mask_t;
begin
  vacant := 0;
  for l: lane_t do
    served := true;
    if slot[l].valid then
      for h: half_t do
        if h = 0 then
          m := merge_a;
        else
          m := merge_b;
        end;
        if slot[l].pending[h] & !(bit(plan_request[h], l) & (l = plan_winner[h] | bit(m, l))) then
          served := false;
        end;
      end;
    end;
    if served then
      vacant := vacant + (1 << l);
    end;
  end;
end;

procedure plan();
begin
  plan_choice := false;
  for h: half_t do
    plan_request[h] := 0;
    for l: lane_t do
      if requester(l, h) then
        plan_request[h] := plan_request[h] + (1 << l);
      end;
    end;
    plan_winner[h] := pick(h);
    plan_room[h] := 0;
    for l: lane_t do
      if MERGES & bit(plan_request[h], l) & l != plan_winner[h] then
        plan_room[h] := plan_room[h] + (1 << l);
        plan_choice := true;
      end;
    end;
  end;
  if plan_choice then
    undefine vacant;
  else
    plan_vacant(0, 0);
  end;
end;

-- update choices: bank * 2 + {clear, write} on another row, or the move's next step
function update_allowed(choice: 0..MOVE_STEP): boolean;
begin
  if choice = 0 then
    return true;
  end;
  if update_state != UPDATE_IDLE then
    return false;
  end;
  if choice < MOVE_STEP then
    return true;
  end;
  if SLOW_PATH = SLOW_PATH_FREE then
    return false;
  end;
  if move_phase = MOVE_START then
    return true;
  end;
  if move_phase = MOVE_SPACE then
    return move_elapsed = MOVE_SPACING;
  end;
  return false;
end;

ruleset start_a: lane_t; start_b: lane_t do
startstate
begin
  for l: lane_t do
    slot[l].valid := false;
    undefine slot[l].pending;
    slot[l].replayed := false;
    slot[l].flagged := false;
  end;
  pointer[0] := start_a;
  pointer[1] := start_b;
  undefine gap;
  update_state := UPDATE_IDLE;
  undefine update_bank;
  undefine update_clear;
  undefine update_flow_row;
  undefine update_data;
  undefine sram;
  commit_valid := false;
  undefine commit_bank;
  undefine commit_data;
  undefine found;
  undefine move_phase;
  undefine move_elapsed;
  if SLOW_PATH != SLOW_PATH_FREE then
    sram[0] := CELL_FLOW;
    sram[1] := CELL_EMPTY;
    move_phase := MOVE_START;
  end;
  decided := false;
  undefine merge;
  plan();
end;
end;

-- rows are not stored: which requesters share the winner's row is chosen afresh at every edge
ruleset choice: 0..LANE_MASKS*LANE_MASKS-1 do
rule "row equality"
  !decided &
  plan_choice &
  ((0 + plan_room[0]) & (choice % LANE_MASKS)) = choice % LANE_MASKS &
  ((0 + plan_room[1]) & (choice / LANE_MASKS)) = choice / LANE_MASKS
==>
begin
  decided := true;
  merge[0] := choice % LANE_MASKS;
  merge[1] := choice / LANE_MASKS;
  plan_vacant(merge[0], merge[1]);
end;
end;

ruleset arrivals: mask_t; update_choice: 0..MOVE_STEP do
rule "clock edge"
  (decided | !plan_choice) &
  ((0 + vacant) & arrivals) = arrivals &
  update_allowed(update_choice)
==>
var
  won: array [lane_t] of array [half_t] of boolean;
  requested: boolean;
  lost: boolean;
  spacing: boolean;
begin
  if !decided then
    merge[0] := 0;
    merge[1] := 0;
  end;
  spacing := SLOW_PATH != SLOW_PATH_FREE & move_phase = MOVE_SPACE;

  -- SRAM takes the op registered at the last edge
  if commit_valid then
    sram[commit_bank] := commit_data;
    commit_valid := false;
    undefine commit_bank;
    undefine commit_data;
  end;

  -- arbitration, merge and replay marking
  for h: half_t do
    for l: lane_t do
      won[l][h] := bit(plan_request[h], l) & (l = plan_winner[h] | bit(merge[h], l));
    end;
    if plan_winner[h] != NO_LANE then
      pointer[h] := (plan_winner[h] + 1) % LANES;
    end;
  end;
  for l: lane_t do
    if slot[l].valid then
      requested := bit(plan_request[0], l) | bit(plan_request[1], l);
      lost := (bit(plan_request[0], l) & !won[l][0]) | (bit(plan_request[1], l) & !won[l][1]);
      if ARBITER_B0 & requested then
        slot[l].flagged := lost & slot[l].replayed;
        slot[l].replayed := lost;
      end;
      for h: half_t do
        if won[l][h] then
          slot[l].pending[h] := false;

          -- a bank granted at this edge has no commit at the next, so the read sees the SRAM now
          if l = 0 & SLOW_PATH != SLOW_PATH_FREE then
            if sram[h] = CELL_FLOW then
              found := true;
            end;
          end;
        end;
      end;
      if l = 0 & SLOW_PATH = SLOW_PATH_FREE then
        if !isundefined(gap) then
          if won[l][0] | won[l][1] then
            undefine gap;
          else
            assert "the two bucket reads of a lookup are at most T cycles apart" gap < GAP_LIMIT;
            gap := gap + 1;
          end;
        elsif slot[l].pending[0] != slot[l].pending[1] then
          gap := 1;
        end;
      end;
      if !slot[l].pending[0] & !slot[l].pending[1] then
        slot[l].valid := false;
        undefine slot[l].pending;
        if l = 0 & SLOW_PATH != SLOW_PATH_FREE then
          assert "a moved entry is found" found;
          undefine found;
        end;
      end;
    end;
  end;

  -- update reservation and write bus
  if update_state = UPDATE_FIRST & !update_clear then
    update_state := UPDATE_SECOND;
  elsif update_state != UPDATE_IDLE then
    if update_flow_row then
      commit_valid := true;
      commit_bank := update_bank;
      commit_data := update_data;
    end;
    update_state := UPDATE_IDLE;
    undefine update_bank;
    undefine update_clear;
    undefine update_flow_row;
    undefine update_data;
  elsif update_choice != 0 then
    update_state := UPDATE_FIRST;
    if update_choice < MOVE_STEP then
      update_bank := (update_choice - 1) / 2;
      update_clear := (update_choice - 1) % 2 = 0;
      update_flow_row := false;
    elsif move_phase = MOVE_START then
      -- copy of the flow key into bucket B
      update_bank := 1;
      update_clear := false;
      update_flow_row := true;
      update_data := CELL_FLOW;
      move_phase := MOVE_SPACE;
      move_elapsed := 1;
    else
      -- the old copy in bucket A goes
      update_bank := 0;
      update_flow_row := true;
      if SLOW_PATH = SLOW_PATH_CLEAR then
        update_clear := true;
        update_data := CELL_EMPTY;
      else
        update_clear := false;
        update_data := CELL_OTHER;
      end;
      move_phase := MOVE_DONE;
      undefine move_elapsed;
    end;
  end;
  if spacing & move_phase = MOVE_SPACE then
    if move_elapsed < MOVE_SPACING then
      move_elapsed := move_elapsed + 1;
    end;
  end;

  -- next lookups
  for l: lane_t do
    if !slot[l].valid & bit(arrivals, l) then
      slot[l].valid := true;
      slot[l].pending[0] := true;
      slot[l].pending[1] := true;
      if l = 0 & SLOW_PATH != SLOW_PATH_FREE then
        found := false;
      end;
    end;
  end;

  decided := false;
  undefine merge;
  plan();
end;
end;
