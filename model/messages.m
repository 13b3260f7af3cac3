-- Butare-JBM page ownership messages

const
  CIRCUITS: 2;
  PAGES: 4;
  SLOTS: 4;
  BYTES: 1;
  SEQUENCES: 8;
  POSITIONS: 32;
  GAP_LIMIT: 1;
  MAX_LENGTH: 5;
  SHORT_LENGTH: 3;
  MAX_FILL: 5;
  WRITER_QUEUE: 4;
  LINK_QUEUE: 4;

  -- Release 1.2 refills the prefetch from the free queue and chases only
  -- while the free queue is empty. Set to false for release 1.1's allocator.
  FREE_QUEUE_REFILL: true;

  -- Rules that the model shows are needed. Set one to false to see its
  -- counterexample.
  NEW_STREAM_WAITS_FOR_LINKS: true;
  DISABLE_SKIPS_INACTIVE: true;
  WALKER_CLEARS_RESTART_PENDING: true;

type
  circuit_t: scalarset(CIRCUITS);
  page_t: scalarset(PAGES);
  page_count_t: 0..PAGES;
  distance_t: 0..SEQUENCES-1;
  length_t: 1..MAX_LENGTH;
  slot_t: 0..SLOTS-1;
  words_t: 0..SLOTS;
  fill_t: 0..MAX_FILL;
  offset_t: 0..BYTES*(SLOTS+MAX_FILL);
  position_t: 0..POSITIONS-1;
  byte_position_t: 0..BYTES*POSITIONS-1;
  new_pages_t: 0..2;

  owner_t: enum { UNUSED, FREE, PREFETCH, WRITING, CHAIN, FREE_QUEUED };
  mode_t: enum { NEW, APPEND, GAP, RESTART };
  kind_t: enum { WRITE, DISABLE };
  outcome_t: enum { DROPPED, NOPAGE, ACCEPTED };
  walker_t: enum { IDLE, START, WALK, DONE };

  link_t: record
    next: page_t;
    next_valid: boolean;
    restart: boolean;
    words: words_t;
    fill: fill_t;
    position: position_t;
  end;

  arrival_context_t: record
    tail: page_t;
    used: words_t;
  end;

  playout_context_t: record
    head: page_t;
    offset: offset_t;
    starting: boolean;
    slipped: boolean;
  end;

  command_t: record
    kind: kind_t;
    circuit: circuit_t;
    length: length_t;
    mode: mode_t;
    position: position_t;
    tail: page_t;
    used: words_t;
    tail_position: position_t;
    fill: fill_t;
    last_page: page_t;
    pages: new_pages_t;
  end;

  link_write_t: record
    page: page_t;
    entry: link_t;
    commit: boolean;
    circuit: circuit_t;
    first_new: page_t;
    last_new: page_t;
  end;

  class_t: record
    outcome: outcome_t;
    mode: mode_t;
    pages: new_pages_t;
  end;

var
  -- circuit table and contexts
  enable: array[circuit_t] of boolean;
  length: array[circuit_t] of length_t;
  arrival_active: array[circuit_t] of boolean;
  playout_active: array[circuit_t] of boolean;
  restart_pending: array[circuit_t] of boolean;
  arrival_context: array[circuit_t] of arrival_context_t;
  playout_context: array[circuit_t] of playout_context_t;

  -- memories
  link: array[page_t] of link_t;
  payload: array[page_t] of array[slot_t] of position_t;

  -- allocator
  next_unused: page_count_t;
  free_head: page_t;
  free_count: page_count_t;
  prefetch: array[0..1] of page_t;
  prefetch_count: 0..2;
  promised: page_count_t;

  -- arrival pipeline and register port
  pending_valid: boolean;
  pending_circuit: circuit_t;
  pending_distance: distance_t;
  disable_valid: boolean;
  disable_circuit: circuit_t;
  register_busy: boolean;
  draining: boolean;

  -- payload writer
  writer_queue: array[0..WRITER_QUEUE-1] of command_t;
  writer_count: 0..WRITER_QUEUE;
  commit_pending: boolean;
  commit_head: page_t;
  link_queue: array[0..LINK_QUEUE-1] of link_write_t;
  link_count: 0..LINK_QUEUE;

  -- walker
  walker: walker_t;
  walker_circuit: circuit_t;
  walker_tail: page_t;
  walker_page: page_t;

  -- checking state
  owner: array[page_t] of owner_t;
  owner_circuit: array[page_t] of circuit_t;
  next_play: array[circuit_t] of byte_position_t;
  restarts_ahead: array[circuit_t] of page_count_t;


