-- Bank lookup pipeline model

-- Fixes under test, 0 removes each
const
  FIX_UPDATE_REPLAY : 1;
  FIX_FILL_REPLAY : 1;

-- Sizes
const
  HOST_HEADERS : 4;
  QUEUE_DEPTH : 2;
  MISS_ENTRIES : 2;
  MISS_WAIT : 2;
  HOLD_ENTRIES : 2;
  REPLAY_DEPTH : 6;
  BLOCK_B : 0;
  BLOCK_C : 1;
  LOC_OLD : 0;
  LOC_NEW : 1;

type
  block_t : 0..1;
  loc_t : 0..1;
  way_t : 0..1;
  miss_t : 0..MISS_ENTRIES - 1;
  seq_t : 1..HOST_HEADERS;
  count_t : 0..HOST_HEADERS;

  header_t : record
    block : block_t;
    write : boolean;
    seq : seq_t;
  end;

  entry_t : record
    valid : boolean;
    block : block_t;
    loc : loc_t;
  end;

  set_t : array [way_t] of entry_t;

  stage_t : record
    valid : boolean;
    header : header_t;
    ways : set_t;
    loc : loc_t;
    before_arm : boolean;
  end;

  miss_rec_t : record
    valid : boolean;
    block : block_t;
    loc : loc_t;
    stale : boolean;
    wait : array [0..MISS_WAIT - 1] of header_t;
    count : 0..MISS_WAIT;
  end;

  slot_state_t : enum { SLOT_IDLE, SLOT_ARMED, SLOT_ACKED, SLOT_COMMITTED, SLOT_DONE };

var
  -- host side and checks
  host_sent : count_t;
  sent : array [seq_t] of boolean;
  last_sent : array [block_t] of count_t;
  truth_b : loc_t;

  -- input register, bank queue and replay list
  input : stage_t;
  queue : array [0..QUEUE_DEPTH - 1] of header_t;
  queue_count : 0..QUEUE_DEPTH;
  replay : array [0..REPLAY_DEPTH - 1] of header_t;
  replay_count : 0..REPLAY_DEPTH;

  -- pipeline stages 2 to 5
  issue : stage_t;
  read : stage_t;
  decide : stage_t;
  output : stage_t;
  credit : boolean;

  -- one set, two ways, tree bit
  ways : set_t;
  lru : way_t;

  -- miss entries
  misses : array [miss_t] of miss_rec_t;

  -- watch slot and hold buffer
  slot : slot_state_t;
  holding : boolean;
  hold : array [0..HOLD_ENTRIES - 1] of header_t;
  hold_count : 0..HOLD_ENTRIES;

  -- hot-list location of B and the cycle-5 hit register that feeds it
  hot_loc : loc_t;
  hit_valid : boolean;
  hit_loc : loc_t;

-- Helpers

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_miss(m : miss_t);
begin
  undefine misses[m];
  misses[m].valid := false;
end;

function miss_for(b : block_t) : boolean;
begin
  return exists m : miss_t do misses[m].valid & misses[m].block = b end;
end;

function stage_has_block(s : stage_t; b : block_t) : boolean;
begin
  return s.valid & s.header.block = b;
end;

function waits_for_ack(s : stage_t) : boolean;
begin
  return s.valid & s.before_arm;
end;

-- Ack once nothing that was in the pipeline at the arm is still ahead of its grant
function arm_drained() : boolean;
begin
  return !waits_for_ack(issue) & !waits_for_ack(read) & !waits_for_ack(decide) & !waits_for_ack(output);
end;

procedure mark_before_arm(var s : stage_t);
begin
  if s.valid then
    s.before_arm := (s.header.block = BLOCK_B);
  end;
end;

procedure replay_prepend(h : header_t);
begin
  assert replay_count < REPLAY_DEPTH "replay list overflow";
  for i := REPLAY_DEPTH - 1 to 1 by -1 do
    if i <= replay_count then
      replay[i] := replay[i - 1];
    end;
  end;
  replay[0] := h;
  replay_count := replay_count + 1;
end;

procedure replay_pop();
begin
  for i := 0 to REPLAY_DEPTH - 2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[REPLAY_DEPTH - 1];
  replay_count := replay_count - 1;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- Write one entry, into the way holding the block, else the victim
procedure install(b : block_t; l : loc_t);
var
  w : way_t;
begin
  w := lru;
  for i : way_t do
    if ways[i].valid & ways[i].block = b then
      w := i;
    end;
  end;
  ways[w].valid := true;
  ways[w].block := b;
  ways[w].loc := l;
  if w = 0 then
    lru := 1;
  else
    lru := 0;
  end;
end;

-- Send lookups still in stages 2 to 4 to the head of the replay list, oldest first
procedure squash_lookups();
begin
  if issue.valid then
    replay_prepend(issue.header);
    clear_stage(issue);
  end;
  if read.valid then
    replay_prepend(read.header);
    clear_stage(read);
  end;
  if decide.valid then
    replay_prepend(decide.header);
    clear_stage(decide);
  end;
end;

