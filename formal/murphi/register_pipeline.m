-- ============================================================================
-- register_pipeline.m  Register port, table shadow and commit, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  TICKS          : 12;   -- a frame in twelfths: 4 capture, 3 core, 2 control edges
  MIN_AHEAD      : 8;    -- smallest accepted distance of F from the control copy
  TABLE_WRITES   : 2;
  COMMITS        : 2;
  CORE_RESETS    : 1;
  CONTROL_RESETS : 1;
  RESET_FRAMES   : 4;    -- longest core reset in the model
  LAG            : 3;    -- frames by which a copy of the board frame can trail

  -- Frames of delay from input frame n to the core frame in which a stage
  -- takes frame n: slot read, mapper and threshold, resolver.
  STAGES  : 3;
  DELAY_0 : 3;
  DELAY_1 : 4;
  DELAY_2 : 6;

  -- Design choices, each with a counterexample when flipped
  CORE_KEEPS_HANDSHAKE       : true;
  CORE_KEEPS_TABLES          : true;
  LOAD_AT_OR_AFTER           : true;
  CONTROL_RESET_KEEPS_COMMIT : true;
  REFUSE_WRITES_PENDING      : true;

type
  tick_t    : 0..TICKS - 1;
  lag_t     : 0..LAG;
  ahead_t   : -16..MIN_AHEAD;         -- F minus the board frame
  phase_t   : 0..3;                   -- board frame modulo 4
  version_t : 0..TABLE_WRITES;
  stage_t   : 0..STAGES - 1;
  clock_t   : enum { CAPTURE, CORE, CONTROL };
  request_t : enum { NONE, TABLE_WRITE, COMMIT_EARLY, COMMIT_NEAREST, STATUS_READ };

-- Frame numbers are held as distances from the board frame, which keeps the
-- state space free of the absolute count.
var
  -- ---------------------------------------------------------------- time
  tick           : tick_t;
  core_offset    : 0..3;
  control_offset : 0..5;
  edge_done      : array [clock_t] of boolean;
  board_phase    : phase_t;

  -- ---------------------------------------------------------------- control
  sync_lag       : array [0..1] of lag_t;   -- Gray copy of the board frame
  seen_lag       : lag_t;                   -- binary copy used by the check
  commit_toggle  : boolean;
  commit_ahead   : ahead_t;
  done_sync      : array [0..1] of boolean;
  response_due   : boolean;
  table_writes_left   : 0..TABLE_WRITES;
  commits_left        : 0..COMMITS;
  control_resets_left : 0..CONTROL_RESETS;

  -- ---------------------------------------------------------------- core
  core_running   : boolean;
  reset_frames   : 0..RESET_FRAMES;
  toggle_sync    : array [0..1] of boolean;
  toggle_seen    : boolean;
  done_toggle    : boolean;
  armed          : array [stage_t] of boolean;
  core_resets_left : 0..CORE_RESETS;

  -- ---------------------------------------------------------------- ghost
  shadow_version    : version_t;
  committed_version : version_t;
  active_version    : array [stage_t] of version_t;
  used_first        : array [phase_t] of version_t;
  used_second       : array [phase_t] of version_t;

-- ---------------------------------------------------------------- helpers
function edge_due(c: clock_t): boolean;
begin
  switch c
  case CAPTURE:
    return tick % 3 = 0;
  case CORE:
    return (tick + TICKS - core_offset - 1) % 4 = 0;
  case CONTROL:
    return (tick + TICKS - control_offset) % 6 = 0;
  end;
end;

-- Core band 0 starts one to four twelfths after the board frame boundary,
-- so the core frame number equals the board frame number there.
function core_band(): 0..2;
begin
  return ((tick + TICKS - core_offset - 1) % TICKS) / 4;
end;

function pending(): boolean;
begin
  return commit_toggle != done_sync[1];
end;

function stage_delay(s: stage_t): 0..8;
begin
  if s = 0 then return DELAY_0;
  elsif s = 1 then return DELAY_1;
  else return DELAY_2;
  end;
end;

function older(l: lag_t): lag_t;
begin
  assert l < LAG "a frame copy trails by more than the model holds";
  return l + 1;
end;

-- ---------------------------------------------------------------- start
ruleset oc: 0..3; ot: 0..5 do
  startstate "clock phases"
  begin
    tick := 0;
    core_offset := oc;
    control_offset := ot;
    for c: clock_t do edge_done[c] := false; end;
    board_phase := 0;

    for i: 0..1 do
      sync_lag[i] := 0;
      done_sync[i] := false;
      toggle_sync[i] := false;
    end;
    seen_lag := 0;
    commit_toggle := false;
    undefine commit_ahead;
    response_due := false;
    table_writes_left := TABLE_WRITES;
    commits_left := COMMITS;
    control_resets_left := CONTROL_RESETS;

    core_running := true;
    reset_frames := 0;
    toggle_seen := false;
    done_toggle := false;
    core_resets_left := CORE_RESETS;

    shadow_version := 0;
    committed_version := 0;
    for s: stage_t do
      armed[s] := false;
      active_version[s] := 0;
    end;
    undefine used_first;
    undefine used_second;
  end;
end;

-- ---------------------------------------------------------------- time
rule "next tick"
  forall c: clock_t do !edge_due(c) | edge_done[c] end
==>
begin
  tick := (tick + 1) % TICKS;
  for c: clock_t do edge_done[c] := false; end;
end;

-- ---------------------------------------------------------------- capture
rule "capture edge"
  edge_due(CAPTURE) & !edge_done[CAPTURE] & !(tick = 0 & reset_frames = RESET_FRAMES)