-- Arithmetic helpers

function stream_wrap(x: 0..4*POSITIONS): position_t;
begin
  return x % POSITIONS;
end;

function byte_wrap(x: 0..4*BYTES*POSITIONS): byte_position_t;
begin
  return x % (BYTES * POSITIONS);
end;

function free_pages(): 0..PAGES;
begin
  return (PAGES - next_unused) + free_count + prefetch_count;
end;

function pages_for(words: 0..MAX_LENGTH): new_pages_t;
begin
  return (words + SLOTS - 1) / SLOTS;
end;


-- Ownership transfers

procedure move_page(p: page_t; source: owner_t; target: owner_t);
begin
  assert owner[p] = source "page taken from the wrong owner";
  owner[p] := target;
end;

procedure claim_page(p: page_t; source: owner_t; target: owner_t; c: circuit_t);
begin
  assert owner[p] = source "page taken from the wrong owner";
  if source = WRITING then
    assert owner_circuit[p] = c "page taken from another circuit";
  end;
  owner[p] := target;
  owner_circuit[p] := c;
end;

procedure free_page(p: page_t; c: circuit_t);
begin
  assert owner[p] = CHAIN "freed page is not in a chain";
  assert owner_circuit[p] = c "freed page belongs to another circuit";
  owner[p] := FREE_QUEUED;
  undefine owner_circuit[p];
  undefine link[p];
  undefine payload[p];
end;

function take_prefetch(): page_t;
var p: page_t;
begin
  assert prefetch_count > 0 "prefetch empty";
  p := prefetch[0];
  if prefetch_count = 2 then
    prefetch[0] := prefetch[1];
  else
    undefine prefetch[0];
  end;
  undefine prefetch[1];
  prefetch_count := prefetch_count - 1;
  return p;
end;


-- Arrival pipeline

function classify(c: circuit_t; distance: distance_t): class_t;
var
  result: class_t;
  room: words_t;
begin
  result.outcome := DROPPED;
  result.pages := 0;
  if !enable[c] then
    return result;
  end;

  -- sequence check against the expected number
  if !arrival_active[c] then
    result.mode := NEW;
  elsif distance = 0 then
    result.mode := APPEND;
  elsif distance >= SEQUENCES / 2 then
    return result;
  elsif distance <= GAP_LIMIT & distance * length[c] <= MAX_FILL then
    result.mode := GAP;
  else
    result.mode := RESTART;
  end;

  -- count new pages
  if result.mode = APPEND then
    room := SLOTS - arrival_context[c].used;
    if length[c] > room then
      result.pages := pages_for(length[c] - room);
    end;
  else
    result.pages := pages_for(length[c]);
  end;

  if free_pages() - promised < result.pages then
    cover "packet dropped for lack of pages" true;
    result.outcome := NOPAGE;
  else
    result.outcome := ACCEPTED;
  end;
  return result;
end;

function slot_stalls(c: circuit_t; distance: distance_t): boolean;
var result: class_t;
begin
  result := classify(c, distance);
  return result.outcome = ACCEPTED
       & (writer_count = WRITER_QUEUE | (result.pages > 0 & prefetch_count = 0));
end;

procedure push_command(command: command_t);
begin
  assert writer_count < WRITER_QUEUE "writer queue overflow";
  writer_queue[writer_count] := command;
  writer_count := writer_count + 1;
end;

-- Positions are kept relative to the circuit's expected position, so that
-- states differing only in sequence numbers are one state.
procedure shift_positions(c: circuit_t; delta: position_t);
begin
  for p: page_t do
    if (owner[p] = WRITING | owner[p] = CHAIN) & owner_circuit[p] = c then
      for s: slot_t do
        if !isundefined(payload[p][s]) then
          payload[p][s] := stream_wrap(payload[p][s] + POSITIONS - delta);
        end;
      end;
      if !isundefined(link[p].position) then
        link[p].position := stream_wrap(link[p].position + POSITIONS - delta);
      end;
    end;
  end;
  for i: 0..WRITER_QUEUE-1 do
    if i < writer_count then
      if writer_queue[i].kind = WRITE & writer_queue[i].circuit = c then
        writer_queue[i].position := stream_wrap(writer_queue[i].position + POSITIONS - delta);
        if writer_queue[i].mode != NEW then
          writer_queue[i].tail_position
            := stream_wrap(writer_queue[i].tail_position + POSITIONS - delta);
        end;
      end;
    end;
  end;
  for i: 0..LINK_QUEUE-1 do
    if i < link_count then
      if link_queue[i].circuit = c then
        link_queue[i].entry.position := stream_wrap(link_queue[i].entry.position + POSITIONS - delta);
      end;
    end;
  end;
  if !isundefined(next_play[c]) then
    next_play[c] := byte_wrap(next_play[c] + BYTES * (POSITIONS - delta));
  end;
