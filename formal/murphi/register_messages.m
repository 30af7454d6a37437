-- ============================================================================
-- register_messages.m  Host, lossy network and board session protocol
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  WRITES        : 2;   -- values 1..WRITES written in order to one register
  NET_SLOTS     : 2;   -- datagrams in flight per direction
  SESSIONS      : 12;  -- board session identifiers 0..SESSIONS
  HOST_RESTARTS : 1;
  BOARD_RESETS  : 1;
  DUPLICATES    : 1;

  -- Design choices, each with a counterexample when flipped
  OPEN_BY_NONCE        : true;
  RESET_KEEPS_SESSION  : true;
  REPEAT_FROM_STORE    : true;

type
  value_t   : 0..WRITES;
  seq_t     : 0..WRITES + 2;
  session_t : 0..SESSIONS;
  epoch_t   : 0..HOST_RESTARTS;
  slot_t    : 0..NET_SLOTS - 1;

  request_kind_t : enum { REQ_OPEN, REQ_READ, REQ_WRITE };
  reply_kind_t   : enum { REP_OPEN, REP_READ, REP_WRITE, REP_SESSION, REP_SEQUENCE };

  request_t : record
    kind    : request_kind_t;
    session : session_t;     -- undefined for an open
    seq     : seq_t;
    value   : value_t;       -- write data, undefined otherwise
    nonce   : epoch_t;       -- open only
  end;

  reply_t : record
    kind    : reply_kind_t;
    session : session_t;
    seq     : seq_t;
    data    : value_t;       -- read data, undefined otherwise
    nonce   : epoch_t;       -- open only
  end;

  host_phase_t : enum { OPENING, READING, WRITING, DONE };

var
  -- ---------------------------------------------------------------- network
  to_board       : array [slot_t] of request_t;
  to_board_valid : array [slot_t] of boolean;
  to_host        : array [slot_t] of reply_t;
  to_host_valid  : array [slot_t] of boolean;
  duplicates_left : 0..DUPLICATES;

  -- ---------------------------------------------------------------- host
  host_phase    : host_phase_t;
  host_epoch    : epoch_t;
  host_session  : session_t;
  host_seq      : seq_t;          -- last number acknowledged in the session
  host_next     : value_t;        -- next value to write
  restarts_left : 0..HOST_RESTARTS;

  -- ---------------------------------------------------------------- board
  board_session  : session_t;     -- kept through a control reset
  board_open     : boolean;
  board_nonce    : epoch_t;
  board_last     : seq_t;
  board_stored   : reply_t;
  board_register : value_t;       -- a table entry, kept through a control reset
  resets_left    : 0..BOARD_RESETS;

-- ---------------------------------------------------------------- helpers
function free_to_board(): boolean;
begin
  for i: slot_t do
    if !to_board_valid[i] then return true; end;
  end;
  return false;
end;

procedure send_request(r: request_t);
begin
  for i: slot_t do
    if !to_board_valid[i] then
      to_board[i] := r;
      to_board_valid[i] := true;
      return;
    end;
  end;
end;

-- A full network drops the datagram, which is one more loss.
procedure send_reply(r: reply_t);
begin
  for i: slot_t do
    if !to_host_valid[i] then
      to_host[i] := r;
      to_host_valid[i] := true;
      return;
    end;
  end;
end;

function outstanding(): request_t;
var r: request_t;
begin
  undefine r;
  switch host_phase
  case OPENING:
    r.kind := REQ_OPEN;
    r.seq := 0;
    r.nonce := host_epoch;
  case READING:
    r.kind := REQ_READ;
    r.session := host_session;
    r.seq := host_seq + 1;
  case WRITING:
    r.kind := REQ_WRITE;
    r.session := host_session;
    r.seq := host_seq + 1;
    r.value := host_next;
  end;
  return r;
end;

procedure host_reopen();
begin
  host_phase := OPENING;
  undefine host_session;
  undefine host_seq;
  undefine host_next;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine to_board;
  undefine to_host;
  for i: slot_t do
    to_board_valid[i] := false;
    to_host_valid[i] := false;
  end;
  duplicates_left := DUPLICATES;

  host_epoch := 0;
  host_reopen();
  restarts_left := HOST_RESTARTS;

  board_session := 0;
  board_open := false;
  undefine board_nonce;
  undefine board_last;
  undefine board_stored;
  board_register := 0;
  resets_left := BOARD_RESETS;
end;

-- ---------------------------------------------------------------- host
rule "host sends or retries"
  host_phase != DONE & free_to_board()
