-- Ring protocol of the burst store at message level

const
  RING_WORDS : 8;
  MAP_WORDS : 2;
  SLOT_MIN : 2;
  SLOT_MAX : 3;
  FRAME_SLOTS : 3;
  OUT_DEPTH : 2;

  -- Seeded faults, 0 for the real protocol:
  -- 1 the next frame's start overtakes the open frame's last slot
  -- 2 full check one word too generous
  -- 3 drain reads up to the head instead of the commit pointer
  -- 4 a dropped frame is counted at the drop and again at its abort
  -- 5 drain waits for two committed words before each read
  BUG : 0;

type
  addr_t : 0 .. RING_WORDS - 1;
  ptr_t : 0 .. 2 * RING_WORDS - 1;
  count_t : 0 .. 2 * RING_WORDS;
  frame_t : 0 .. 1;
  map_index_t : 0 .. MAP_WORDS;
  slot_len_t : SLOT_MIN .. SLOT_MAX;

  word_state_t : enum { FREE, RESERVED, WRITTEN, COMMITTED };

  -- owner is the frame whose record holds the word, data is what the SRAM holds
  word_t : record
    state : word_state_t;
    owner : frame_t;
    data : frame_t;
  end;

  alloc_state_t : enum { CLOSED, OPEN, DROPPED };
  packer_state_t : enum { BETWEEN, IN_FRAME };
  last_item_t : enum { ITEM_OTHER, ITEM_SLOT, ITEM_COMMIT_AFTER_SLOT, ITEM_COMMIT };

  out_entry_t : record
    pos : ptr_t;
    owner : frame_t;
    data : frame_t;
  end;

var
  ring : array [addr_t] of word_t;
  head : ptr_t;
  commit : ptr_t;
  tail : ptr_t;

  alloc_state : alloc_state_t;
  alloc_frame : frame_t;
  frame_base : ptr_t;
  frame_counted : boolean;
  drop_counted : boolean;

  packer_state : packer_state_t;
  packer_frame : frame_t;
  packer_maps : map_index_t;
  packer_slots : 0 .. FRAME_SLOTS;
  packer_late : 0 .. 2;

  out : array [0 .. OUT_DEPTH - 1] of out_entry_t;
  out_count : 0 .. OUT_DEPTH;
  expect : ptr_t;

  last_item : last_item_t;
  quiet : boolean;

-- Pointer arithmetic

function distance(upper : ptr_t; lower : ptr_t) : count_t;
begin
  return (upper + 2 * RING_WORDS - lower) % (2 * RING_WORDS);
end;

function advance(p : ptr_t; n : count_t) : ptr_t;
begin
  return (p + n) % (2 * RING_WORDS);
end;

function word_at(p : ptr_t) : addr_t;
begin
  return p % RING_WORDS;
end;

-- Allocator

procedure check_frame(f : frame_t);
begin
  if BUG != 1 then
    assert f = alloc_frame "item for a frame that is not the allocator's frame";
  end;
end;

procedure count_frame();
begin
  if BUG != 1 then
    assert !frame_counted "frame counted twice";
  end;
  frame_counted := true;
end;

procedure reserve(n : count_t);
begin
  for k : 0 .. 2 * RING_WORDS - 1 do
    if k < n then
      alias w : ring[word_at(advance(head, k))] do
        assert w.state = FREE "reservation takes a word that is still in use";
        w.state := RESERVED;
        w.owner := alloc_frame;
      end;
    end;
  end;
  head := advance(head, n);
end;

procedure drop_open_frame();
begin
  if BUG != 1 then
    assert frame_base = commit "open frame does not start at the commit pointer";
  end;

  for k : 0 .. 2 * RING_WORDS - 1 do
    if k < distance(head, frame_base) then
      alias w : ring[word_at(advance(frame_base, k))] do
        assert w.state = RESERVED | w.state = WRITTEN "drop frees a word outside the open frame";
        w.state := FREE;
        undefine w.owner;
        undefine w.data;
      end;
    end;
  end;

  head := frame_base;
  undefine frame_base;
  alloc_state := DROPPED;
end;

