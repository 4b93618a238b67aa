-- Ring pipeline of the burst store, one rule firing per clock cycle

const
  RING_WORDS : 8;
  BANKS : 4;
  MAP_WORDS : 2;
  SLOT_MIN : 2;
  SLOT_MAX : 3;
  FRAME_SLOTS : 2;
  FIFO_DEPTH : 4;

  -- Seeded faults, 0 for the real pipeline:
  -- 1 output FIFO pops on the registered drn_ready
  -- 2 read issue counts free FIFO entries without the reads in flight
  -- 3 free entries return to the read issue one cycle later still
  -- 4 output FIFO of 3 entries
  -- 5 drain reads a bank that the packer writes in the same cycle
  -- 6 frame end taken while the last slot's payload is still being written
  -- 7 full check one word too generous
  -- 8 the issue logic's FIFO count misses a pop that empties the FIFO, with
  --   the throughput check off so that the drain's deadlock shows
  BUG : 0;

type
  addr_t : 0 .. RING_WORDS - 1;
  ptr_t : 0 .. 2 * RING_WORDS - 1;
  count_t : 0 .. 2 * RING_WORDS;
  bank_t : 0 .. BANKS - 1;
  map_index_t : 0 .. MAP_WORDS;
  fifo_count_t : 0 .. FIFO_DEPTH;

  word_state_t : enum { FREE, RESERVED, WRITTEN, COMMITTED };
  alloc_state_t : enum { CLOSED, OPEN, DROPPED };
  packer_state_t : enum { BETWEEN, IN_FRAME };

  -- One packer action per cycle: an item to the allocator, or slot payload writes
  action_t : enum { IDLE, WRITE_ONE, WRITE_TWO, ITEM_START, ITEM_SLOT_MIN, ITEM_SLOT_MAX,
                    ITEM_MAP, ITEM_END, ITEM_ABORT };

  read_stage_t : record
    valid : boolean;
    pos : ptr_t;
  end;

var
  ring : array [addr_t] of word_state_t;
  head : ptr_t;
  commit : ptr_t;
  tail : ptr_t;

  alloc_state : alloc_state_t;
  frame_base : ptr_t;

  packer_state : packer_state_t;
  packer_maps : map_index_t;
  packer_slots : 0 .. FRAME_SLOTS;
  write_next : ptr_t;
  write_left : 0 .. SLOT_MAX;

  read_macro : read_stage_t;
  read_wrapper : read_stage_t;
  fifo : array [0 .. FIFO_DEPTH - 1] of ptr_t;
  fifo_count : fifo_count_t;
  ready_prev : boolean;
  pop_prev : boolean;
  seen_count : fifo_count_t;

  expect : ptr_t;
  held : ptr_t;
  prev_end : boolean;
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

function bank_of(p : ptr_t) : bank_t;
begin
  return p % BANKS;
end;

-- Packer action legality and the banks it writes

function action_allowed(a : action_t) : boolean;
begin
  switch a
    case IDLE:
      return true;
    case WRITE_ONE:
      return write_left >= 1;
    case WRITE_TWO:
      return write_left >= 2;
    case ITEM_START:
      return !quiet & write_left = 0 & packer_state = BETWEEN;
    case ITEM_SLOT_MIN, ITEM_SLOT_MAX:
      return !quiet & write_left = 0 & packer_state = IN_FRAME & packer_slots < FRAME_SLOTS;
    case ITEM_MAP:
      return !quiet & write_left = 0 & packer_state = IN_FRAME & packer_maps < MAP_WORDS;
    case ITEM_END:
      return !quiet & (write_left = 0 | BUG = 6) & packer_state = IN_FRAME & packer_maps = MAP_WORDS;
    case ITEM_ABORT:
      return !quiet & write_left = 0 & packer_state = IN_FRAME;
  end;
  return false;
end;

function packer_writes_bank(a : action_t; b : bank_t) : boolean;
begin
  switch a
    case WRITE_ONE:
      return bank_of(write_next) = b;
    case WRITE_TWO:
      return bank_of(write_next) = b | bank_of(advance(write_next, 1)) = b;
    case ITEM_MAP:
      return alloc_state = OPEN & bank_of(advance(frame_base, packer_maps)) = b;
  end;
  return false;
end;

-- Allocator

procedure reserve(n : count_t);
begin
  for k : 0 .. 2 * RING_WORDS - 1 do
    if k < n then
      alias w : ring[word_at(advance(head, k))] do
        assert w = FREE "reservation takes a word that is still in use";
        w := RESERVED;
      end;
    end;
  end;
  head := advance(head, n);
