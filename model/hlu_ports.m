-- one lane credit and two batches in flight are the smallest sizes at which
-- the credit limit, the result FIFO limit and back-pressure all bind
const
  CREDITS: 1;
  DEPTH: 2;

type
  -- two tags suffice, because consecutive batches always carry different tags
  tag_t: scalarset(2);
  depth_t: 0..DEPTH;
  stage_t: enum { QUEUED, COMPUTED, PRESENTED };
  batch_t: record
    tag: tag_t;
    stage: stage_t;
  end;
  config_t: record
    lookup: boolean;
    seed: boolean;
  end;
  copy_state_t: enum { COPY_IDLE, COPY_REQ, COPY_DROP };
  read_state_t: enum { READ_IDLE, READ_REQ, READ_DROP };
  trace_t: enum { TRACE_NONE, TRACE_COUNTER, TRACE_SNAPSHOT };

var
  -- environment
  settle: boolean;
  src_tag: tag_t;
  apb_read: boolean;

  -- resets
  core_raw: boolean;
  core_rst: boolean;
  apb_rst: boolean;

  -- pclk domain
  regs: config_t;
  inject: boolean;
  arm_pending: boolean;
  copy_pending: boolean;
  copy_state: copy_state_t;
  holding: config_t;
  holding_arm: boolean;
  read_state: read_state_t;
  seen_core_down: boolean;
  seen_need_cfg: boolean;
  seen_cfg_ack: boolean;
  seen_read_ack: boolean;

  -- core domain
  need_cfg: boolean;
  cfg_ready: boolean;
  cfg_ack: boolean;
  cfg_armed: boolean;
  core_cfg: config_t;
  hash_seed: boolean;
  read_ack: boolean;
  read_armed: boolean;
  sweep_done: boolean;
  flight: array [0..DEPTH - 1] of batch_t;
  count: depth_t;
  req_ready: boolean;
  upd_ready: boolean;
  upd_busy: boolean;

  -- observers
  sink_expect: tag_t;
  arm_owed: boolean;
  tracer: trace_t;
  snapshot_live: boolean;

function queued(): depth_t;
var n: depth_t;
begin
  n := 0;
  for i: 0..DEPTH - 1 do
    if i < count then
      if flight[i].stage = QUEUED then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function res_valid(): boolean;
begin
  if count = 0 then
    return false;
  endif;
  return flight[0].stage = PRESENTED;
end;

function lookup_open(): boolean;
begin
  return core_cfg.lookup & hash_seed = core_cfg.seed & sweep_done & cfg_ready;
end;

function next_tag(tag: tag_t): tag_t;
var other: tag_t;
begin
  for t: tag_t do
    if t != tag then
      other := t;
    endif;
  endfor;
  return other;
end;

function settled(): boolean;
begin
  return !apb_rst & !core_raw & !core_rst & !seen_core_down
    & copy_state = COPY_IDLE & !copy_pending & !need_cfg & !seen_need_cfg
    & !cfg_ack & !seen_cfg_ack;
end;

-- the core clock is ten times pclk, so the core answers every level that pclk
-- drives before pclk can change it again; the answer is taken in the same step
-- and the core keeps no synchronised copy of its own

-- core side of the configuration handshake
procedure cfg_req_rises();
begin
  if !core_rst & cfg_armed then
    if cfg_ack then
      error "configuration request while acknowledge is high";
    endif;
    core_cfg := holding;
    if holding_arm then
      cover true "injection armed at the core";
      if !arm_owed then
        error "injection armed without a PARITY_INJECT 0->1 write";
      endif;
      arm_owed := false;
    endif;
    need_cfg := false;
    cfg_ready := true;
    cfg_ack := true;
  endif;
end;

procedure cfg_req_falls();
begin
  if !core_rst then
    if cfg_armed & !cfg_ack then
      error "configuration request withdrawn before acknowledge";
    endif;
    cfg_armed := true;
    cfg_ack := false;
  endif;
end;