==>
begin
  send_request(outstanding());
end;

rule "host restarts"
  restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  host_epoch := host_epoch + 1;
  host_reopen();
end;

ruleset i: slot_t do
  rule "host takes reply"
    to_host_valid[i]
  ==>
  var m: reply_t;
      mine: boolean;
  begin
    m := to_host[i];
    to_host_valid[i] := false;
    undefine to_host[i];

    if host_phase = OPENING then
      if m.kind = REP_OPEN & m.nonce = host_epoch then
        host_session := m.session;
        host_seq := m.seq;
        host_phase := READING;
      end;
    elsif host_phase = READING | host_phase = WRITING then
      mine := m.kind != REP_OPEN & m.session = host_session & m.seq = host_seq + 1;
      if mine then
        switch m.kind
        case REP_SESSION:
          host_reopen();
        case REP_SEQUENCE:
          error "sequence refusal of the outstanding request";
        case REP_READ:
          assert host_phase = READING "read reply to a write";
          assert m.data = board_register "read data differs from the register";
          host_seq := host_seq + 1;
          if m.data = WRITES then
            host_phase := DONE;
            undefine host_next;
          else
            host_next := m.data + 1;
            host_phase := WRITING;
          end;
        case REP_WRITE:
          assert host_phase = WRITING "write reply to a read";
          host_seq := host_seq + 1;
          if host_next = WRITES then
            host_phase := DONE;
            undefine host_next;
          else
            host_next := host_next + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- network
ruleset i: slot_t do
  rule "network loses request"
    to_board_valid[i]
  ==>
  begin
    to_board_valid[i] := false;
    undefine to_board[i];
  end;

  rule "network loses reply"
    to_host_valid[i]
  ==>
  begin
    to_host_valid[i] := false;
    undefine to_host[i];
  end;

  rule "network duplicates request"
    to_board_valid[i] & duplicates_left > 0 & free_to_board()
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    send_request(to_board[i]);
  end;
end;

-- ---------------------------------------------------------------- board
procedure board_execute(m: request_t);
var r: reply_t;
begin
  undefine r;
  r.session := board_session;
  r.seq := m.seq;
  if m.kind = REQ_READ then
    r.kind := REP_READ;
    r.data := board_register;
  else
    assert board_register + 1 = m.value "write applied twice or out of order";
    board_register := m.value;
    r.kind := REP_WRITE;
  end;
  board_last := m.seq;
  board_stored := r;
  send_reply(r);
end;

ruleset i: slot_t do
  rule "board takes request"
    to_board_valid[i]
  ==>
  var m: request_t;
      r: reply_t;
  begin
    m := to_board[i];
    to_board_valid[i] := false;
    undefine to_board[i];
    undefine r;

    if m.kind = REQ_OPEN then
      if OPEN_BY_NONCE & board_open & board_nonce = m.nonce then
        r.kind := REP_OPEN;
        r.session := board_session;
        r.seq := board_last;
        r.nonce := m.nonce;
        send_reply(r);
      else
        assert board_session < SESSIONS "session identifiers exhausted in the model";
        board_session := board_session + 1;
        board_open := true;
        board_nonce := m.nonce;
        board_last := m.seq;
        undefine board_stored;
        r.kind := REP_OPEN;
        r.session := board_session;
        r.seq := m.seq;
        r.nonce := m.nonce;
        send_reply(r);
      end;
    elsif !board_open | m.session != board_session then
      r.kind := REP_SESSION;
      r.session := m.session;
      r.seq := m.seq;
      send_reply(r);
    elsif m.seq = board_last + 1 then
      board_execute(m);
    elsif m.seq = board_last & !isundefined(board_stored.kind) then
      if REPEAT_FROM_STORE then
        send_reply(board_stored);
      else
        board_execute(m);
      end;
    else
      r.kind := REP_SEQUENCE;
      r.session := m.session;
      r.seq := m.seq;
      send_reply(r);
    end;
  end;
end;

rule "board control reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if !RESET_KEEPS_SESSION then
    board_session := 0;
  end;
  board_open := false;
  undefine board_nonce;
  undefine board_last;
  undefine board_stored;
end;

-- ---------------------------------------------------------------- properties
invariant "register never ahead of the writes"
  board_register <= WRITES;

invariant "done host sees every write applied"
  host_phase = DONE -> board_register = WRITES;

liveness "host can always finish"
  host_phase = DONE;

-- A finished host is an end state, not a deadlock.
rule "host finished"
  host_phase = DONE
==>
begin
end;