end;

procedure arrival_slot(c: circuit_t; distance: distance_t);
var
  result: class_t;
  command: command_t;
  last: page_t;
begin
  result := classify(c, distance);
  if result.outcome != ACCEPTED then
    return;
  end;

  -- build the writer command
  command.kind := WRITE;
  command.circuit := c;
  command.length := length[c];
  command.mode := result.mode;
  command.position := stream_wrap(length[c] * distance);
  command.pages := result.pages;
  if result.mode = NEW then
    command.used := 0;
  else
    command.tail := arrival_context[c].tail;
    command.used := arrival_context[c].used;
    command.tail_position := stream_wrap(POSITIONS - arrival_context[c].used);
  end;
  if result.mode = GAP then
    command.fill := distance * length[c];
  end;

  -- take the last page and write the context
  if result.pages > 0 then
    last := take_prefetch();
    claim_page(last, PREFETCH, WRITING, c);
    command.last_page := last;
    promised := promised + result.pages - 1;
    arrival_context[c].tail := last;
    if result.mode = APPEND then
      arrival_context[c].used := length[c] - (SLOTS - command.used) - SLOTS * (result.pages - 1);
    else
      arrival_context[c].used := length[c] - SLOTS * (result.pages - 1);
    end;
  else
    arrival_context[c].used := command.used + length[c];
  end;
  arrival_active[c] := true;
  if result.mode = RESTART then
    restart_pending[c] := true;
    restarts_ahead[c] := restarts_ahead[c] + 1;
  end;
  push_command(command);
  shift_positions(c, stream_wrap(length[c] * (distance + 1)));
end;

procedure disable_slot(c: circuit_t);
var command: command_t;
begin
  if DISABLE_SKIPS_INACTIVE & !arrival_active[c] then
    -- no chain: the walker acknowledges once the free queue is empty
    cover "disable of a circuit without a chain" true;
    assert walker = IDLE "walker is handed a second circuit";
    enable[c] := false;
    undefine length[c];
    walker := DONE;
    walker_circuit := c;
    return;
  end;
  command.kind := DISABLE;
  command.circuit := c;
  command.tail := arrival_context[c].tail;
  enable[c] := false;
  undefine length[c];
  arrival_active[c] := false;
  undefine arrival_context[c];
  push_command(command);
end;

-- A descriptor is named by its distance from the expected sequence number:
-- 0 in order, 1 to GAP_LIMIT a gap, up to half the space a re-synchronization,
-- the rest late, and SEQUENCES - 1 a duplicate.
ruleset c: circuit_t; distance: distance_t do
  rule "descriptor"
    !pending_valid & !disable_valid & !draining & enable[c]
    & (distance <= 2 | distance = SEQUENCES / 2 | distance = SEQUENCES - 1)
  ==>
  begin
    if slot_stalls(c, distance) then
      cover "arrival slot stalls" true;
      pending_valid := true;
      pending_circuit := c;
      pending_distance := distance;
    else
      arrival_slot(c, distance);
    end;
  end;
end;

rule "stalled slot resumes"
  pending_valid & !slot_stalls(pending_circuit, pending_distance)
==>
begin
  arrival_slot(pending_circuit, pending_distance);
  pending_valid := false;
  undefine pending_circuit;
  undefine pending_distance;
end;

rule "disable slot"
  disable_valid & !pending_valid & writer_count < WRITER_QUEUE
==>
begin
  disable_slot(disable_circuit);
  disable_valid := false;
  undefine disable_circuit;
end;


-- Register port