procedure frame_start(f : frame_t);
begin
  if alloc_state = OPEN then
    if BUG != 1 then
      error "frame start while the previous frame is open";
    end;
  elsif BUG != 1 then
    assert frame_counted "frame start before the previous frame was counted";
  end;

  frame_counted := false;
  drop_counted := false;
  alloc_frame := f;
  frame_base := head;

  if distance(head, tail) + MAP_WORDS <= RING_WORDS then
    cover "reservation right behind a record that is still draining"
      last_item = ITEM_COMMIT_AFTER_SLOT & tail != commit;
    cover "reservation wraps past the end of the ring"
      word_at(head) + MAP_WORDS > RING_WORDS;
    reserve(MAP_WORDS);
    alloc_state := OPEN;
  else
    cover "next frame dropped at its reservation right after a commit"
      last_item = ITEM_COMMIT_AFTER_SLOT;
    undefine frame_base;
    alloc_state := DROPPED;
    if BUG = 4 then
      count_frame();
      drop_counted := true;
    end;
  end;

  last_item := ITEM_OTHER;
end;

procedure frame_slot(f : frame_t; n : slot_len_t);
var first : ptr_t;
var limit : count_t;
begin
  if alloc_state = CLOSED then
    error "slot with no frame open";
  end;
  check_frame(f);
  last_item := ITEM_OTHER;

  if alloc_state = OPEN then
    if BUG = 2 then
      limit := RING_WORDS + 1;
    else
      limit := RING_WORDS;
    end;

    if distance(head, tail) + n <= limit then
      first := head;
      reserve(n);
      for k : 0 .. SLOT_MAX - 1 do
        if k < n then
          alias w : ring[word_at(advance(first, k))] do
            w.state := WRITTEN;
            w.data := f;
          end;
        end;
      end;
      last_item := ITEM_SLOT;
    else
      cover "slot overflows and drops its frame" true;
      drop_open_frame();
      if BUG = 4 then
        count_frame();
        drop_counted := true;
      end;
    end;
  end;
end;

procedure frame_map(f : frame_t; j : map_index_t);
begin
  if alloc_state = CLOSED then
    error "map word with no frame open";
  end;
  check_frame(f);
  last_item := ITEM_OTHER;

  if alloc_state = OPEN then
    assert j < MAP_WORDS "map word outside the reservation";
    alias w : ring[word_at(advance(frame_base, j))] do
      assert w.state = RESERVED & w.owner = f "map word outside its own reservation";
      w.state := WRITTEN;
      w.data := f;
    end;
  end;
end;

procedure frame_end(f : frame_t);
begin
  if alloc_state = CLOSED then
    error "frame end with no frame open";
  end;
  check_frame(f);

  if alloc_state = OPEN then
    for k : 0 .. 2 * RING_WORDS - 1 do
      if k < distance(head, commit) then
        alias w : ring[word_at(advance(commit, k))] do
          assert w.state = WRITTEN & w.owner = f "commit takes in a word that is not part of a complete record";
          w.state := COMMITTED;
        end;
      end;
    end;
    commit := head;
    undefine frame_base;
    alloc_state := CLOSED;
    count_frame();
    if last_item = ITEM_SLOT then
      last_item := ITEM_COMMIT_AFTER_SLOT;
    else
      last_item := ITEM_COMMIT;
    end;
  else
    -- The overflow count waits for the dropped frame's end, so a later abort can count it instead.
    cover "end of a dropped frame is discarded" true;
    if !drop_counted then
      count_frame();
    end;
    last_item := ITEM_OTHER;
  end;
end;

procedure frame_abort(f : frame_t);
begin
  if alloc_state = CLOSED then
    error "abort with no frame open";
  end;
  check_frame(f);

  if alloc_state = OPEN then
    cover "abort drops an open frame" true;
    drop_open_frame();
  else
    cover "abort of a frame already dropped for overflow" true;
  end;
  count_frame();
  last_item := ITEM_OTHER;
end;

-- Initial state

startstate "reset"
begin
  for a : addr_t do
    ring[a].state := FREE;
    undefine ring[a].owner;
    undefine ring[a].data;
  end;
  head := 0;
  commit := 0;
  tail := 0;

  alloc_state := CLOSED;
  undefine alloc_frame;
  undefine frame_base;
  frame_counted := true;
  drop_counted := false;

  packer_state := BETWEEN;
  packer_frame := 0;
  undefine packer_maps;
  undefine packer_slots;
  packer_late := 0;

  for i : 0 .. OUT_DEPTH - 1 do
    undefine out[i];
  end;
  out_count := 0;
  expect := 0;

  last_item := ITEM_OTHER;
  quiet := false;
end;

-- Packer

rule "packer sends frame start"
  !quiet & packer_state = BETWEEN
==>
begin
  frame_start(packer_frame);
  packer_state := IN_FRAME;
  packer_maps := 0;
  packer_slots := 0;
