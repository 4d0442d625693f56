-- Migration protocol model

-- Fixes under test, 0 removes each
-- Pick level 1 refuses an arm only while the other slot watches, level 2 also while it releases
const
  FIX_DOUBLE_PICK : 2;
  FIX_COMMIT_STALL : 1;
  FIX_FRAME_RETURN : 1;

-- Sizes
const
  HOST_HEADERS : 3;
  BANK_QUEUE : 2;
  MISS_WAIT : 2;
  HOLD_ENTRIES : 2;
  XBAR_DEPTH : 2;
  CHANNEL_DEPTH : 2;
  MESSAGE_DEPTH : 4;
  FRAMES : 4;
  MIGRATIONS : 2;
  HOME : 0;
  JUNK : HOST_HEADERS + 1;

type
  frame_t : 0..FRAMES - 1;
  chan_t : 0..1;
  slot_t : 0..1;
  seq_t : 0..HOST_HEADERS;
  value_t : 0..JUNK;

  header_t : record
    seq : seq_t;
    write : boolean;
    value : value_t;
  end;

  routed_t : record
    header : header_t;
    frame : frame_t;
  end;

  held_t : record
    header : header_t;
    slot : slot_t;
  end;

  request_kind_t : enum { HOST_READ, HOST_WRITE, COPY_READ, COPY_WRITE, TABLE_READ, TABLE_WRITE };

  request_t : record
    kind : request_kind_t;
    frame : frame_t;
    header : header_t;
    slot : slot_t;
    value : value_t;
  end;

  slot_state_t : enum { SLOT_IDLE, SLOT_WATCH, SLOT_RELEASE_OLD, SLOT_RELEASE_NEW };

  slot_rec_t : record
    state : slot_state_t;
    acked : boolean;
    holding : boolean;
    committed : boolean;
    old_frame : frame_t;
    new_frame : frame_t;
    wait_grants : 0..XBAR_DEPTH;
  end;

  buffer_state_t : enum { BUF_IDLE, BUF_ARMING, BUF_TURN, BUF_READ, BUF_READ_WAIT, BUF_WRITE,
                          BUF_COMMIT_WAIT, BUF_TABLE, BUF_RETIRE, BUF_DRAIN };

  buffer_rec_t : record
    state : buffer_state_t;
    new_frame : frame_t;
    old_frame : frame_t;
    data : value_t;
  end;

  to_bank_kind_t : enum { MSG_ARM, MSG_COMMIT, MSG_UPDATE };

  to_bank_t : record
    kind : to_bank_kind_t;
    slot : slot_t;
    frame : frame_t;
  end;

  to_mig_kind_t : enum { MSG_ACK, MSG_REFUSE, MSG_CANCEL, MSG_COMMIT_ACK };

  to_mig_t : record
    kind : to_mig_kind_t;
    slot : slot_t;
    frame : frame_t;
  end;

var
  -- host side
  host_sent : seq_t;
  writes_accepted : value_t;
  last_seq_done : seq_t;

  -- bank queues
  bank_queue : array [0..BANK_QUEUE - 1] of header_t;
  bank_count : 0..BANK_QUEUE;
  replay : array [0..MISS_WAIT - 1] of header_t;
  replay_count : 0..MISS_WAIT;

  -- miss entry for block B
  miss_valid : boolean;
  miss_sent : boolean;
  miss_stale : boolean;
  miss_wait : array [0..MISS_WAIT - 1] of header_t;
  miss_count : 0..MISS_WAIT;

  -- cache way and hot-list entry for block B
  cache_valid : boolean;
  cache_frame : frame_t;
  hot_frame : frame_t;

  -- watch slots and shared hold buffer
  slots : array [slot_t] of slot_rec_t;
  hold : array [0..HOLD_ENTRIES - 1] of held_t;
  hold_count : 0..HOLD_ENTRIES;

  -- offer register, for the channel B was on when it was computed
  offer_valid : boolean;
  offer_chan : chan_t;

  -- per-bank crossbar FIFO
  xbar : array [0..XBAR_DEPTH - 1] of routed_t;
  xbar_count : 0..XBAR_DEPTH;

  -- DDR controller queue, in order
  channel : array [0..CHANNEL_DEPTH - 1] of request_t;
  channel_count : 0..CHANNEL_DEPTH;

  -- table line entry and line data in device DRAM
  table_frame : frame_t;
  memory : array [frame_t] of value_t;

  -- fill return to the bank
  fill_valid : boolean;
  fill_frame : frame_t;

  -- migration controller
  buffers : array [slot_t] of buffer_rec_t;
  free : array [frame_t] of boolean;
  started : 0..MIGRATIONS;

  -- pulses between controller and bank
  to_bank : array [0..MESSAGE_DEPTH - 1] of to_bank_t;
  to_bank_count : 0..MESSAGE_DEPTH;
  to_mig : array [0..MESSAGE_DEPTH - 1] of to_mig_t;
  to_mig_count : 0..MESSAGE_DEPTH;