ruleset c: circuit_t; l: length_t do
  rule "enable"
    !register_busy & !draining & !enable[c] & (l = SHORT_LENGTH | l = MAX_LENGTH)
  ==>
  begin
    enable[c] := true;
    length[c] := l;
  end;
end;

ruleset c: circuit_t do
  rule "disable"
    !register_busy & enable[c]
  ==>
  begin
    register_busy := true;
    disable_valid := true;
    disable_circuit := c;
  end;
end;


-- Page allocator

-- The never-used counter hands out pages in index order. Pages are
-- symmetric here, so any never-used page stands for the next one.
rule "prefetch from never-used pages"
  prefetch_count < 2 & next_unused < PAGES
==>
var found: boolean;
begin
  found := false;
  for p: page_t do
    if !found & owner[p] = UNUSED then
      prefetch[prefetch_count] := p;
      move_page(p, UNUSED, PREFETCH);
      found := true;
    end;
  end;
  prefetch_count := prefetch_count + 1;
  next_unused := next_unused + 1;
end;

rule "prefetch by free-list chase"
  prefetch_count < 2 & next_unused = PAGES & free_count > 0
  & (!FREE_QUEUE_REFILL | !exists p: page_t do owner[p] = FREE_QUEUED end)
==>
var p: page_t;
begin
  cover "free-list chase" free_count > 1;
  p := free_head;
  move_page(p, FREE, PREFETCH);
  if free_count > 1 then
    free_head := link[p].next;
  else
    undefine free_head;
  end;
  free_count := free_count - 1;
  undefine link[p];
  prefetch[prefetch_count] := p;
  prefetch_count := prefetch_count + 1;
end;

-- The free queue is kept as a set, so its pages leave in any order.
ruleset p: page_t do
  rule "prefetch from the free queue"
    FREE_QUEUE_REFILL & owner[p] = FREE_QUEUED & prefetch_count < 2 & next_unused = PAGES
  ==>
  begin
    cover "prefetch refilled from the free queue" true;
    cover "freed page refills the prefetch ahead of a chase" free_count > 0;
    move_page(p, FREE_QUEUED, PREFETCH);
    prefetch[prefetch_count] := p;
    prefetch_count := prefetch_count + 1;
  end;
end;

ruleset p: page_t do
  rule "free queue pushes a page"
    owner[p] = FREE_QUEUED
    & (!FREE_QUEUE_REFILL | prefetch_count = 2 | next_unused < PAGES)
  ==>
  begin
    move_page(p, FREE_QUEUED, FREE);
    if free_count > 0 then
      link[p].next := free_head;
    end;
    free_head := p;
    free_count := free_count + 1;
  end;
end;


-- Payload writer

procedure push_link(write: link_write_t);
begin
  assert link_count < LINK_QUEUE "link queue overflow";
  link_queue[link_count] := write;
  link_count := link_count + 1;
end;

procedure pop_command();
begin
  for i: 0..WRITER_QUEUE-2 do
    writer_queue[i] := writer_queue[i + 1];
  end;
  undefine writer_queue[WRITER_QUEUE - 1];
  writer_count := writer_count - 1;
end;

function link_writes_of(command: command_t): 0..3;
begin
  if command.mode = NEW then
    return command.pages;
  end;
  return command.pages + 1;
end;

procedure write_packet(command: command_t);
var
  c: circuit_t;
  first: page_t;
  middle: page_t;
  slot: 0..SLOTS;
  word: 0..MAX_LENGTH;
  middle_word: 0..MAX_LENGTH;
  last_word: 0..MAX_LENGTH;
  words: words_t;
  write: link_write_t;