end;

procedure write_word(p : ptr_t);
begin
  alias w : ring[word_at(p)] do
    assert w = RESERVED "write to a word that is not reserved or not yet read";
    w := WRITTEN;
  end;
end;

procedure drop_open_frame();
begin
  assert frame_base = commit "open frame does not start at the commit pointer";
  for k : 0 .. 2 * RING_WORDS - 1 do
    if k < distance(head, frame_base) then
      alias w : ring[word_at(advance(frame_base, k))] do
        assert w = RESERVED | w = WRITTEN "drop frees a word outside the open frame";
        w := FREE;
      end;
    end;
  end;
  head := frame_base;
  undefine frame_base;
  alloc_state := DROPPED;
end;

procedure packer_step(a : action_t);
var n : count_t;
var limit : count_t;
begin
  if BUG = 7 then
    limit := RING_WORDS + 1;
  else
    limit := RING_WORDS;
  end;

  switch a
    case WRITE_ONE:
      write_word(write_next);
      write_left := write_left - 1;
      write_next := advance(write_next, 1);

    case WRITE_TWO:
      write_word(write_next);
      write_word(advance(write_next, 1));
      write_left := write_left - 2;
      write_next := advance(write_next, 2);

    case ITEM_START:
      assert alloc_state != OPEN "frame start while the previous frame is open";
      packer_state := IN_FRAME;
      packer_maps := 0;
      packer_slots := 0;
      if distance(head, tail) + MAP_WORDS <= limit then
        cover "reservation in the cycle after a commit while the drain reads"
          prev_end & (read_macro.valid | tail != commit);
        frame_base := head;
        reserve(MAP_WORDS);
        alloc_state := OPEN;
      else
        cover "reservation overflows in the cycle after a commit" prev_end;
        alloc_state := DROPPED;
      end;

    case ITEM_SLOT_MIN, ITEM_SLOT_MAX:
      assert alloc_state != CLOSED "slot with no frame open";
      if a = ITEM_SLOT_MIN then
        n := SLOT_MIN;
      else
        n := SLOT_MAX;
      end;
      packer_slots := packer_slots + 1;
      if alloc_state = OPEN then
        if distance(head, tail) + n <= limit then
          cover "slot takes the word read in the previous cycle"
            distance(head, tail) + n = RING_WORDS & read_macro.valid;
          write_next := head;
          write_left := n;
          reserve(n);
        else
          cover "slot overflows while reads are in flight" read_macro.valid | read_wrapper.valid;
          drop_open_frame();
        end;
      end;

    case ITEM_MAP:
      assert alloc_state != CLOSED "map word with no frame open";
      assert packer_maps < MAP_WORDS "map word outside the reservation";
      if alloc_state = OPEN then
        write_word(advance(frame_base, packer_maps));
      end;
      packer_maps := packer_maps + 1;

    case ITEM_END:
      assert alloc_state != CLOSED "frame end with no frame open";
      if alloc_state = OPEN then
        for k : 0 .. 2 * RING_WORDS - 1 do
          if k < distance(head, commit) then
            alias w : ring[word_at(advance(commit, k))] do
              assert w = WRITTEN "commit takes in a word that is not written";
              w := COMMITTED;
            end;
          end;
        end;
        commit := head;
        undefine frame_base;
        alloc_state := CLOSED;
      end;
      packer_state := BETWEEN;
      undefine packer_maps;
      undefine packer_slots;

    case ITEM_ABORT:
      assert alloc_state != CLOSED "abort with no frame open";
      if alloc_state = OPEN then
        drop_open_frame();
      end;
      packer_state := BETWEEN;
      undefine packer_maps;
      undefine packer_slots;
  end;

  if write_left = 0 then
    undefine write_next;
  end;
  prev_end := a = ITEM_END;
end;

-- Initial state

startstate "reset"
begin
  for a : addr_t do
    ring[a] := FREE;
  end;
  head := 0;
  commit := 0;
  tail := 0;

  alloc_state := CLOSED;
  undefine frame_base;

  packer_state := BETWEEN;
  undefine packer_maps;
  undefine packer_slots;
  undefine write_next;
  write_left := 0;

  read_macro.valid := false;
  undefine read_macro.pos;
  read_wrapper.valid := false;
  undefine read_wrapper.pos;
  for i : 0 .. FIFO_DEPTH - 1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
  ready_prev := false;
  pop_prev := false;
  seen_count := 0;

  expect := 0;
  undefine held;
  prev_end := false;
  quiet := false;