-- core side of the counter read
-- an event in the snapshot cycle stays in the cleared counter
procedure read_req_rises(tick: boolean);
begin
  if !core_rst & read_armed then
    if read_ack then
      error "counter request while acknowledge is high";
    endif;
    if tracer = TRACE_SNAPSHOT then
      if snapshot_live then
        error "event lost: snapshot overwritten before it was returned";
      endif;
      tracer := TRACE_NONE;
    endif;
    if tracer = TRACE_COUNTER then
      tracer := TRACE_SNAPSHOT;
    endif;
    if tick then
      cover true "event counted in the snapshot cycle";
      tracer := TRACE_COUNTER;
    endif;
    snapshot_live := true;
    read_ack := true;
  endif;
end;

procedure read_req_falls();
begin
  if !core_rst then
    if read_armed & !read_ack then
      error "counter request withdrawn before acknowledge";
    endif;
    read_armed := true;
    read_ack := false;
  endif;
end;

-- a read cut by a reset loses its snapshot
procedure read_cut();
begin
  snapshot_live := false;
  if tracer = TRACE_SNAPSHOT then
    tracer := TRACE_NONE;
  endif;
end;

-- synchroniser flops have no reset and power up at random
ruleset first: tag_t; core_down: boolean; need: boolean; cfg_seen: boolean;
        read_seen: boolean do
startstate "power on"
begin
  settle := false;
  src_tag := first;
  apb_read := false;

  core_raw := true;
  core_rst := true;
  apb_rst := true;

  regs.lookup := false;
  regs.seed := false;
  inject := false;
  arm_pending := false;
  copy_pending := true;
  copy_state := COPY_DROP;
  undefine holding;
  undefine holding_arm;
  read_state := READ_DROP;
  seen_core_down := core_down;
  seen_need_cfg := need;
  seen_cfg_ack := cfg_seen;
  seen_read_ack := read_seen;

  need_cfg := true;
  cfg_ready := false;
  cfg_ack := false;
  cfg_armed := false;
  core_cfg.lookup := false;
  core_cfg.seed := false;
  hash_seed := false;
  read_ack := false;
  read_armed := false;
  sweep_done := false;
  undefine flight;
  count := 0;
  req_ready := false;
  upd_ready := false;
  upd_busy := false;

  sink_expect := first;
  arm_owed := false;
  tracer := TRACE_NONE;
  snapshot_live := false;
end;
end;

-- environment
-- after this no reset, register write or new transfer happens, so the liveness
-- checks below must hold without them
rule "resets and register writes stop"
  !settle
==>
begin
  settle := true;
end;

ruleset lookup: boolean; injecting: boolean do
  rule "APB writes CTRL"
    !settle & !apb_rst & !apb_read
  ==>
  begin
    if !inject & injecting & !seen_core_down then
      cover arm_owed "0->1 write merges with an undelivered arm";
      arm_pending := true;
      arm_owed := true;
    endif;
    regs.lookup := lookup;
    inject := injecting;
    copy_pending := true;
  end;
end;

ruleset seed: boolean do
  rule "APB writes SEED"
    !settle & !apb_rst & !apb_read
  ==>
  begin
    regs.seed := seed;
    copy_pending := true;
  end;
end;

rule "APB starts a counter read"
  !settle & !apb_read
==>
begin
  apb_read := true;
end;

-- resets
rule "core reset asserted"
  !settle & !core_raw
==>
begin
  core_raw := true;
end;

-- the minimum length lets both domains see every reset
rule "core reset released"
  core_raw & core_rst & seen_core_down
==>
begin
  core_raw := false;
end;

rule "core enters reset"
  core_raw & !core_rst
==>
begin
  core_rst := true;

  req_ready := false;
  upd_ready := false;
  undefine flight;
  count := 0;
  sink_expect := src_tag;
  upd_busy := false;
  sweep_done := false;

  need_cfg := true;
  cfg_ready := false;
  cfg_ack := false;
  cfg_armed := false;
  core_cfg.lookup := false;
  core_cfg.seed := false;
  hash_seed := false;

  read_ack := false;
  read_armed := false;
  if tracer = TRACE_COUNTER then
    tracer := TRACE_NONE;
  endif;