-- Frame and channel helpers

function chan_of(f : frame_t) : chan_t;
begin
  if f = 0 | f = 3 then
    return 0;
  end;
  return 1;
end;

function other_chan(c : chan_t) : chan_t;
begin
  if c = 0 then
    return 1;
  end;
  return 0;
end;

-- Queue helpers

procedure pop_bank_queue();
begin
  for i := 0 to BANK_QUEUE - 2 do
    bank_queue[i] := bank_queue[i + 1];
  end;
  undefine bank_queue[BANK_QUEUE - 1];
  bank_count := bank_count - 1;
end;

procedure pop_replay();
begin
  for i := 0 to MISS_WAIT - 2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[MISS_WAIT - 1];
  replay_count := replay_count - 1;
end;

procedure pop_lookup(from_replay : boolean);
begin
  if from_replay then
    pop_replay();
  else
    pop_bank_queue();
  end;
end;

procedure push_xbar(h : header_t; f : frame_t);
begin
  assert xbar_count < XBAR_DEPTH "crossbar FIFO overflow";
  xbar[xbar_count].header := h;
  xbar[xbar_count].frame := f;
  xbar_count := xbar_count + 1;
end;

procedure pop_xbar();
begin
  for i := 0 to XBAR_DEPTH - 2 do
    xbar[i] := xbar[i + 1];
  end;
  undefine xbar[XBAR_DEPTH - 1];
  xbar_count := xbar_count - 1;
end;

procedure push_channel(r : request_t);
begin
  assert channel_count < CHANNEL_DEPTH "DDR controller overflow";
  channel[channel_count] := r;
  channel_count := channel_count + 1;
end;

procedure pop_channel();
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    channel[i] := channel[i + 1];
  end;
  undefine channel[CHANNEL_DEPTH - 1];
  channel_count := channel_count - 1;
end;

procedure send_bank(k : to_bank_kind_t; s : slot_t; f : frame_t);
begin
  assert to_bank_count < MESSAGE_DEPTH "controller-to-bank overflow";
  to_bank[to_bank_count].kind := k;
  to_bank[to_bank_count].slot := s;
  if k = MSG_COMMIT then
    to_bank[to_bank_count].frame := f;
  end;
  to_bank_count := to_bank_count + 1;
end;

procedure pop_to_bank();
begin
  for i := 0 to MESSAGE_DEPTH - 2 do
    to_bank[i] := to_bank[i + 1];
  end;
  undefine to_bank[MESSAGE_DEPTH - 1];
  to_bank_count := to_bank_count - 1;
end;

procedure send_mig(k : to_mig_kind_t; s : slot_t; f : frame_t);
begin
  assert to_mig_count < MESSAGE_DEPTH "bank-to-controller overflow";
  to_mig[to_mig_count].kind := k;
  to_mig[to_mig_count].slot := s;
  if k = MSG_ACK then
    to_mig[to_mig_count].frame := f;
  end;
  to_mig_count := to_mig_count + 1;
end;