begin
  c := command.circuit;

  -- fill the old tail
  word := 0;
  if command.mode = APPEND then
    slot := command.used;
    while slot < SLOTS & word < command.length do
      payload[command.tail][slot] := stream_wrap(command.position + word);
      slot := slot + 1;
      word := word + 1;
    end;
  end;

  -- fill the middle page
  if command.pages = 2 then
    cover "packet with a middle page" true;
    middle := take_prefetch();
    claim_page(middle, PREFETCH, WRITING, c);
    promised := promised - 1;
    middle_word := word;
    for s: slot_t do
      payload[middle][s] := stream_wrap(command.position + word);
      word := word + 1;
    end;
  end;

  -- fill the last page
  if command.pages > 0 then
    last_word := word;
    slot := 0;
    while word < command.length do
      payload[command.last_page][slot] := stream_wrap(command.position + word);
      slot := slot + 1;
      word := word + 1;
    end;
  end;

  -- queue the middle entry
  undefine write;
  write.circuit := c;
  write.commit := false;
  if command.pages = 2 then
    write.page := middle;
    write.entry.next := command.last_page;
    write.entry.next_valid := true;
    write.entry.restart := false;
    write.entry.words := SLOTS;
    write.entry.fill := 0;
    write.entry.position := stream_wrap(command.position + middle_word);
    push_link(write);
    first := middle;
  elsif command.pages = 1 then
    first := command.last_page;
  end;

  -- queue the last entry
  if command.pages > 0 then
    undefine write.entry;
    write.page := command.last_page;
    write.entry.next_valid := false;
    write.entry.restart := false;
    write.entry.fill := 0;
    write.entry.words := command.length - last_word;
    write.entry.position := stream_wrap(command.position + last_word);
    push_link(write);
  end;

  -- queue the commit on the old tail
  if command.mode = NEW then
    commit_head := first;
  else
    undefine write.entry;
    write.page := command.tail;
    write.commit := true;
    write.entry.position := command.tail_position;
    write.entry.fill := 0;
    write.entry.restart := false;
    write.entry.next_valid := false;
    words := command.used;
    if command.mode = APPEND then
      if command.used + command.length <= SLOTS then
        words := command.used + command.length;
      else
        words := SLOTS;
      end;
    end;
    write.entry.words := words;
    if command.pages > 0 then
      write.entry.next := first;
      write.entry.next_valid := true;
      write.first_new := first;
      write.last_new := command.last_page;
    end;
    if command.mode = GAP then
      write.entry.fill := command.fill;
    end;
    if command.mode = RESTART then
      write.entry.restart := true;
    end;
    push_link(write);
  end;
end;

rule "writer takes a packet"
  writer_count > 0 & !commit_pending
  & writer_queue[0].kind = WRITE
  & prefetch_count + 1 >= writer_queue[0].pages
  & LINK_QUEUE - link_count >= link_writes_of(writer_queue[0])
==>
begin
  alias command: writer_queue[0] do
    write_packet(command);
    if command.mode = NEW then
      commit_pending := true;
    else
      pop_command();
    end;
  end;
end;

rule "writer commits a new stream"
  commit_pending & (link_count = 0 | !NEW_STREAM_WAITS_FOR_LINKS)
==>
var c: circuit_t;
begin
  c := writer_queue[0].circuit;
  assert !playout_active[c] "new stream for a circuit that plays";
  playout_context[c].head := commit_head;
  playout_context[c].offset := 0;
  playout_context[c].starting := true;
  playout_context[c].slipped := false;
  playout_active[c] := true;
  claim_page(commit_head, WRITING, CHAIN, c);
  if writer_queue[0].pages = 2 then
    claim_page(writer_queue[0].last_page, WRITING, CHAIN, c);
  end;
  undefine commit_head;
  commit_pending := false;
  pop_command();
end;

rule "link entry lands"
  link_count > 0
==>
var write: link_write_t;
begin
  write := link_queue[0];
  for i: 0..LINK_QUEUE-2 do
    link_queue[i] := link_queue[i + 1];
  end;
  undefine link_queue[LINK_QUEUE - 1];
  link_count := link_count - 1;

  -- new pages belong to the packet, the committed tail to the chain
  if write.commit then
    assert owner[write.page] = CHAIN "commit written into a page outside the chain";
  else
    assert owner[write.page] = WRITING "link entry written into a page the packet does not own";
  end;
  assert owner_circuit[write.page] = write.circuit "link entry written into another circuit's page";
  link[write.page] := write.entry;

  -- the commit hands the packet's pages to the chain
  if write.commit & write.entry.next_valid then
    claim_page(write.first_new, WRITING, CHAIN, write.circuit);
    if write.last_new != write.first_new then
      claim_page(write.last_new, WRITING, CHAIN, write.circuit);
    end;
  end;
end;

rule "writer hands a disable to the walker"
  writer_count > 0 & !commit_pending & link_count = 0
  & writer_queue[0].kind = DISABLE
==>
begin
  alias command: writer_queue[0] do
    if walker != IDLE then
      error "walker is handed a second circuit";
    end;
    walker := START;
    walker_circuit := command.circuit;
    walker_tail := command.tail;
  end;
  pop_command();
end;