function drained() : boolean;
begin
  return host_sent = HOST_HEADERS
       & !input.valid & queue_count = 0 & replay_count = 0
       & !issue.valid & !read.valid & !decide.valid & !output.valid
       & !hit_valid & hold_count = 0
       & (forall m : miss_t do !misses[m].valid end)
       & (slot = SLOT_IDLE | slot = SLOT_DONE);
end;

procedure reset_all();
begin
  host_sent := 0;
  for s : seq_t do
    sent[s] := false;
  end;
  for b : block_t do
    last_sent[b] := 0;
  end;
  truth_b := LOC_OLD;
  clear_stage(input);
  undefine queue;
  queue_count := 0;
  undefine replay;
  replay_count := 0;
  clear_stage(issue);
  clear_stage(read);
  clear_stage(decide);
  clear_stage(output);
  credit := true;
  for w : way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  lru := 0;
  for m : miss_t do
    clear_miss(m);
  end;
  slot := SLOT_IDLE;
  holding := false;
  undefine hold;
  hold_count := 0;
  hot_loc := LOC_OLD;
  hit_valid := false;
  undefine hit_loc;
end;

startstate "reset"
begin
  reset_all();
end;

-- One clock cycle
-- arrival: 0 none, 1 read of B, 2 write of B, 3 read of C
-- event: 0 none, 1 fill for miss entry 0, 2 fill for miss entry 1, 3 update
-- pulse: 0 none, 1 arm, 2 commit
ruleset arrival : 0..3; event : 0..3; pulse : 0..2; credit_back : boolean do
  rule "cycle"
    (arrival = 0 | (host_sent < HOST_HEADERS
                    & (queue_count < QUEUE_DEPTH - 1 | (queue_count < QUEUE_DEPTH & !input.valid))))
    & (event != 1 | (misses[0].valid & misses[0].count > 0))
    & (event != 2 | (misses[1].valid & misses[1].count > 0))
    & (event != 3 | slot = SLOT_COMMITTED)
    & (pulse != 1 | slot = SLOT_IDLE)
    & (pulse != 2 | slot = SLOT_ACKED)
    & (event != 3 | pulse = 0)
  ==>
  var
    h : header_t;
    l : loc_t;
    m : miss_t;
    hit : boolean;
    stall : boolean;
    cancel : boolean;
    sram_busy : boolean;
    free_miss : boolean;
    arrived : stage_t;
  begin
    sram_busy := false;

    -- stage 5: send with a credit
    if output.valid & credit then
      h := output.header;
      assert !sent[h.seq] "header sent twice";
      assert h.seq > last_sent[h.block] "same-block headers left out of order";
      sent[h.seq] := true;
      last_sent[h.block] := h.seq;
      credit := false;
      clear_stage(output);
    end;
    if credit_back then
      credit := true;
    end;

    -- hot list takes the cycle-5 hit register
    if hit_valid then
      hot_loc := hit_loc;
      hit_valid := false;
      undefine hit_loc;
    end;

    -- stage 4: decide
    stall := false;
    cancel := false;
    if decide.valid then
      h := decide.header;
      hit := false;
      for w : way_t do
        if decide.ways[w].valid & decide.ways[w].block = h.block then
          hit := true;
          l := decide.ways[w].loc;
        end;
      end;

      if miss_for(h.block) then
        -- merge into the live miss entry
        for i : miss_t do
          if misses[i].valid & misses[i].block = h.block then
            m := i;
          end;
        end;
        if misses[m].count < MISS_WAIT then
          cover "lookup merged into a miss entry" true;
          misses[m].wait[misses[m].count] := h;
          misses[m].count := misses[m].count + 1;
          clear_stage(decide);
        else
          stall := true;
        end;

      elsif h.block = BLOCK_B & slot != SLOT_IDLE & slot != SLOT_DONE
            & (slot = SLOT_COMMITTED | holding | h.write) then
        -- watched write or committed block goes to the hold buffer
        if hold_count < HOLD_ENTRIES then
          holding := true;
          hold[hold_count] := h;
          hold_count := hold_count + 1;
          clear_stage(decide);
        elsif slot = SLOT_COMMITTED then
          cover "full hold buffer stalls after the commit" true;
          stall := true;
        else
          cover "full hold buffer cancels" true;
          stall := true;
          cancel := true;
        end;

      elsif h.block = BLOCK_B & (slot = SLOT_ARMED | slot = SLOT_ACKED) then
        -- watched read goes to the stored old location
        if !output.valid then
          assert truth_b = LOC_OLD "watched read after the update";
          output := decide;
          output.loc := LOC_OLD;
          clear_stage(decide);
        else
          stall := true;
        end;

      elsif hit then
        if !output.valid then
          if h.block = BLOCK_B then
            assert l = truth_b "header used a stale entry";
            hit_valid := true;
            hit_loc := l;
          end;
          output := decide;
          output.loc := l;
          clear_stage(decide);
        else
          stall := true;
        end;

      else
        -- allocate a miss entry, or stall
        free_miss := false;
        for i : miss_t do
          if !misses[i].valid & !free_miss then
            free_miss := true;
            m := i;
          end;
        end;
        if free_miss then
          misses[m].valid := true;
          misses[m].block := h.block;
          misses[m].stale := false;
          if h.block = BLOCK_B then
            misses[m].loc := truth_b;
          else
            misses[m].loc := LOC_OLD;
          end;
          misses[m].wait[0] := h;
          misses[m].count := 1;
          clear_stage(decide);
        else
          stall := true;
        end;
      end;
    end;

    -- stages 3 and 2 advance when the stage ahead is free
    if !stall then
      if !decide.valid then
        decide := read;
        clear_stage(read);
      end;
      if !read.valid then
        read := issue;
        clear_stage(issue);
      end;
    end;

    -- update writes the new entry and releases the hold
    if event = 3 then
      cover "update replays a lookup that read the set" issue.valid | read.valid | decide.valid;
      sram_busy := true;
      install(BLOCK_B, LOC_NEW);
      truth_b := LOC_NEW;
      hot_loc := LOC_NEW;
      hit_valid := false;
      undefine hit_loc;
      for i : miss_t do
        if misses[i].valid & misses[i].block = BLOCK_B then
          misses[i].stale := true;
        end;
      end;
      if FIX_UPDATE_REPLAY = 1 then
        squash_lookups();
      end;
      for i := HOLD_ENTRIES - 1 to 0 by -1 do
        if i < hold_count then
          replay_prepend(hold[i]);
        end;
      end;
      undefine hold;
      hold_count := 0;
      holding := false;
      slot := SLOT_DONE;
    end;

    -- cancel releases the held headers to the old location through the replay list
    if cancel then
      squash_lookups();
      for i := HOLD_ENTRIES - 1 to 0 by -1 do
        if i < hold_count then
          replay_prepend(hold[i]);
        end;
      end;
      undefine hold;
      hold_count := 0;
      holding := false;
      slot := SLOT_DONE;
    end;

    -- fill installs unless stale or watched, waiting headers replay
    if event = 1 | event = 2 then
      if event = 1 then
        m := 0;
      else
        m := 1;
      end;
      cover "stale fill dropped" misses[m].stale;
      cover "fill for the watched block installs nothing" misses[m].block = BLOCK_B & slot != SLOT_IDLE & slot != SLOT_DONE;
      cover "fill replays a lookup of its block" stage_has_block(issue, misses[m].block) | stage_has_block(read, misses[m].block);
      if !misses[m].stale & !(misses[m].block = BLOCK_B & slot != SLOT_IDLE & slot != SLOT_DONE) then
        sram_busy := true;
        install(misses[m].block, misses[m].loc);
      end;
      if FIX_FILL_REPLAY = 1 then
        squash_lookups();
      end;
      for i := MISS_WAIT - 1 to 0 by -1 do
        if i < misses[m].count then
          replay_prepend(misses[m].wait[i]);
        end;
      end;
      clear_miss(m);
    end;

    -- stage 2: issue, replays first, then the queue, then the input register
    if !issue.valid & !sram_busy then
      if replay_count > 0 then
        issue.valid := true;
        issue.header := replay[0];
        replay_pop();
      elsif queue_count > 0 then
        issue.valid := true;
        issue.header := queue[0];
        queue_pop();
      elsif input.valid then
        issue := input;
        clear_stage(input);
      end;
      if issue.valid then
        issue.ways := ways;
        issue.before_arm := false;
      end;
    end;

    -- input register drains into the queue
    if input.valid then
      assert queue_count < QUEUE_DEPTH "bank queue overflow";
      queue[queue_count] := input.header;
      queue_count := queue_count + 1;
      clear_stage(input);
    end;

    -- stage 1: a new header
    if arrival != 0 then
      host_sent := host_sent + 1;
      undefine arrived;
      arrived.valid := true;
      arrived.header.seq := host_sent;
      arrived.header.write := (arrival = 2);
      if arrival = 3 then
        arrived.header.block := BLOCK_C;
      else
        arrived.header.block := BLOCK_B;
      end;
      input := arrived;
    end;

    -- watch pulses
    if pulse = 1 then
      slot := SLOT_ARMED;
      mark_before_arm(issue);
      mark_before_arm(read);
      mark_before_arm(decide);
      mark_before_arm(output);
    end;
    if pulse = 2 then
      slot := SLOT_COMMITTED;
      holding := true;
    end;
    if slot = SLOT_ARMED & arm_drained() then
      slot := SLOT_ACKED;
    end;
  end;
end;

-- Start again once everything has drained

rule "drained restart"
  drained()
==>
begin
  reset_all();
end;

-- Checks

invariant "a block sits in at most one way"
  !(ways[0].valid & ways[1].valid & ways[0].block = ways[1].block);

invariant "a cached entry of B is current"
  forall w : way_t do (ways[w].valid & ways[w].block = BLOCK_B) -> ways[w].loc = truth_b end;

invariant "every header leaves exactly once"
  drained() -> forall s : seq_t do sent[s] end;

invariant "hot list holds the current location once drained"
  drained() -> hot_loc = truth_b;

liveness "can always drain"
  drained();