procedure pop_to_mig();
begin
  for i := 0 to MESSAGE_DEPTH - 2 do
    to_mig[i] := to_mig[i + 1];
  end;
  undefine to_mig[MESSAGE_DEPTH - 1];
  to_mig_count := to_mig_count - 1;
end;

procedure idle_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_IDLE;
end;

procedure idle_buffer(b : slot_t);
begin
  undefine buffers[b];
  buffers[b].state := BUF_IDLE;
end;

-- Bank predicates

function watching_slot_exists() : boolean;
begin
  return exists s : slot_t do slots[s].state = SLOT_WATCH end;
end;

function first_watching_slot() : slot_t;
begin
  for s : slot_t do
    if slots[s].state = SLOT_WATCH then
      return s;
    end;
  end;
  error "no watching slot";
end;

function releasing() : boolean;
begin
  return exists s : slot_t do
    slots[s].state = SLOT_RELEASE_OLD | slots[s].state = SLOT_RELEASE_NEW
  end;
end;

function held_by(s : slot_t) : boolean;
begin
  return exists i : 0..HOLD_ENTRIES - 1 do i < hold_count & hold[i].slot = s end;
end;

-- A slot holds block B from its arm until its last held header has left.
function other_slot_holds(s : slot_t) : boolean;
begin
  if FIX_DOUBLE_PICK = 2 then
    return exists o : slot_t do o != s & slots[o].state != SLOT_IDLE end;
  end;
  if FIX_DOUBLE_PICK = 1 then
    return exists o : slot_t do o != s & slots[o].state = SLOT_WATCH end;
  end;
  return false;
end;

function any_slot_holds() : boolean;
begin
  if FIX_DOUBLE_PICK = 0 then
    return false;
  end;
  return exists o : slot_t do slots[o].state != SLOT_IDLE end;
end;

function migration_request_pending() : boolean;
begin
  return exists b : slot_t do
    buffers[b].state = BUF_READ | buffers[b].state = BUF_WRITE | buffers[b].state = BUF_TABLE
  end;
end;

function table_read_waiting() : boolean;
begin
  return miss_valid & !miss_sent;
end;

-- Table entry as the next table read will see it
function table_view() : frame_t;
var
  f : frame_t;
begin
  f := table_frame;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < channel_count & channel[i].kind = TABLE_WRITE then
      f := channel[i].frame;
    end;
  end;
  return f;
end;

-- Frame ownership
-- A free frame may be popped for another block at any time, so nothing
-- that can still send a host header to it may name it.
function frame_in_use(f : frame_t) : boolean;
begin
  if table_view() = f then
    return true;
  end;
  if cache_valid & cache_frame = f then
    return true;
  end;
  if hot_frame = f then
    return true;
  end;
  for s : slot_t do
    if slots[s].state = SLOT_WATCH & slots[s].old_frame = f then
      return true;
    end;
    if slots[s].state = SLOT_RELEASE_OLD & slots[s].old_frame = f then
      return true;
    end;
    if slots[s].state = SLOT_RELEASE_NEW & slots[s].new_frame = f then
      return true;
    end;
  end;
  for i := 0 to XBAR_DEPTH - 1 do
    if i < xbar_count & xbar[i].frame = f then
      return true;
    end;
  end;
  return false;
end;

-- Buffer owns its target frame from the pop to the table write
function targeting(b : slot_t) : boolean;
begin
  return buffers[b].state != BUF_IDLE & buffers[b].state != BUF_RETIRE & buffers[b].state != BUF_DRAIN;
end;

function settled() : boolean;
begin
  return (forall b : slot_t do buffers[b].state = BUF_IDLE end)
       & (forall s : slot_t do slots[s].state = SLOT_IDLE end)
       & to_bank_count = 0
       & to_mig_count = 0
       & !(exists i : 0..CHANNEL_DEPTH - 1 do i < channel_count & channel[i].kind = TABLE_WRITE end);
end;

function drained() : boolean;
begin
  return settled()
       & host_sent = HOST_HEADERS
       & bank_count = 0
       & replay_count = 0
       & !miss_valid
       & !fill_valid
       & hold_count = 0
       & xbar_count = 0
       & channel_count = 0;