-- Playout engine

procedure check_byte(c: circuit_t; p: page_t; entry: link_t; offset: offset_t);
var
  word: words_t;
  tag: position_t;
begin
  word := offset / BYTES;
  assert word < entry.words "byte played beyond the page's words";
  tag := payload[p][word];
  assert tag = stream_wrap(entry.position + word) "word out of place in its page";
  assert byte_wrap(BYTES * tag + offset % BYTES) = next_play[c] "byte out of stream order";
end;

ruleset c: circuit_t; delay: 0..2 do
  rule "request"
    playout_active[c] & !draining
  ==>
  var
    context: playout_context_t;
    entry: link_t;
    finish: offset_t;
    step: 0..2;
  begin
    context := playout_context[c];
    entry := link[context.head];
    cover "request plays a disabled circuit with restart_pending set" !enable[c] & restart_pending[c];

    -- starting: delay 1 stands for a playout delay below D
    if context.starting then
      if delay = 1 & !restart_pending[c] then
        return;
      end;
      assert context.offset = 0 "stream starts inside a page";
      next_play[c] := BYTES * entry.position;
      context.starting := false;
    end;

    finish := BYTES * (entry.words + entry.fill);
    if context.offset < BYTES * entry.words then
      -- buffered byte, delay 1 repeats and delay 2 drops
      check_byte(c, context.head, entry, context.offset);
      step := 1;
      if !restart_pending[c] & !context.slipped then
        if delay = 1 then
          step := 0;
          context.slipped := true;
        elsif delay = 2 & context.offset + 2 <= finish then
          cover "drop to the end of a page" context.offset + 2 = finish;
          step := 2;
          context.slipped := true;
        end;
      end;
      context.offset := context.offset + step;
      next_play[c] := byte_wrap(next_play[c] + step);
    elsif context.offset < finish then
      -- idle byte in a gap
      cover "gap played" true;
      assert byte_wrap(BYTES * entry.position + context.offset) = next_play[c] "gap out of stream order";
      context.offset := context.offset + 1;
      next_play[c] := byte_wrap(next_play[c] + 1);
    elsif entry.next_valid & !entry.restart then
      -- first byte of the next page
      check_byte(c, entry.next, link[entry.next], 0);
      assert !arrival_active[c] | context.head != arrival_context[c].tail "tail page freed";
      free_page(context.head, c);
      context.head := entry.next;
      context.offset := 1;
      context.slipped := false;
      next_play[c] := byte_wrap(next_play[c] + 1);
    elsif entry.next_valid & entry.restart then
      -- old stream ends, the new one starts over
      cover "restart move" true;
      assert !arrival_active[c] | context.head != arrival_context[c].tail "tail page freed";
      free_page(context.head, c);
      context.head := entry.next;
      context.offset := 0;
      context.starting := true;
      context.slipped := false;
      undefine next_play[c];
      restart_pending[c] := false;
      restarts_ahead[c] := restarts_ahead[c] - 1;
    end;
    playout_context[c] := context;
  end;
end;


-- Walker

rule "walker starts"
  walker = START
==>
begin
  alias c: walker_circuit do
    assert playout_active[c] "walker finds no stream";
    playout_active[c] := false;
    if WALKER_CLEARS_RESTART_PENDING then
      restart_pending[c] := false;
    end;
    walker_page := playout_context[c].head;
    undefine playout_context[c];
    undefine next_play[c];
    restarts_ahead[c] := 0;
  end;
  walker := WALK;
end;

rule "walker frees a page"
  walker = WALK
==>
var
  p: page_t;
  next: page_t;
  last: boolean;
begin
  p := walker_page;
  last := p = walker_tail;
  if !last then
    cover "walker follows a link" true;
    assert link[p].next_valid "walker runs off the chain";
    next := link[p].next;
  end;
  free_page(p, walker_circuit);
  if last then
    walker := DONE;
    undefine walker_tail;
    undefine walker_page;
  else
    walker_page := next;
  end;
end;

rule "walker acknowledges once the free queue is empty"
  walker = DONE & !exists p: page_t do owner[p] = FREE_QUEUED end
==>
begin
  for q: page_t do
    assert owner[q] = UNUSED | owner[q] = FREE | owner[q] = PREFETCH
           | owner_circuit[q] != walker_circuit "page left behind by a disable";
  end;
  walker := IDLE;
  undefine walker_circuit;
  assert register_busy "disable acknowledged with no write waiting";
  register_busy := false;