end;

rule "core leaves reset"
  !core_raw & core_rst
==>
begin
  core_rst := false;
  cfg_armed := copy_state != COPY_REQ;
  read_armed := read_state != READ_REQ;
end;

rule "APB reset asserted"
  !settle & !apb_rst
==>
begin
  apb_rst := true;
  regs.lookup := false;
  regs.seed := false;
  inject := false;
  arm_pending := false;
  arm_owed := false;
  copy_pending := true;
  if copy_state = COPY_REQ then
    cfg_req_falls();
  endif;
  copy_state := COPY_DROP;
  undefine holding;
  undefine holding_arm;
  if read_state = READ_REQ then
    cover read_ack "APB reset cuts a counter read after its snapshot";
    read_cut();
    read_req_falls();
  endif;
  read_state := READ_DROP;
end;

rule "APB reset released"
  apb_rst
==>
begin
  apb_rst := false;
end;

-- synchronisers into pclk
-- the pclk side reads the core's own out-of-reset status, never rst_n, and
-- abandons what needs the core as soon as it sees the core in reset
rule "pclk sees the core reset change"
  seen_core_down != core_rst
==>
begin
  seen_core_down := core_rst;
  if seen_core_down & !apb_rst then
    arm_pending := false;
    arm_owed := false;
    if copy_state = COPY_REQ then
      cover seen_cfg_ack "copy abandoned with its acknowledge already seen";
      copy_state := COPY_DROP;
      undefine holding;
      undefine holding_arm;
      cfg_req_falls();
    endif;
    if read_state = READ_REQ then
      cover true "counter read ends with PSLVERR after it started";
      apb_read := false;
      read_state := READ_DROP;
      read_cut();
      read_req_falls();
    endif;
  endif;
end;

rule "pclk sees need_cfg change"
  seen_need_cfg != need_cfg
==>
begin
  seen_need_cfg := need_cfg;
end;

rule "pclk sees the configuration acknowledge change"
  seen_cfg_ack != cfg_ack
==>
begin
  seen_cfg_ack := cfg_ack;
  if seen_cfg_ack & copy_state = COPY_IDLE then
    error "configuration acknowledge without a request";
  endif;
end;

rule "pclk sees the counter acknowledge change"
  seen_read_ack != read_ack
==>
begin
  seen_read_ack := read_ack;
  if seen_read_ack & read_state = READ_IDLE then
    error "counter acknowledge without a request";
  endif;
end;

-- configuration copy, pclk side
rule "copy starts"
  !apb_rst & copy_state = COPY_IDLE & (copy_pending | seen_need_cfg)
  & !seen_core_down & !seen_cfg_ack
==>
begin
  holding := regs;
  holding_arm := arm_pending;
  arm_pending := false;
  copy_pending := false;
  copy_state := COPY_REQ;
  cfg_req_rises();
end;

rule "copy acknowledged"
  !apb_rst & copy_state = COPY_REQ & seen_cfg_ack
==>
begin
  copy_state := COPY_DROP;
  undefine holding;
  undefine holding_arm;
  cfg_req_falls();
end;

rule "copy returns to idle"
  !apb_rst & copy_state = COPY_DROP & !seen_cfg_ack
==>
begin
  copy_state := COPY_IDLE;
end;

-- counter read, pclk side
rule "counter read refused while the core is in reset"
  !apb_rst & apb_read & read_state = READ_IDLE & seen_core_down
==>
begin
  apb_read := false;
end;

ruleset tick: boolean do
  rule "counter request raised"
    !apb_rst & apb_read & read_state = READ_IDLE & !seen_core_down
    & !seen_read_ack & (tick -> tracer = TRACE_NONE)
  ==>
  begin
    read_state := READ_REQ;
    read_req_rises(tick);
  end;
end;

rule "counter read returns the snapshot"
  !apb_rst & read_state = READ_REQ & seen_read_ack