end;

-- Reset with B at its home frame and frames 1 to 3 free

procedure reset_all();
begin
  host_sent := 0;
  writes_accepted := 0;
  last_seq_done := 0;
  undefine bank_queue;
  bank_count := 0;
  undefine replay;
  replay_count := 0;
  miss_valid := false;
  miss_sent := false;
  miss_stale := false;
  undefine miss_wait;
  miss_count := 0;
  cache_valid := false;
  undefine cache_frame;
  hot_frame := HOME;
  for s : slot_t do
    idle_slot(s);
  end;
  undefine hold;
  hold_count := 0;
  offer_valid := false;
  undefine offer_chan;
  undefine xbar;
  xbar_count := 0;
  undefine channel;
  channel_count := 0;
  table_frame := HOME;
  for f : frame_t do
    memory[f] := JUNK;
    free[f] := (f != HOME);
  end;
  memory[HOME] := 0;
  fill_valid := false;
  undefine fill_frame;
  for b : slot_t do
    idle_buffer(b);
  end;
  undefine to_bank;
  to_bank_count := 0;
  undefine to_mig;
  to_mig_count := 0;
  started := 0;
end;

startstate "reset"
begin
  reset_all();
end;

-- Host accepts a header to block B

ruleset write : boolean do
  rule "host header"
    host_sent < HOST_HEADERS & bank_count < BANK_QUEUE
  ==>
  var h : header_t;
  begin
    host_sent := host_sent + 1;
    if write then
      writes_accepted := writes_accepted + 1;
    end;
    h.seq := host_sent;
    h.write := write;
    h.value := writes_accepted;
    bank_queue[bank_count] := h;
    bank_count := bank_count + 1;
  end;
end;

-- Bank lookup, one header a step, replays first

rule "lookup"
  replay_count > 0 | bank_count > 0
==>
var
  h : header_t;
  from_replay : boolean;
  s : slot_t;
begin
  from_replay := replay_count > 0;
  if from_replay then
    h := replay[0];
  else
    h := bank_queue[0];
  end;

  -- wait behind headers leaving the hold buffer
  if releasing() then
    return;
  end;

  -- merge into the live miss entry ahead of any other rule
  if miss_valid then
    if miss_count < MISS_WAIT then
      miss_wait[miss_count] := h;
      miss_count := miss_count + 1;
      pop_lookup(from_replay);
    end;
    return;
  end;

  -- watched block
  if watching_slot_exists() then
    s := first_watching_slot();
    if slots[s].holding | h.write then
      if hold_count < HOLD_ENTRIES then
        slots[s].holding := true;
        hold[hold_count].header := h;
        hold[hold_count].slot := s;
        hold_count := hold_count + 1;
        pop_lookup(from_replay);
      elsif slots[s].committed & FIX_COMMIT_STALL = 1 then
        cover "full hold buffer stalls after the commit" true;
        return;
      elsif to_mig_count < MESSAGE_DEPTH then
        cover "full hold buffer cancels" true;
        send_mig(MSG_CANCEL, s, HOME);
        slots[s].state := SLOT_RELEASE_OLD;
      end;
      return;
    end;
    if xbar_count < XBAR_DEPTH then
      cover "read under the watch goes to the old frame" true;
      push_xbar(h, slots[s].old_frame);
      pop_lookup(from_replay);
    end;
    return;
  end;

  -- cache hit refreshes the hot-list location
  if cache_valid then
    if xbar_count < XBAR_DEPTH then
      hot_frame := cache_frame;
      push_xbar(h, cache_frame);
      pop_lookup(from_replay);
    end;
    return;
  end;

  -- cache miss allocates the miss entry
  miss_valid := true;
  miss_sent := false;
  miss_stale := false;
  miss_wait[0] := h;
  miss_count := 1;
  pop_lookup(from_replay);
end;

-- Fill from the table line

-- Hold the fill until replayed headers have been looked up
rule "fill"
  fill_valid & replay_count = 0