end;


-- Start

startstate
begin
  undefine enable;
  undefine length;
  undefine arrival_context;
  undefine playout_context;
  undefine link;
  undefine payload;
  undefine free_head;
  undefine prefetch;
  undefine pending_circuit;
  undefine pending_distance;
  undefine disable_circuit;
  undefine writer_queue;
  undefine commit_head;
  undefine link_queue;
  undefine walker_circuit;
  undefine walker_tail;
  undefine walker_page;
  undefine owner_circuit;
  undefine next_play;
  for c: circuit_t do
    enable[c] := false;
    arrival_active[c] := false;
    playout_active[c] := false;
    restart_pending[c] := false;
    restarts_ahead[c] := 0;
  end;
  for p: page_t do
    owner[p] := UNUSED;
  end;
  next_unused := 0;
  free_count := 0;
  prefetch_count := 0;
  promised := 0;
  pending_valid := false;
  disable_valid := false;
  register_busy := false;
  draining := false;
  writer_count := 0;
  commit_pending := false;
  link_count := 0;
  walker := IDLE;
end;


-- Ownership

function owned_by(o: owner_t): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if owner[p] = o then
      n := n + 1;
    end;
  end;
  return n;
end;

function chain_length(c: circuit_t): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if owner[p] = CHAIN & owner_circuit[p] = c then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "never-used pages match the counter"
  owned_by(UNUSED) = PAGES - next_unused;

invariant "prefetch holds its own pages"
  owned_by(PREFETCH) = prefetch_count
  & forall i: 0..1 do
      i >= prefetch_count | owner[prefetch[i]] = PREFETCH
    end
  & (prefetch_count < 2 | prefetch[0] != prefetch[1]);

function free_list_ok(): boolean;
var
  seen: array[page_t] of boolean;
  p: page_t;
begin
  for q: page_t do
    seen[q] := false;
  end;
  if free_count = 0 then
    return owned_by(FREE) = 0;
  end;
  p := free_head;
  for i: 1..PAGES do
    if i <= free_count then
      if owner[p] != FREE | seen[p] then
        return false;
      end;
      seen[p] := true;
      if i < free_count then
        if isundefined(link[p].next) then
          return false;
        end;
        p := link[p].next;
      end;
    end;
  end;
  return owned_by(FREE) = free_count;
end;

invariant "free list holds exactly the free pages"
  free_list_ok();

function chain_ok(c: circuit_t): boolean;
var
  p: page_t;
  n: 0..PAGES+1;
begin
  if walker != IDLE & walker_circuit = c then
    return true;
  end;
  if !playout_active[c] then
    return chain_length(c) = 0;
  end;
  p := playout_context[c].head;
  n := 0;
  while true do
    if owner[p] != CHAIN | owner_circuit[p] != c then
      return false;
    end;
    if isundefined(link[p].next_valid) then
      return false;
    end;
    n := n + 1;
    if !link[p].next_valid then
      return n = chain_length(c);
    end;
    if n = PAGES then
      return false;
    end;
    p := link[p].next;
  end;
end;

invariant "every active chain runs from head to its committed tail"
  forall c: circuit_t do
    chain_ok(c)
  end;

invariant "arrival tail belongs to its circuit"
  forall c: circuit_t do
    !arrival_active[c]
    | ((owner[arrival_context[c].tail] = WRITING | owner[arrival_context[c].tail] = CHAIN)
       & owner_circuit[arrival_context[c].tail] = c)
  end;

invariant "restart_pending only while a re-synchronization is ahead"
  forall c: circuit_t do
    !restart_pending[c] | restarts_ahead[c] > 0
  end;

invariant "promised pages are covered"
  promised <= free_pages();

-- Draining

-- Once traffic stops and every circuit is disabled, every page must come
-- back. A drained state returns to normal operation, so a draining state
-- with no way forward is reported as a deadlock.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "every page is back"
  draining & !register_busy & writer_count = 0 & link_count = 0 & walker = IDLE
  & !pending_valid & !disable_valid & !commit_pending & promised = 0
  & (forall c: circuit_t do !enable[c] end)
  & (forall p: page_t do owner[p] = UNUSED | owner[p] = FREE | owner[p] = PREFETCH end)
==>
begin
  draining := false;
end;