==>
begin
  if !snapshot_live then
    error "counter read returned a stale snapshot";
  endif;
  cover tracer = TRACE_SNAPSHOT "counter read returns a counted event";
  if tracer = TRACE_SNAPSHOT then
    tracer := TRACE_NONE;
  endif;
  snapshot_live := false;
  apb_read := false;
  read_state := READ_DROP;
  read_req_falls();
end;

rule "counter request returns to idle"
  !apb_rst & read_state = READ_DROP & !seen_read_ack
==>
begin
  read_state := READ_IDLE;
end;

-- core
rule "core counts an event"
  !settle & !core_rst & tracer = TRACE_NONE
==>
begin
  tracer := TRACE_COUNTER;
end;

-- the sources and the sink may change valid and ready in any cycle
ruleset take: boolean; give: boolean; update_take: boolean;
        frees: boolean; finishes: boolean; sweeps: boolean do
  rule "core clock edge"
    !core_rst
    & (take -> req_ready & !settle)
    & (give -> res_valid())
    & (update_take -> upd_ready & !settle)
    & (frees -> queued() > 0)
    & (finishes -> upd_busy)
    & (sweeps -> !sweep_done)
  ==>
  var
    held: boolean;
    slot: 0..DEPTH;
  begin
    held := req_ready;

    -- result port
    if give then
      cover take "result and request handshakes in one cycle";
      if flight[0].tag != sink_expect then
        error "result out of batch order";
      endif;
      sink_expect := next_tag(sink_expect);
      for i: 0..DEPTH - 2 do
        flight[i] := flight[i + 1];
      endfor;
      undefine flight[DEPTH - 1];
      count := count - 1;
    endif;

    -- oldest queued lookup leaves its slot
    if frees then
      slot := DEPTH;
      for i: 0..DEPTH - 1 do
        if slot = DEPTH & i < count then
          if flight[i].stage = QUEUED then
            slot := i;
          endif;
        endif;
      endfor;
      flight[slot].stage := COMPUTED;
    endif;

    -- request port
    if take then
      if !sweep_done | !cfg_ready then
        error "batch accepted before sweep and configuration copy";
      endif;
      if queued() >= CREDITS then
        error "batch accepted without a lane credit";
      endif;
      if count = DEPTH then
        error "batch accepted with the result FIFO full";
      endif;
      flight[count].tag := src_tag;
      flight[count].stage := QUEUED;
      count := count + 1;
      src_tag := next_tag(src_tag);
    endif;

    -- gather
    if count > 0 then
      if flight[0].stage = COMPUTED then
        flight[0].stage := PRESENTED;
      endif;
    endif;

    -- update port
    if update_take then
      if upd_busy then
        error "update accepted with the update buffer busy";
      endif;
      if !sweep_done | !cfg_ready then
        error "update accepted before sweep and configuration copy";
      endif;
      cover core_cfg.lookup & count = DEPTH "update accepted with the result FIFO full";
      upd_busy := true;
    elsif finishes then
      upd_busy := false;
    endif;

    if sweeps then
      sweep_done := true;
    endif;

    -- seeds move only at an edge without a request handshake and with no batch in flight
    if !held & count = 0 then
      cover hash_seed != core_cfg.seed & core_cfg.lookup "seed moves with LOOKUP_EN set";
      hash_seed := core_cfg.seed;
    endif;

    -- ready flops take the state after this edge
    req_ready := queued() < CREDITS & count < DEPTH & lookup_open();
    upd_ready := !upd_busy & !finishes & cfg_ready & sweep_done;
  end;
end;

invariant "no port ready while the core is in reset"
  core_rst -> (!req_ready & !upd_ready);

invariant "core holds the written configuration once the copy settles"
  settled() -> (cfg_ready & core_cfg = regs & !arm_pending & !arm_owed);

-- each of these stays reachable from every state
liveness "configuration copy completes"
  settled();

liveness "counter read completes"
  !apb_read & read_state = READ_IDLE & !read_ack & !seen_read_ack;

liveness "accepted batches complete"
  count = 0;

liveness "accepted update completes"
  !upd_busy;

liveness "request port reopens"
  !regs.lookup | req_ready;

liveness "update port reopens"
  upd_ready;