==>
begin
  edge_done[CAPTURE] := true;
  if tick = 0 then
    board_phase := (board_phase + 1) % 4;
    for i: 0..1 do sync_lag[i] := older(sync_lag[i]); end;
    seen_lag := older(seen_lag);
    if !isundefined(commit_ahead) then
      assert commit_ahead > -16 "a commit stays pending long after its frame";
      commit_ahead := commit_ahead - 1;
    end;
    if !core_running then
      reset_frames := reset_frames + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------- control
procedure control_clock(request: request_t);
var distance: 0..MIN_AHEAD;
begin
  edge_done[CONTROL] := true;

  -- Every flop reads its input before any of them changes.
  response_due := request != NONE;
  switch request
  case TABLE_WRITE:
    table_writes_left := table_writes_left - 1;
    if !(REFUSE_WRITES_PENDING & pending()) then
      shadow_version := shadow_version + 1;
    end;
  case COMMIT_EARLY, COMMIT_NEAREST:
    commits_left := commits_left - 1;
    if request = COMMIT_EARLY then
      distance := MIN_AHEAD - 1;
    else
      distance := MIN_AHEAD;
    end;
    if !pending() & distance >= MIN_AHEAD then
      commit_toggle := !commit_toggle;
      commit_ahead := distance - seen_lag;
      committed_version := shadow_version;
    end;
  end;

  seen_lag := sync_lag[1];
  sync_lag[1] := sync_lag[0];
  sync_lag[0] := 0;
  done_sync[1] := done_sync[0];
  done_sync[0] := done_toggle;
end;

rule "control edge, idle"
  edge_due(CONTROL) & !edge_done[CONTROL]
==>
begin
  control_clock(NONE);
end;

rule "control edge, table write"
  edge_due(CONTROL) & !edge_done[CONTROL] & !response_due & table_writes_left > 0
==>
begin
  control_clock(TABLE_WRITE);
end;

rule "control edge, commit below the minimum"
  edge_due(CONTROL) & !edge_done[CONTROL] & !response_due & commits_left > 0
==>
begin
  control_clock(COMMIT_EARLY);
end;

rule "control edge, commit at the minimum"
  edge_due(CONTROL) & !edge_done[CONTROL] & !response_due & commits_left > 0
==>
begin
  control_clock(COMMIT_NEAREST);
end;

rule "control edge, status read"
  edge_due(CONTROL) & !edge_done[CONTROL] & !response_due
==>
begin
  control_clock(STATUS_READ);
end;

-- The tables, the commit toggle and its synchronizer are kept by a control
-- reset. Only the port state is cleared.
rule "control reset"
  control_resets_left > 0
==>
begin
  control_resets_left := control_resets_left - 1;
  response_due := false;
  if !CONTROL_RESET_KEEPS_COMMIT then
    commit_toggle := false;
    done_sync[0] := false;
    done_sync[1] := false;
  end;
end;

-- ---------------------------------------------------------------- core
procedure stage_take(s: stage_t);
var relative: -24..16;
    phase: phase_t;
begin
  phase := (board_phase + 4 - stage_delay(s) % 4) % 4;
  if armed[s] then
    relative := commit_ahead + stage_delay(s);
    if relative = 0 | LOAD_AT_OR_AFTER & relative < 0 then
      assert shadow_version = committed_version "shadow changed while a commit was pending";
      active_version[s] := shadow_version;
      armed[s] := false;
      if s = STAGES - 1 then
        done_toggle := toggle_seen;
      end;
    end;
  end;

  if s = 0 then
    used_first[phase] := active_version[s];
  elsif s = 1 then
    used_second[phase] := active_version[s];
  else
    if !isundefined(used_first[phase]) & !isundefined(used_second[phase]) then
      assert used_first[phase] = active_version[s] & used_second[phase] = active_version[s]
        "a frame was decided with a mix of tables";
    end;
    undefine used_first[phase];
    undefine used_second[phase];
  end;
end;

rule "core edge"
  edge_due(CORE) & !edge_done[CORE]
==>
var new_commit: boolean;
begin
  edge_done[CORE] := true;
  new_commit := toggle_sync[1] != toggle_seen;
  toggle_sync[1] := toggle_sync[0];
  toggle_sync[0] := commit_toggle;

  if new_commit then
    toggle_seen := !toggle_seen;
    for s: stage_t do armed[s] := true; end;
  end;

  if core_running & core_band() = 0 then
    stage_take(STAGES - 1);
    stage_take(1);
    stage_take(0);
  end;

  if forall s: stage_t do !armed[s] end & !pending() then
    undefine commit_ahead;
  end;
end;

-- A core reset drops the frames in flight, and the core frame restarts from
-- the board frame after it. The active tables, the commit handshake and the
-- armed flags are outside the core reset, so a commit in flight completes.
rule "core reset"
  core_running & core_resets_left > 0 & edge_due(CORE) & !edge_done[CORE]
==>
begin
  edge_done[CORE] := true;
  core_resets_left := core_resets_left - 1;
  core_running := false;
  reset_frames := 0;
  if !CORE_KEEPS_TABLES then
    for s: stage_t do active_version[s] := 0; end;
  end;
  undefine used_first;
  undefine used_second;
  if !CORE_KEEPS_HANDSHAKE then
    for s: stage_t do armed[s] := false; end;
    toggle_sync[0] := false;
    toggle_sync[1] := false;
    toggle_seen := false;
    done_toggle := false;
  end;
end;

rule "core reset release"
  !core_running
==>
begin
  core_running := true;
  reset_frames := 0;
end;

-- ---------------------------------------------------------------- properties
invariant "a stage holds only committed tables"
  forall s: stage_t do active_version[s] <= committed_version end;