end;

ruleset n : slot_len_t do
  rule "packer sends slot"
    !quiet & packer_state = IN_FRAME & packer_late = 0 & packer_slots < FRAME_SLOTS
  ==>
  begin
    frame_slot(packer_frame, n);
    packer_slots := packer_slots + 1;
  end;
end;

rule "packer sends map word"
  !quiet & packer_state = IN_FRAME & packer_late = 0 & packer_maps < MAP_WORDS
==>
begin
  frame_map(packer_frame, packer_maps);
  packer_maps := packer_maps + 1;
end;

rule "packer sends frame end"
  !quiet & packer_state = IN_FRAME & packer_late = 0 & packer_maps = MAP_WORDS
==>
begin
  frame_end(packer_frame);
  packer_state := BETWEEN;
  packer_frame := 1 - packer_frame;
  undefine packer_maps;
  undefine packer_slots;
end;

rule "packer sends abort"
  !quiet & packer_state = IN_FRAME & packer_late = 0
==>
begin
  frame_abort(packer_frame);
  packer_state := BETWEEN;
  packer_frame := 1 - packer_frame;
  undefine packer_maps;
  undefine packer_slots;
end;

-- Fault 1 only: the next frame's start reaches the allocator ahead of this frame's last slot.
rule "packer sends next frame start early"
  BUG = 1 & !quiet & packer_state = IN_FRAME & packer_late = 0
  & packer_maps = MAP_WORDS & packer_slots < FRAME_SLOTS
==>
begin
  frame_start(1 - packer_frame);
  packer_late := 1;
end;

rule "packer sends late slot"
  !quiet & packer_late = 1
==>
begin
  frame_slot(packer_frame, SLOT_MIN);
  packer_late := 2;
end;

rule "packer sends late frame end"
  !quiet & packer_late = 2
==>
begin
  frame_end(packer_frame);
  packer_frame := 1 - packer_frame;
  packer_maps := 0;
  packer_slots := 0;
  packer_late := 0;
end;

-- Drain and consumer

rule "drain reads a word"
  out_count < OUT_DEPTH
  & (BUG = 3 -> tail != head)
  & (BUG = 5 -> distance(commit, tail) >= 2)
  & (BUG != 3 -> tail != commit)
==>
begin
  alias w : ring[word_at(tail)] do
    assert w.state = COMMITTED "drain reads a word that is not committed";
    out[out_count].pos := tail;
    out[out_count].owner := w.owner;
    out[out_count].data := w.data;
    w.state := FREE;
    undefine w.owner;
    undefine w.data;
  end;
  out_count := out_count + 1;
  tail := advance(tail, 1);
end;

rule "consumer takes a word"
  out_count > 0
==>
begin
  assert out[0].pos = expect "word lost or delivered twice";
  assert out[0].data = out[0].owner "drained word differs from the word written";
  for i : 0 .. OUT_DEPTH - 2 do
    out[i] := out[i + 1];
  end;
  undefine out[OUT_DEPTH - 1];
  out_count := out_count - 1;
  expect := advance(expect, 1);
end;

-- Drain-only phases for the deadlock check

rule "packer pauses"
  !quiet
==>
begin
  quiet := true;
end;

rule "packer resumes"
  quiet & tail = commit & out_count = 0
==>
begin
  quiet := false;
end;

-- Properties

invariant "tail, commit and head in ring order"
  distance(commit, tail) <= distance(head, tail) & distance(head, tail) <= RING_WORDS;

invariant "open frame starts at the commit pointer"
  BUG = 1 | (alloc_state = OPEN -> frame_base = commit);

invariant "word states match the pointers"
  forall a : addr_t do
    distance(a, word_at(tail)) % RING_WORDS < distance(commit, tail)
      -> ring[a].state = COMMITTED
  end
  & forall a : addr_t do
    distance(a, word_at(tail)) % RING_WORDS >= distance(commit, tail)
    & distance(a, word_at(tail)) % RING_WORDS < distance(head, tail)
      -> ring[a].state = RESERVED | ring[a].state = WRITTEN
  end
  & forall a : addr_t do
    distance(a, word_at(tail)) % RING_WORDS >= distance(head, tail)
      -> ring[a].state = FREE
  end;

cover "ring full" distance(head, tail) = RING_WORDS;

liveness "drain empties the committed words with the packer paused"
  !quiet | tail = commit & out_count = 0;

liveness "ring returns to empty"
  head = tail & out_count = 0 & alloc_state != OPEN;