==>
begin
  if !miss_valid | !miss_sent then
    error "fill without a table read";
  end;

  -- install only when neither stale nor watched
  cover "stale fill dropped" miss_stale;
  cover "fill during the watch installs nothing" watching_slot_exists();
  if !miss_stale & !watching_slot_exists() then
    cache_valid := true;
    cache_frame := fill_frame;
  end;

  -- waiting headers go back through the lookup in order
  for i := 0 to MISS_WAIT - 1 do
    if i < miss_count then
      replay[i] := miss_wait[i];
    end;
  end;
  replay_count := miss_count;
  miss_valid := false;
  miss_sent := false;
  miss_stale := false;
  undefine miss_wait;
  miss_count := 0;
  fill_valid := false;
  undefine fill_frame;
end;

-- Other blocks evict B from its way

rule "evict"
  cache_valid
==>
begin
  cache_valid := false;
  undefine cache_frame;
end;

-- Release held headers in order

ruleset s : slot_t do
  rule "release held header"
    (slots[s].state = SLOT_RELEASE_OLD | slots[s].state = SLOT_RELEASE_NEW)
    & held_by(s) & xbar_count < XBAR_DEPTH
  ==>
  var
    i : 0..HOLD_ENTRIES;
    f : frame_t;
  begin
    i := 0;
    while hold[i].slot != s do
      i := i + 1;
    end;
    if slots[s].state = SLOT_RELEASE_OLD then
      f := slots[s].old_frame;
    else
      f := slots[s].new_frame;
    end;
    push_xbar(hold[i].header, f);
    for j := 0 to HOLD_ENTRIES - 2 do
      if j >= i then
        hold[j] := hold[j + 1];
      end;
    end;
    undefine hold[HOLD_ENTRIES - 1];
    hold_count := hold_count - 1;
  end;

  rule "slot returns to idle"
    (slots[s].state = SLOT_RELEASE_OLD | slots[s].state = SLOT_RELEASE_NEW)
    & !held_by(s)
    & (FIX_FRAME_RETURN = 0 | slots[s].state = SLOT_RELEASE_OLD | slots[s].wait_grants = 0)
  ==>
  begin
    idle_slot(s);
  end;

  rule "watch ack"
    slots[s].state = SLOT_WATCH & !slots[s].acked & slots[s].wait_grants = 0
    & to_mig_count < MESSAGE_DEPTH
  ==>
  begin
    slots[s].acked := true;
    send_mig(MSG_ACK, s, slots[s].old_frame);
  end;
end;

-- Bank takes one pulse from the controller

rule "bank message"
  to_bank_count > 0
==>
var
  m : to_bank_t;
begin
  m := to_bank[0];
  switch m.kind
  case MSG_ARM:
    if slots[m.slot].state != SLOT_IDLE then
      error "arm for a busy slot";
    end;
    if to_mig_count = MESSAGE_DEPTH then
      return;
    end;
    cover "arm with a write waiting for its grant"
      exists i : 0..XBAR_DEPTH - 1 do i < xbar_count & xbar[i].header.write end;
    if other_slot_holds(m.slot) then
      cover "arm of a held block refused" true;
      send_mig(MSG_REFUSE, m.slot, HOME);
    else
      slots[m.slot].state := SLOT_WATCH;
      slots[m.slot].acked := false;
      slots[m.slot].holding := false;
      slots[m.slot].committed := false;
      slots[m.slot].old_frame := hot_frame;
      slots[m.slot].wait_grants := xbar_count;
    end;

  case MSG_COMMIT:
    if slots[m.slot].state = SLOT_IDLE | slots[m.slot].state = SLOT_RELEASE_OLD then
      cover "commit after a cancel ignored" true;
    elsif slots[m.slot].state = SLOT_WATCH & !slots[m.slot].committed then
      if to_mig_count = MESSAGE_DEPTH then
        return;
      end;
      slots[m.slot].committed := true;
      slots[m.slot].holding := true;
      slots[m.slot].new_frame := m.frame;
      send_mig(MSG_COMMIT_ACK, m.slot, HOME);
    else
      error "commit in an unexpected slot state";
    end;

  case MSG_UPDATE:
    if slots[m.slot].state != SLOT_WATCH | !slots[m.slot].committed then
      error "update for a slot that is not committed";
    end;
    cache_valid := true;
    cache_frame := slots[m.slot].new_frame;
    hot_frame := slots[m.slot].new_frame;
    if miss_valid then
      miss_stale := true;
    end;
    slots[m.slot].state := SLOT_RELEASE_NEW;
    slots[m.slot].wait_grants := xbar_count;
  end;
  pop_to_bank();