end;

-- Clock cycle

ruleset ready : boolean; a : action_t do
  rule "cycle"
    action_allowed(a)
  ==>
  var issue : boolean;
  var bank_busy : boolean;
  var in_flight : 0 .. 2;
  var occupied : 0 .. FIFO_DEPTH + 3;
  var limit : fifo_count_t;
  var valid : boolean;
  var shown : ptr_t;
  var transfer : boolean;
  var pop : boolean;
  var pushed : 0 .. FIFO_DEPTH + 1;
  begin
    -- Output port
    if !isundefined(held) then
      assert fifo_count > 0 & fifo[0] = held "drn_valid or drn_data changed before the word transferred";
    end;
    valid := fifo_count > 0;
    if valid then
      shown := fifo[0];
    end;
    transfer := valid & ready;
    if transfer then
      assert fifo[0] = expect "word lost or sent twice";
      expect := advance(expect, 1);
    end;
    if BUG = 1 then
      pop := valid & ready_prev;
    else
      pop := transfer;
    end;

    -- Read issue from this cycle's registers
    bank_busy := packer_writes_bank(a, bank_of(tail));
    in_flight := 0;
    if read_macro.valid then in_flight := in_flight + 1; end;
    if read_wrapper.valid then in_flight := in_flight + 1; end;
    occupied := fifo_count;
    if BUG != 2 then occupied := occupied + in_flight; end;
    if BUG = 3 & pop_prev then occupied := occupied + 1; end;
    if BUG = 8 then occupied := seen_count + in_flight; end;
    if BUG = 4 then limit := FIFO_DEPTH - 1; else limit := FIFO_DEPTH; end;
    issue := tail != commit & (!bank_busy | BUG = 5) & occupied < limit;

    if ready & ready_prev & tail != commit & !bank_busy & BUG != 8 then
      assert issue "drain idles with committed words and drn_ready held high";
    end;
    cover "read waits for a packer write" tail != commit & bank_busy;
    cover "output FIFO full" fifo_count = FIFO_DEPTH;

    if issue then
      assert !bank_busy "drain reads a bank that the packer writes in the same cycle";
      assert ring[word_at(tail)] = COMMITTED "read of a word that is not committed";
    end;

    -- Packer and allocator, full check against this cycle's tail
    packer_step(a);

    -- Output FIFO
    if pop then
      for i : 0 .. FIFO_DEPTH - 2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        else
          undefine fifo[i];
        end;
      end;
      undefine fifo[FIFO_DEPTH - 1];
      fifo_count := fifo_count - 1;
      if BUG = 8 & (fifo_count > 0 | read_wrapper.valid) then
        seen_count := seen_count - 1;
      end;
    end;
    if BUG = 8 & read_wrapper.valid then
      seen_count := seen_count + 1;
    end;
    if read_wrapper.valid then
      pushed := fifo_count + 1;
      assert pushed <= FIFO_DEPTH "output FIFO overflow";
      fifo[fifo_count] := read_wrapper.pos;
      fifo_count := pushed;
    end;

    -- Read pipeline and tail
    read_wrapper := read_macro;
    if issue then
      read_macro.valid := true;
      read_macro.pos := tail;
      ring[word_at(tail)] := FREE;
      tail := advance(tail, 1);
    else
      read_macro.valid := false;
      undefine read_macro.pos;
    end;

    -- Registered copies
    ready_prev := ready;
    if BUG = 3 then
      pop_prev := pop;
    end;
    if valid & !transfer then
      held := shown;
    else
      undefine held;
    end;
  end;
end;

-- Drain-only phases for the deadlock check

rule "packer pauses"
  !quiet
==>
begin
  quiet := true;
end;

rule "packer resumes"
  quiet & tail = commit & !read_macro.valid & !read_wrapper.valid & fifo_count = 0
==>
begin
  quiet := false;
end;

-- Properties

invariant "tail, commit and head in ring order"
  distance(commit, tail) <= distance(head, tail) & distance(head, tail) <= RING_WORDS;

invariant "output FIFO and reads in flight within the FIFO depth"
  BUG = 2 | fifo_count
    + (read_macro.valid ? 1 : 0) + (read_wrapper.valid ? 1 : 0) <= FIFO_DEPTH;

cover "one word a cycle with drn_ready high"
  ready_prev & fifo_count > 0 & read_macro.valid & read_wrapper.valid;

liveness "drain empties the committed words with the packer paused"
  !quiet | tail = commit & !read_macro.valid & !read_wrapper.valid & fifo_count = 0;