end;

-- Offer register lags the hot list and the slots

rule "offer refresh"
  offer_valid != !any_slot_holds() | (offer_valid & offer_chan != chan_of(hot_frame))
==>
begin
  offer_valid := !any_slot_holds();
  if offer_valid then
    offer_chan := chan_of(hot_frame);
  else
    undefine offer_chan;
  end;
end;

-- Controller starts a migration on an idle buffer

ruleset b : slot_t; f : frame_t do
  rule "start migration"
    buffers[b].state = BUF_IDLE & slots[b].state = SLOT_IDLE
    & offer_valid & free[f] & chan_of(f) = other_chan(offer_chan)
    & started < MIGRATIONS & to_bank_count < MESSAGE_DEPTH
  ==>
  begin
    started := started + 1;
    free[f] := false;
    buffers[b].state := BUF_ARMING;
    buffers[b].new_frame := f;
    send_bank(MSG_ARM, b, HOME);
  end;
end;

-- Controller takes one pulse from the bank

rule "controller message"
  to_mig_count > 0
==>
var
  m : to_mig_t;
begin
  m := to_mig[0];
  alias buf : buffers[m.slot] do
    switch m.kind
    case MSG_ACK:
      if buf.state != BUF_ARMING then
        error "ack in an unexpected buffer state";
      end;
      buf.old_frame := m.frame;
      buf.state := BUF_TURN;

    case MSG_REFUSE:
      if buf.state != BUF_ARMING then
        error "refuse in an unexpected buffer state";
      end;
      free[buf.new_frame] := true;
      idle_buffer(m.slot);

    case MSG_CANCEL:
      switch buf.state
      case BUF_ARMING, BUF_TURN, BUF_READ, BUF_WRITE, BUF_COMMIT_WAIT:
        free[buf.new_frame] := true;
        idle_buffer(m.slot);
      case BUF_READ_WAIT:
        free[buf.new_frame] := true;
        buf.state := BUF_DRAIN;
        undefine buf.new_frame;
        undefine buf.old_frame;
      else
        error "cancel in an unexpected buffer state";
      end;

    case MSG_COMMIT_ACK:
      if buf.state != BUF_COMMIT_WAIT then
        error "commit ack in an unexpected buffer state";
      end;
      buf.state := BUF_TABLE;
    end;
  end;
  pop_to_mig();
end;

-- Copy read phase waits for its table turn

ruleset b : slot_t do
  rule "copy read phase"
    buffers[b].state = BUF_TURN & !table_read_waiting()
  ==>
  begin
    buffers[b].state := BUF_READ;
  end;
end;

-- Port grants, migration first

ruleset b : slot_t do
  rule "grant migration request"
    migration_request_pending()
    & (buffers[b].state = BUF_READ | buffers[b].state = BUF_WRITE | buffers[b].state = BUF_TABLE)
    & channel_count < CHANNEL_DEPTH & to_bank_count < MESSAGE_DEPTH
  ==>
  var
    r : request_t;
  begin
    undefine r;
    r.slot := b;
    switch buffers[b].state
    case BUF_READ:
      r.kind := COPY_READ;
      r.frame := buffers[b].old_frame;
      push_channel(r);
      buffers[b].state := BUF_READ_WAIT;

    case BUF_WRITE:
      r.kind := COPY_WRITE;
      r.frame := buffers[b].new_frame;
      r.value := buffers[b].data;
      push_channel(r);
      send_bank(MSG_COMMIT, b, buffers[b].new_frame);
      buffers[b].state := BUF_COMMIT_WAIT;

    case BUF_TABLE:
      r.kind := TABLE_WRITE;
      r.frame := buffers[b].new_frame;
      push_channel(r);
      send_bank(MSG_UPDATE, b, HOME);
      if FIX_FRAME_RETURN = 0 then
        if buffers[b].old_frame != HOME then
          free[buffers[b].old_frame] := true;
        end;
        idle_buffer(b);
      else
        buffers[b].state := BUF_RETIRE;
      end;
    end;
  end;

  rule "retire migration"
    buffers[b].state = BUF_RETIRE & slots[b].state = SLOT_IDLE
  ==>
  begin
    if buffers[b].old_frame != HOME then
      cover "old frame of a remapped block returned" true;
      free[buffers[b].old_frame] := true;
    end;
    idle_buffer(b);
  end;
end;

rule "grant table read"
  !migration_request_pending() & table_read_waiting() & channel_count < CHANNEL_DEPTH
==>
var
  r : request_t;
begin
  undefine r;
  r.kind := TABLE_READ;
  r.frame := HOME;
  push_channel(r);
  miss_sent := true;
end;

rule "grant bank header"
  !migration_request_pending() & xbar_count > 0 & channel_count < CHANNEL_DEPTH
==>
var
  r : request_t;
begin
  undefine r;
  if xbar[0].header.write then
    r.kind := HOST_WRITE;
  else
    r.kind := HOST_READ;
  end;
  r.frame := xbar[0].frame;
  r.header := xbar[0].header;
  push_channel(r);
  pop_xbar();
  for s : slot_t do
    if (slots[s].state = SLOT_WATCH | slots[s].state = SLOT_RELEASE_NEW) & slots[s].wait_grants > 0 then
      slots[s].wait_grants := slots[s].wait_grants - 1;
    end;
  end;
end;

-- DDR controller executes its oldest request

rule "channel executes"
  channel_count > 0
==>
var
  r : request_t;
begin
  r := channel[0];
  switch r.kind
  case HOST_READ, HOST_WRITE:
    assert r.header.seq > last_seq_done "same-block headers left out of order";
    last_seq_done := r.header.seq;
    if r.kind = HOST_WRITE then
      memory[r.frame] := r.header.value;
    else
      assert memory[r.frame] = r.header.value "host read missed the latest write";
    end;

  case COPY_READ:
    if buffers[r.slot].state = BUF_READ_WAIT then
      buffers[r.slot].data := memory[r.frame];
      buffers[r.slot].state := BUF_WRITE;
    elsif buffers[r.slot].state = BUF_DRAIN then
      cover "cancelled copy read drained" true;
      idle_buffer(r.slot);
    else
      error "copy data for a buffer that is not reading";
    end;

  case COPY_WRITE:
    memory[r.frame] := r.value;

  case TABLE_READ:
    assert !fill_valid "second fill in flight";
    fill_valid := true;
    fill_frame := table_frame;

  case TABLE_WRITE:
    table_frame := r.frame;
  end;
  pop_channel();
end;

-- Start again once everything has drained

rule "drained restart"
  drained()
==>
begin
  reset_all();
end;

-- Ownership

invariant "a free frame is not in use"
  forall f : frame_t do free[f] -> !frame_in_use(f) end;

invariant "two buffers never target one frame"
  !(targeting(0) & targeting(1) & buffers[0].new_frame = buffers[1].new_frame);

invariant "a target frame is not free"
  forall b : slot_t do targeting(b) -> !free[buffers[b].new_frame] end;

invariant "cache, table, hot list and free list agree when settled"
  settled() ->
    ((!cache_valid | cache_frame = table_frame)
     & hot_frame = table_frame
     & forall f : frame_t do f != HOME -> (free[f] = (f != table_frame)) end);

-- Data

invariant "no write lost once drained"
  drained() -> memory[table_frame] = writes_accepted;

-- Deadlock

liveness "can always drain"
  drained();
