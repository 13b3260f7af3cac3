-- Butare-JBM pipelines cycle by cycle

const
  -- make model also runs this model with one circuit, six pages, repeats
  -- and drops but no re-synchronizations, the size at which the
  -- allocator's hazards appear
  CIRCUITS: 2;
  PAGES: 3;
  RESYNC_DESCRIPTORS: true;
  SLIPS: false;
  SLOTS: 4;
  POSITIONS: 32;
  MAX_LENGTH: 5;
  MAX_FILL: 5;
  WRITER_QUEUE: 4;
  LINK_QUEUE: 4;
  FREE_QUEUE: 4;
  WALKER_WAIT: 7;
  WALKER_PUSH_GAP: 4;
  PUSH_AHEAD_WAITING: 3;

  -- Release 1.2 refills the prefetch from the free queue, chases only while
  -- the free queue is empty and pushes only in cycles that the chase and the
  -- writer leave idle. Set to false for release 1.1's allocator.
  FREE_QUEUE_REFILL: true;

  -- Rules that the model shows are needed. Set one to false to see its
  -- counterexample.
  BYPASS_REGISTER: true;
  PORT0_FORWARDING: true;
  PUSH_WAITS_FOR_CHASE: true;
  CHASE_WAITS_FOR_CHASE: true;
  ARRIVAL_TAKES_FIRST: true;
  INACTIVE_REQUEST_WRITES_NOTHING: true;
  RECYCLE_POPS_FREE_QUEUE: true;

type
  circuit_t: scalarset(CIRCUITS);
  page_t: scalarset(PAGES);
  page_count_t: 0..PAGES;
  length_t: 1..MAX_LENGTH;
  slot_t: 0..SLOTS-1;
  words_t: 0..SLOTS;
  fill_t: 0..MAX_FILL;
  offset_t: 0..SLOTS+MAX_FILL;
  position_t: 0..POSITIONS-1;
  new_pages_t: 0..2;
  delay_t: 0..2;
  stage_t: 1..5;

  owner_t: enum { UNUSED, FREE, PREFETCH, WRITING, CHAIN, FREE_QUEUED };
  mode_t: enum { NEW, APPEND, GAP, RESTART };
  kind_t: enum { WRITE, DISABLE };
  walker_t: enum { IDLE, CLEARING, WAITING, READ_HEAD, READ_LINK, PUSHING, DONE };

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

  -- a first packet's or a re-synchronization's D on its way through A4 to A6
  desired_t: record
    valid: boolean;
    circuit: circuit_t;
    restart: boolean;
  end;

  request_t: record
    stage: stage_t;
    circuit: circuit_t;
    active: boolean;
    pending: boolean;
    context_read: playout_context_t;
    bypass_hit: boolean;
    bypass: playout_context_t;
    context: playout_context_t;
    entry: link_t;
    word: position_t;
    bank0: position_t;
    free: boolean;
    free_page: page_t;
    restart_move: boolean;
  end;

var
  -- circuit table
  enable: array[circuit_t] of boolean;
  length: array[circuit_t] of length_t;
  arrival_active: array[circuit_t] of boolean;
  playout_active: array[circuit_t] of boolean;
  restart_pending: array[circuit_t] of boolean;

  -- memories
  arrival_context: array[circuit_t] of arrival_context_t;
  playout_memory: array[circuit_t] of playout_context_t;
  link: array[page_t] of link_t;
  payload: array[page_t] of array[slot_t] of position_t;

  -- arrival pipeline and register port
  slot_valid: boolean;
  slot_disable: boolean;
  slot_circuit: circuit_t;
  slot_mode: mode_t;
  disable_valid: boolean;
  disable_circuit: circuit_t;
  register_busy: boolean;

  -- arrival A4 to A6
  desired: array[0..2] of desired_t;

  -- payload writer word stage, on the queue head
  writer_queue: array[0..WRITER_QUEUE-1] of command_t;
  writer_count: 0..WRITER_QUEUE;
  writer_word: 0..MAX_LENGTH;
  writer_entry: 0..2;
  writer_middle: page_t;

  -- payload writer commit stage
  commit_valid: boolean;
  commit_command: command_t;
  commit_middle: page_t;
  commit_drain: 0..LINK_QUEUE;

  -- link entries on their way to u_link port 0
  link_queue: array[0..LINK_QUEUE-1] of link_write_t;
  link_count: 0..LINK_QUEUE;

  -- page allocator
  next_unused: page_count_t;
  free_head: page_t;
  free_count: page_count_t;
  chase_landing: boolean;
  chase_next: page_t;
  prefetch: array[0..1] of page_t;
  prefetch_count: 0..2;
  promised: page_count_t;
  free_queue: array[0..FREE_QUEUE-1] of page_t;
  free_queue_count: 0..FREE_QUEUE;

  -- playout engine
  requests: array[0..1] of request_t;
  request_count: 0..2;

  -- walker
  walker: walker_t;
  walker_circuit: circuit_t;
  walker_tail: page_t;
  walker_page: page_t;
  walker_next: page_t;
  walker_next_valid: boolean;
  walker_wait: 0..WALKER_WAIT;
  walker_gap: 0..WALKER_PUSH_GAP-1;

  -- checking state
  owner: array[page_t] of owner_t;
  owner_circuit: array[page_t] of circuit_t;
  next_play: array[circuit_t] of position_t;
  restarts_ahead: array[circuit_t] of page_count_t;
  draining: boolean;


-- Helpers

function wrap(x: 0..4*POSITIONS): position_t;
begin
  return x % POSITIONS;
end;

function pages_for(words: 0..MAX_LENGTH): new_pages_t;
begin
  return (words + SLOTS - 1) / SLOTS;
end;

function free_pages(): page_count_t;
begin
  return (PAGES - next_unused) + free_count + prefetch_count;
end;

procedure claim_page(p: page_t; source: owner_t; target: owner_t; c: circuit_t);
begin
  assert owner[p] = source "page taken from the wrong owner";
  if source = WRITING | source = CHAIN then
    assert owner_circuit[p] = c "page taken from another circuit";
  end;
  owner[p] := target;
  if target = WRITING | target = CHAIN then
    owner_circuit[p] := c;
  else
    undefine owner_circuit[p];
  end;
end;

function pages_needed(c: circuit_t; mode: mode_t): new_pages_t;
var room: words_t;
begin
  if mode = APPEND then
    room := SLOTS - arrival_context[c].used;
    if length[c] > room then
      return pages_for(length[c] - room);
    end;
    return 0;
  end;
  return pages_for(length[c]);
end;

-- Positions are kept relative to each circuit's expected position, so that
-- states differing only in sequence numbers are one state.
procedure shift_positions(c: circuit_t; delta: position_t);
begin
  for p: page_t do
    if (owner[p] = WRITING | owner[p] = CHAIN) & owner_circuit[p] = c then
      for s: slot_t do
        if !isundefined(payload[p][s]) then
          payload[p][s] := wrap(payload[p][s] + POSITIONS - delta);
        end;
      end;
      if !isundefined(link[p].position) then
        link[p].position := wrap(link[p].position + POSITIONS - delta);
      end;
    end;
  end;
  for i: 0..WRITER_QUEUE-1 do
    if i < writer_count then
      if writer_queue[i].kind = WRITE & writer_queue[i].circuit = c then
        writer_queue[i].position := wrap(writer_queue[i].position + POSITIONS - delta);
        if writer_queue[i].mode != NEW then
          writer_queue[i].tail_position := wrap(writer_queue[i].tail_position + POSITIONS - delta);
        end;
      end;
    end;
  end;
  if commit_valid then
    if commit_command.kind = WRITE & commit_command.circuit = c then
      commit_command.position := wrap(commit_command.position + POSITIONS - delta);
      if commit_command.mode != NEW then
        commit_command.tail_position := wrap(commit_command.tail_position + POSITIONS - delta);
      end;
    end;
  end;
  for i: 0..LINK_QUEUE-1 do
    if i < link_count then
      if link_queue[i].circuit = c then
        link_queue[i].entry.position := wrap(link_queue[i].entry.position + POSITIONS - delta);
      end;
    end;
  end;
  for i: 0..1 do
    if i < request_count then
      if requests[i].circuit = c then
        if !isundefined(requests[i].entry.position) then
          requests[i].entry.position := wrap(requests[i].entry.position + POSITIONS - delta);
        end;
        if !isundefined(requests[i].word) then
          requests[i].word := wrap(requests[i].word + POSITIONS - delta);
        end;
        if !isundefined(requests[i].bank0) then
          requests[i].bank0 := wrap(requests[i].bank0 + POSITIONS - delta);
        end;
      end;
    end;
  end;
  if !isundefined(next_play[c]) then
    next_play[c] := wrap(next_play[c] + POSITIONS - delta);
  end;
end;


-- Writer command fields

function link_writes_of(command: command_t): 0..3;
begin
  if command.mode = NEW then
    return command.pages;
  end;
  return command.pages + 1;
end;

-- words that go into the old tail's free slots
function tail_words(command: command_t): 0..SLOTS;
begin
  if command.mode != APPEND then
    return 0;
  end;
  if command.length < SLOTS - command.used then
    return command.length;
  end;
  return SLOTS - command.used;
end;

-- first word of the last page
function last_word(command: command_t): 0..MAX_LENGTH;
begin
  if command.pages = 0 then
    return tail_words(command);
  end;
  return tail_words(command) + SLOTS * (command.pages - 1);
end;

-- The n-th link entry of a command is 0 the middle page, 1 the last page or
-- 2 the commit on the old tail, in that order.
function entry_kind_of(command: command_t; n: 0..2): 0..2;
var index: 0..4;
begin
  index := n;
  if command.pages < 2 then
    index := index + 1;
  end;
  if command.pages < 1 then
    index := index + 1;
  end;
  return index;
end;

function link_write_of(command: command_t; middle: page_t; n: 0..2): link_write_t;
var
  write: link_write_t;
  index: 0..2;
  words: words_t;
begin
  undefine write;
  write.circuit := command.circuit;
  write.commit := false;
  index := entry_kind_of(command, n);
  if index = 0 then
    write.page := middle;
    write.entry.next := command.last_page;
    write.entry.next_valid := true;
    write.entry.restart := false;
    write.entry.words := SLOTS;
    write.entry.fill := 0;
    write.entry.position := wrap(command.position + tail_words(command));
  elsif index = 1 then
    write.page := command.last_page;
    write.entry.next_valid := false;
    write.entry.restart := false;
    write.entry.fill := 0;
    write.entry.words := command.length - last_word(command);
    write.entry.position := wrap(command.position + last_word(command));
  else
    write.page := command.tail;
    write.commit := true;
    write.entry.position := command.tail_position;
    write.entry.fill := 0;
    write.entry.restart := false;
    write.entry.next_valid := false;
    words := command.used + tail_words(command);
    write.entry.words := words;
    if command.pages > 0 then
      write.entry.next_valid := true;
      write.first_new := command.last_page;
      if command.pages = 2 then
        write.first_new := middle;
      end;
      write.entry.next := write.first_new;
      write.last_new := command.last_page;
    end;
    if command.mode = GAP then
      write.entry.fill := command.fill;
    end;
    if command.mode = RESTART then
      write.entry.restart := true;
    end;
  end;
  return write;
end;


procedure move_page(p: page_t; source: owner_t; target: owner_t);
begin
  assert owner[p] = source "page taken from the wrong owner";
  owner[p] := target;
  undefine owner_circuit[p];
end;

procedure release_page(p: page_t; c: circuit_t);
begin
  assert owner[p] = CHAIN "freed page is not in a chain";
  assert owner_circuit[p] = c "freed page belongs to another circuit";
  assert free_queue_count < FREE_QUEUE "free queue overflow";
  owner[p] := FREE_QUEUED;
  undefine owner_circuit[p];
  undefine link[p];
  undefine payload[p];
  free_queue[free_queue_count] := p;
  free_queue_count := free_queue_count + 1;
end;


-- One core clock edge. Every unit decides from the state of the cycle that
-- ends here, then memories and registers take their new values together.
procedure clock_edge(delay: delay_t);
var
  -- u_ctx_playout port 0
  write_back: boolean;
  writer_context: boolean;
  context_write: boolean;
  context_circuit: circuit_t;
  context_value: playout_context_t;
  walker_head_read: boolean;

  -- arrival slot
  slot_acts: boolean;
  slot_accepts: boolean;
  slot_pages: new_pages_t;

  -- writer
  writer_pop: boolean;
  writer_push: boolean;
  writer_write: link_write_t;
  writer_take: boolean;
  final_word: boolean;
  entries_done: boolean;
  handoff_ready: boolean;
  commit_push: boolean;
  commit_ends: boolean;
  walker_takes: boolean;
  entry_kind: 0..2;
  writer_page: page_t;
  payload_write: boolean;
  payload_page: page_t;
  payload_slot: slot_t;
  payload_tag: position_t;
  word: 0..MAX_LENGTH;
  handed: command_t;

  -- allocator
  arrival_take: boolean;
  arrival_page: page_t;
  fill_unused: boolean;
  do_recycle: boolean;
  recycled: page_t;
  do_chase: boolean;
  do_push: boolean;
  do_link: boolean;
  port0_write: boolean;
  port0_page: page_t;
  port0_entry: link_t;
  pushed: page_t;
  chased: page_t;
  kept: array[0..1] of page_t;
  kept_count: 0..2;

  -- walker
  e3_busy: boolean;
  walker_link_read: boolean;
  walker_push: boolean;

  -- playout engine
  request: request_t;
  updated: array[0..1] of request_t;
  request_free: boolean;
  request_free_page: page_t;
  request_free_circuit: circuit_t;
  clear_pending: boolean;
  clear_circuit: circuit_t;
  finish: offset_t;
  step: 0..2;
  c: circuit_t;
  command: command_t;
  kept_requests: 0..2;
begin
  -------------------------------------------------------------------------
  -- decide

  -- u_ctx_playout port 0: write-back, then the writer's new stream, then the walker
  write_back := false;
  for i: 0..1 do
    if i < request_count then
      if requests[i].stage = 5 & (requests[i].active | !INACTIVE_REQUEST_WRITES_NOTHING) then
        write_back := true;
        context_circuit := requests[i].circuit;
        context_value := requests[i].context;
      end;
    end;
  end;
  writer_context := false;
  if commit_valid then
    alias held: commit_command do
      if held.kind = WRITE & held.mode = NEW & commit_drain = 0 then
        writer_context := !write_back;
        cover "new stream waits behind a write-back (two circuits)" write_back;
      end;
    end;
  end;
  if writer_context then
    context_circuit := commit_command.circuit;
    undefine context_value;
    context_value.head := commit_command.last_page;
    if commit_command.pages = 2 then
      context_value.head := commit_middle;
    end;
    context_value.offset := 0;
    context_value.starting := true;
    context_value.slipped := false;
  end;
  context_write := write_back | writer_context;
  walker_head_read := walker = READ_HEAD & !context_write;
  cover "walker head read waits for a context write (two circuits)" walker = READ_HEAD & context_write;

  -- arrival A3: stall on a full writer queue or an empty prefetch
  slot_acts := false;
  slot_accepts := false;
  slot_pages := 0;
  if slot_valid & slot_disable then
    slot_acts := !arrival_active[slot_circuit] | writer_count < WRITER_QUEUE;
  elsif slot_valid then
    slot_pages := pages_needed(slot_circuit, slot_mode);
    if free_pages() - promised < slot_pages then
      slot_acts := true;
    elsif writer_count < WRITER_QUEUE & (slot_pages = 0 | prefetch_count > 0) then
      slot_acts := true;
      slot_accepts := true;
    end;
  end;
  arrival_take := slot_accepts & slot_pages > 0;
  cover "packet dropped for lack of pages" slot_acts & !slot_disable & !slot_accepts;
  if arrival_take then
    arrival_page := prefetch[0];
  end;

  -- commit stage: the commit on the old tail, the new stream's context or
  -- the hand-over of a disable once the entries queued before it have landed
  commit_push := false;
  walker_takes := false;
  if commit_valid then
    alias held: commit_command do
      if held.kind = DISABLE then
        walker_takes := commit_drain = 0;
      elsif held.mode != NEW then
        commit_push := link_count < LINK_QUEUE;
        if commit_push then
          writer_write := link_write_of(held, commit_middle, link_writes_of(held) - 1);
        end;
      end;
    end;
  end;
  commit_ends := commit_push | writer_context | walker_takes;
  handoff_ready := !commit_valid | commit_ends;

  -- word stage: one payload word and one entry of a new page. The last word
  -- or a disable goes to the commit stage, at the latest in the cycle in
  -- which the stage ends the packet before.
  writer_pop := false;
  writer_push := false;
  writer_take := false;
  payload_write := false;
  if writer_count > 0 then
    alias head: writer_queue[0] do
      if head.kind = DISABLE then
        writer_pop := handoff_ready;
        cover "commit stage takes a disable as it ends a packet" handoff_ready & commit_valid;
      else
        -- one payload word
        word := writer_word;
        final_word := word + 1 = head.length;
        if word < tail_words(head) then
          payload_write := true;
          payload_page := head.tail;
          payload_slot := head.used + word;
        elsif head.pages = 2 & word = tail_words(head) then
          -- the middle page comes from the prefetch with its first word
          if ARRIVAL_TAKES_FIRST then
            writer_take := prefetch_count = 2 | (prefetch_count = 1 & !arrival_take);
            if writer_take then
              writer_page := prefetch[0];
              if arrival_take then
                writer_page := prefetch[1];
              end;
            end;
          else
            writer_take := prefetch_count > 0;
            if writer_take then
              writer_page := prefetch[0];
            end;
          end;
          cover "writer waits for a middle page (six pages)" !writer_take;
          if writer_take then
            payload_write := true;
            payload_page := writer_page;
            payload_slot := 0;
          end;
        elsif head.pages = 2 & word < last_word(head) then
          payload_write := true;
          payload_page := writer_middle;
          payload_slot := word - tail_words(head);
        else
          payload_write := true;
          payload_page := head.last_page;
          payload_slot := word - last_word(head);
        end;

        -- one entry of a new page: the middle page once taken, the last page
        if writer_entry < head.pages & !commit_push & link_count < LINK_QUEUE then
          entry_kind := entry_kind_of(head, writer_entry);
          if entry_kind = 0 then
            writer_push := writer_take | !isundefined(writer_middle);
          else
            writer_push := true;
          end;
          if writer_push then
            if writer_take then
              writer_write := link_write_of(head, writer_page, writer_entry);
            else
              writer_write := link_write_of(head, writer_middle, writer_entry);
            end;
          end;
        end;
        entries_done := writer_entry = head.pages | (writer_push & writer_entry + 1 = head.pages);

        -- the last word waits for the packet's own entries and the commit stage
        if final_word then
          payload_write := entries_done & handoff_ready;
          writer_pop := payload_write;
        end;
        if payload_write then
          payload_tag := wrap(head.position + word);
        end;
      end;
    end;
  end;
  if commit_valid then
    if commit_command.kind = WRITE & commit_command.mode = NEW then
      cover "words written while a new stream waits for its commit" payload_write;
    end;
  end;

  -- allocator: refill from the free queue, else chase while it is empty
  fill_unused := prefetch_count < 2 & next_unused < PAGES;
  do_recycle := FREE_QUEUE_REFILL & prefetch_count < 2 & next_unused = PAGES & free_queue_count > 0;
  do_chase := prefetch_count < 2 & next_unused = PAGES & free_count > 0
              & (free_queue_count = 0 | !FREE_QUEUE_REFILL)
              & (!chase_landing | !CHASE_WAITS_FOR_CHASE);

  -- port 0 goes to the chase, then a link entry, then a push. A push goes
  -- ahead of a link entry once three pages wait, because a request frees
  -- without asking.
  do_push := !do_chase & !do_recycle & free_queue_count > 0
             & (!chase_landing | !PUSH_WAITS_FOR_CHASE)
             & (link_count = 0 | free_queue_count >= PUSH_AHEAD_WAITING | !FREE_QUEUE_REFILL);
  do_link := !do_chase & !do_push & link_count > 0;
  cover "free-list chase" do_chase;
  cover "prefetch refilled from the free queue" do_recycle;
  cover "freed page refills the prefetch ahead of a chase (six pages)" do_recycle & free_count > 0 & !chase_landing;
  cover "chase waits for the previous chase (six pages)" prefetch_count < 2 & next_unused = PAGES & free_count > 0 & free_queue_count = 0 & chase_landing;
  cover "push waits for a chase (six pages)" free_queue_count > 0 & chase_landing & !do_recycle;
  cover "push waits for a link entry (six pages)" free_queue_count > 0 & !do_recycle & !chase_landing & do_link;
  cover "link entry waits for port 0 (six pages)" link_count > 0 & !do_link;
  cover "arrival and writer take pages in one cycle (six pages)" arrival_take & writer_take;
  port0_write := do_push | do_link;
  if do_recycle then
    recycled := free_queue[0];
  end;
  if do_chase then
    chased := free_head;
  end;
  if do_push then
    pushed := free_queue[0];
    port0_page := pushed;
    undefine port0_entry;
    if free_count > 0 then
      port0_entry.next := free_head;
    end;
  elsif do_link then
    port0_page := link_queue[0].page;
    port0_entry := link_queue[0].entry;
  end;

  -- walker: link reads only at edges that no request uses
  e3_busy := false;
  for i: 0..1 do
    if i < request_count then
      if requests[i].stage = 2 & requests[i].active then
        e3_busy := true;
      end;
    end;
  end;
  walker_link_read := walker = READ_LINK & !e3_busy;
  cover "walker link read waits for a request (two circuits)" walker = READ_LINK & e3_busy;
  walker_push := walker = PUSHING & walker_gap = 0 & free_queue_count <= FREE_QUEUE - 2;

  -- playout engine stages E2 to E6
  request_free := false;
  clear_pending := false;
  for i: 0..1 do
    if i < request_count then
      request := requests[i];
      c := request.circuit;
      if request.stage = 1 then
        -- E2: port 1 latches the circuit, the bypass register takes a write of this edge
        request.bypass_hit := context_write & context_circuit = c & BYPASS_REGISTER;
        if request.bypass_hit then
          request.bypass := context_value;
        elsif !(context_write & context_circuit = c) then
          request.context_read := playout_memory[c];
        end;
      elsif request.stage = 2 then
        -- E3: take the context, latch the head's link entry and payload word
        if request.bypass_hit then
          cover "context taken from the bypass register" request.active;
          request.context := request.bypass;
        else
          request.context := request.context_read;
        end;
        undefine request.bypass;
        undefine request.context_read;
        if request.active then
          alias head: request.context.head do
            if port0_write & port0_page = head then
              cover "commit forwarded to a request" do_link & link_queue[0].commit;
              if PORT0_FORWARDING then
                request.entry := port0_entry;
              end;
            else
              request.entry := link[head];
            end;
            if request.context.offset < SLOTS then
              cover "payload read meets a write of its word" payload_write & payload_page = head & payload_slot = request.context.offset;
              if !(payload_write & payload_page = head & payload_slot = request.context.offset)
                 & !isundefined(payload[head][request.context.offset]) then
                request.word := payload[head][request.context.offset];
              end;
            end;
          end;
        end;
      elsif request.stage = 3 then
        -- E4: bank 0 latches the next page
        if request.active & request.entry.next_valid then
          if !(payload_write & payload_page = request.entry.next & payload_slot = 0)
             & !isundefined(payload[request.entry.next][0]) then
            request.bank0 := payload[request.entry.next][0];
          end;
        end;
      elsif request.stage = 4 then
        -- E5: decide the answer, the new context and the page to free
        request.free := false;
        request.restart_move := false;
        if request.active then
          alias context: request.context do
          alias entry: request.entry do
            if context.starting & (delay != 1 | request.pending) then
              assert context.offset = 0 "stream starts inside a page";
              next_play[c] := entry.position;
              context.starting := false;
            end;
            finish := entry.words + entry.fill;
            if context.starting then
              -- playout delay below D: underrun
            elsif context.offset < entry.words then
              assert request.word = wrap(entry.position + context.offset) "word out of place in its page";
              assert request.word = next_play[c] "byte out of stream order";
              step := 1;
              if SLIPS & !request.pending & !context.slipped then
                if delay = 1 then
                  step := 0;
                  context.slipped := true;
                elsif delay = 2 & context.offset + 2 <= finish then
                  step := 2;
                  context.slipped := true;
                end;
              end;
              context.offset := context.offset + step;
              next_play[c] := wrap(next_play[c] + step);
            elsif context.offset < finish then
              assert wrap(entry.position + context.offset) = next_play[c] "gap out of stream order";
              context.offset := context.offset + 1;
              next_play[c] := wrap(next_play[c] + 1);
            elsif entry.next_valid & !entry.restart then
              cover "page change plays the second bank-0 read" true;
              assert request.bank0 = next_play[c] "byte out of stream order at a page change";
              request.free := true;
              request.free_page := context.head;
              context.head := entry.next;
              context.offset := 1;
              context.slipped := false;
              next_play[c] := wrap(next_play[c] + 1);
            elsif entry.next_valid & entry.restart then
              cover "restart move (two circuits)" true;
              request.free := true;
              request.free_page := context.head;
              request.restart_move := true;
              context.head := entry.next;
              context.offset := 0;
              context.starting := true;
              context.slipped := false;
              undefine next_play[c];
            end;
          end;
          end;
        end;
        undefine request.entry;
        undefine request.word;
        undefine request.bank0;
      elsif request.stage = 5 then
        -- E6: free the old head, end a restart
        if request.active & request.free then
          request_free := true;
          request_free_page := request.free_page;
          request_free_circuit := c;
        end;
        if request.active & request.restart_move then
          clear_pending := true;
          clear_circuit := c;
        end;
      end;
      updated[i] := request;
    end;
  end;

  -------------------------------------------------------------------------
  -- update

  -- u_ctx_playout port 0
  if context_write then
    if isundefined(context_value.head) then
      undefine playout_memory[context_circuit];
    else
      playout_memory[context_circuit] := context_value;
    end;
  end;
  if walker_head_read then
    walker_page := playout_memory[walker_circuit].head;
    undefine playout_memory[walker_circuit];
    undefine next_play[walker_circuit];
    restarts_ahead[walker_circuit] := 0;
    walker := READ_LINK;
  end;

  -- payload port 0
  if payload_write then
    payload[payload_page][payload_slot] := payload_tag;
  end;

  -- walker link read on u_link port 1, which sees no write of this edge
  if walker_link_read then
    if walker_page != walker_tail then
      if port0_write & port0_page = walker_page then
        undefine walker_next;
        undefine walker_next_valid;
      else
        walker_next := link[walker_page].next;
        walker_next_valid := link[walker_page].next_valid;
      end;
    end;
    walker := PUSHING;
  end;

  -- u_link port 0
  if do_link then
    alias write: link_queue[0] do
      if write.commit then
        assert owner[write.page] = CHAIN "commit written into a page outside the chain";
      else
        assert owner[write.page] = WRITING "link entry written into a page the packet does not own";
      end;
      assert owner_circuit[write.page] = write.circuit "link entry written into another circuit's page";
      link[write.page] := write.entry;
      if write.commit & write.entry.next_valid then
        claim_page(write.first_new, WRITING, CHAIN, write.circuit);
        if write.last_new != write.first_new then
          claim_page(write.last_new, WRITING, CHAIN, write.circuit);
        end;
      end;
    end;
    for i: 0..LINK_QUEUE-2 do
      link_queue[i] := link_queue[i + 1];
    end;
    undefine link_queue[LINK_QUEUE - 1];
    link_count := link_count - 1;
  end;

  -- free list: a chase's read data becomes the free head one edge later
  if chase_landing then
    if isundefined(chase_next) then
      undefine free_head;
    else
      free_head := chase_next;
    end;
    chase_landing := false;
    undefine chase_next;
  end;
  if do_chase then
    chase_landing := true;
    if free_count > 1 then
      chase_next := link[chased].next;
    end;
    free_count := free_count - 1;
    move_page(chased, FREE, PREFETCH);
    undefine link[chased];
  end;
  if do_push then
    move_page(pushed, FREE_QUEUED, FREE);
    link[pushed] := port0_entry;
    free_head := pushed;
    free_count := free_count + 1;
  end;

  -- free queue: a push or a refill takes its first page
  if do_push | (do_recycle & RECYCLE_POPS_FREE_QUEUE) then
    for i: 0..FREE_QUEUE-2 do
      if i + 1 < free_queue_count then
        free_queue[i] := free_queue[i + 1];
      end;
    end;
    undefine free_queue[FREE_QUEUE - 1];
    free_queue_count := free_queue_count - 1;
  end;

  -- prefetch: takes from the front, the refill at the back
  kept_count := 0;
  undefine kept;
  for i: 0..1 do
    if i < prefetch_count then
      if !(arrival_take & prefetch[i] = arrival_page) & !(writer_take & prefetch[i] = writer_page) then
        kept[kept_count] := prefetch[i];
        kept_count := kept_count + 1;
      end;
    end;
  end;
  if arrival_take then
    claim_page(arrival_page, PREFETCH, WRITING, slot_circuit);
  end;
  if writer_take then
    claim_page(writer_page, PREFETCH, WRITING, writer_queue[0].circuit);
    promised := promised - 1;
    writer_middle := writer_page;
  end;
  if fill_unused then
    for p: page_t do
      if owner[p] = UNUSED & isundefined(kept[kept_count]) then
        kept[kept_count] := p;
        move_page(p, UNUSED, PREFETCH);
      end;
    end;
    kept_count := kept_count + 1;
    next_unused := next_unused + 1;
  end;
  if do_recycle then
    move_page(recycled, FREE_QUEUED, PREFETCH);
    kept[kept_count] := recycled;
    kept_count := kept_count + 1;
  end;
  if do_chase then
    kept[kept_count] := chased;
    kept_count := kept_count + 1;
  end;
  prefetch := kept;
  prefetch_count := kept_count;

  -- free queue: the request's free and the walker's push
  cover "request and walker free pages in one cycle (two circuits)" request_free & walker_push;
  if request_free then
    assert !arrival_active[request_free_circuit]
           | arrival_context[request_free_circuit].tail != request_free_page "tail page freed";
    release_page(request_free_page, request_free_circuit);
  end;
  if walker_push then
    release_page(walker_page, walker_circuit);
    walker_gap := WALKER_PUSH_GAP - 1;
    if walker_page = walker_tail then
      walker := DONE;
      undefine walker_page;
      undefine walker_tail;
    else
      assert walker_next_valid "walker runs off the chain";
      walker_page := walker_next;
      walker := READ_LINK;
    end;
    undefine walker_next;
    undefine walker_next_valid;
  elsif walker_gap > 0 then
    walker_gap := walker_gap - 1;
  end;

  -- walker states
  if walker = DONE & free_queue_count = 0 & !walker_push & !request_free then
    for p: page_t do
      assert owner[p] = UNUSED | owner[p] = FREE | owner[p] = PREFETCH | owner[p] = FREE_QUEUED
             | owner_circuit[p] != walker_circuit "page left behind by a disable";
    end;
    assert register_busy "disable acknowledged with no write waiting";
    register_busy := false;
    walker := IDLE;
    undefine walker_circuit;
  elsif walker = WAITING then
    if walker_wait = 0 then
      walker := READ_HEAD;
    else
      walker_wait := walker_wait - 1;
    end;
  elsif walker = CLEARING then
    playout_active[walker_circuit] := false;
    restart_pending[walker_circuit] := false;
    walker_wait := WALKER_WAIT - 1;
    walker := WAITING;
  end;

  -- playout engine: advance the stages, retire E6, register a new request at E1
  kept_requests := 0;
  for i: 0..1 do
    if i < request_count then
      if requests[i].stage != 5 then
        updated[i].stage := updated[i].stage + 1;
        requests[kept_requests] := updated[i];
        kept_requests := kept_requests + 1;
      end;
    end;
  end;
  for i: 0..1 do
    if i >= kept_requests then
      undefine requests[i];
    end;
  end;
  request_count := kept_requests;
  if clear_pending then
    restart_pending[clear_circuit] := false;
    restarts_ahead[clear_circuit] := restarts_ahead[clear_circuit] - 1;
  end;

  -- A4 to A6: D lands at A6, with restart_pending on a re-synchronization
  if desired[2].valid & desired[2].restart then
    restart_pending[desired[2].circuit] := true;
  end;
  desired[2] := desired[1];
  desired[1] := desired[0];
  undefine desired[0];
  desired[0].valid := false;

  -- writer: the commit stage ends its packet, then takes the next one
  if walker_takes then
    assert walker = IDLE "walker is handed a second circuit";
    walker := CLEARING;
    walker_circuit := commit_command.circuit;
    walker_tail := commit_command.tail;
  end;
  if writer_context then
    c := commit_command.circuit;
    assert !playout_active[c] "new stream for a circuit that plays";
    for i: 0..2 do
      assert !(desired[i].valid & !desired[i].restart & desired[i].circuit = c) "new stream seen before its D";
    end;
    playout_active[c] := true;
    claim_page(context_value.head, WRITING, CHAIN, c);
    if commit_command.pages = 2 then
      claim_page(commit_command.last_page, WRITING, CHAIN, c);
    end;
  end;
  if commit_ends then
    commit_valid := false;
    undefine commit_command;
    undefine commit_middle;
    commit_drain := 0;
  elsif commit_valid & do_link & commit_drain > 0 then
    commit_drain := commit_drain - 1;
  end;
  if payload_write then
    writer_word := writer_word + 1;
  end;
  if writer_push | commit_push then
    link_queue[link_count] := writer_write;
    link_count := link_count + 1;
  end;
  if writer_push then
    writer_entry := writer_entry + 1;
  end;
  if writer_pop then
    handed := writer_queue[0];
    commit_valid := true;
    commit_command := handed;
    if handed.kind = WRITE & handed.pages = 2 then
      commit_middle := writer_middle;
      if writer_take then
        commit_middle := writer_page;
      end;
    end;
    commit_drain := link_count;
    for i: 0..WRITER_QUEUE-2 do
      writer_queue[i] := writer_queue[i + 1];
    end;
    undefine writer_queue[WRITER_QUEUE - 1];
    writer_count := writer_count - 1;
    writer_word := 0;
    writer_entry := 0;
    undefine writer_middle;
  end;

  -- arrival A3
  if slot_acts & slot_disable then
    c := slot_circuit;
    if arrival_active[c] then
      undefine command;
      command.kind := DISABLE;
      command.circuit := c;
      command.tail := arrival_context[c].tail;
      writer_queue[writer_count] := command;
      writer_count := writer_count + 1;
    else
      -- no chain: the walker acknowledges once the free queue is empty
      cover "disable of a circuit without a chain" true;
      assert walker = IDLE "walker is handed a second circuit";
      walker := DONE;
      walker_circuit := c;
    end;
    enable[c] := false;
    undefine length[c];
    arrival_active[c] := false;
    undefine arrival_context[c];
  elsif slot_accepts then
    c := slot_circuit;
    undefine command;
    command.kind := WRITE;
    command.circuit := c;
    command.length := length[c];
    command.mode := slot_mode;
    command.pages := slot_pages;
    command.used := 0;
    if slot_mode = GAP then
      command.position := wrap(length[c]);
      command.fill := length[c];
    elsif slot_mode = RESTART then
      command.position := wrap(2 * length[c]);
    else
      command.position := 0;
    end;
    if slot_mode != NEW then
      command.tail := arrival_context[c].tail;
      command.used := arrival_context[c].used;
      command.tail_position := wrap(POSITIONS - arrival_context[c].used);
    end;
    if slot_pages > 0 then
      command.last_page := arrival_page;
      promised := promised + slot_pages - 1;
      arrival_context[c].tail := arrival_page;
      arrival_context[c].used := length[c] - last_word(command);
    else
      arrival_context[c].used := command.used + length[c];
    end;
    arrival_active[c] := true;
    if slot_mode = RESTART then
      restarts_ahead[c] := restarts_ahead[c] + 1;
    end;
    if slot_mode = NEW | slot_mode = RESTART then
      desired[0].valid := true;
      desired[0].circuit := c;
      desired[0].restart := slot_mode = RESTART;
    end;
    writer_queue[writer_count] := command;
    writer_count := writer_count + 1;
    shift_positions(c, wrap(command.position + length[c]));
  end;
  if slot_acts then
    slot_valid := false;
    undefine slot_disable;
    undefine slot_circuit;
    undefine slot_mode;
  end;

  -- a waiting disable takes the next slot
  if !slot_valid & disable_valid then
    slot_valid := true;
    slot_disable := true;
    slot_circuit := disable_circuit;
    disable_valid := false;
    undefine disable_circuit;
  end;
end;


-- Inputs of a cycle

function mode_of(choice: 0..3): mode_t;
begin
  if choice = 2 then
    return GAP;
  elsif choice = 3 then
    return RESTART;
  end;
  return APPEND;
end;

-- requests at least four cycles apart
function request_allowed(): boolean;
begin
  for i: 0..1 do
    if i < request_count then
      if requests[i].stage < 4 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The comparison of P with D is chosen at the edge that decides (E5): 0
-- within D +- H, 1 below and 2 above. It is offered only where it matters.
function delay_matters(): boolean;
begin
  for i: 0..1 do
    if i < request_count then
      alias request: requests[i] do
        if request.stage = 4 & request.active & !request.pending then
          if request.context.starting then
            return true;
          end;
          if SLIPS & !request.context.slipped & request.context.offset < request.entry.words then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- While draining, every enabled circuit is disabled as soon as the register
-- port is free.
function disable_due(): boolean;
begin
  return draining & !register_busy & exists c: circuit_t do enable[c] end;
end;

-- Inputs of a cycle: a descriptor (in order or the first packet, after a
-- gap, or a re-synchronization) with or without a request, a request alone,
-- or a register write. The request's E1 reads the circuit table of the cycle that ends
-- at the edge. An unused request circuit is tied to the input's circuit to
-- avoid duplicate rules.
function new_request(c: circuit_t): request_t;
var request: request_t;
begin
  undefine request;
  request.stage := 1;
  request.circuit := c;
  request.active := playout_active[c];
  request.pending := restart_pending[c];
  return request;
end;

procedure add_request(request: request_t);
begin
  requests[request_count] := request;
  request_count := request_count + 1;
end;

function request_ok(c: circuit_t): boolean;
begin
  return !draining & request_allowed() & (playout_active[c] | !INACTIVE_REQUEST_WRITES_NOTHING);
end;

ruleset delay: delay_t do
  rule "idle cycle"
    (delay = 0 | delay_matters()) & !disable_due()
  ==>
  begin
    clock_edge(delay);
  end;
end;

ruleset delay: delay_t; c: circuit_t do
  rule "request"
    (delay = 0 | delay_matters()) & request_ok(c)
  ==>
  var request: request_t;
  begin
    request := new_request(c);
    clock_edge(delay);
    add_request(request);
  end;
end;

ruleset delay: delay_t; c: circuit_t; choice: 1..3; with_request: boolean; rc: circuit_t do
  rule "descriptor"
    (delay = 0 | delay_matters())
    & !draining & !slot_valid & !disable_valid & enable[c] & (arrival_active[c] | choice = 1)
    & (choice != 3 | RESYNC_DESCRIPTORS)
    & (with_request & request_ok(rc) | !with_request & rc = c)
  ==>
  var request: request_t;
  begin
    request := new_request(rc);
    clock_edge(delay);
    if with_request then
      add_request(request);
    end;
    slot_valid := true;
    slot_disable := false;
    slot_circuit := c;
    slot_mode := mode_of(choice);
    if !arrival_active[c] then
      slot_mode := NEW;
    end;
  end;
end;

-- Every circuit carries 5-word packets, which span pages and need a middle
-- page after a full tail.
ruleset delay: delay_t; c: circuit_t do
  rule "enable"
    (delay = 0 | delay_matters()) & !draining & !register_busy & !enable[c]
  ==>
  begin
    clock_edge(delay);
    enable[c] := true;
    length[c] := MAX_LENGTH;
  end;
end;

ruleset delay: delay_t; c: circuit_t do
  rule "disable"
    (delay = 0 | delay_matters()) & !register_busy & enable[c]
  ==>
  begin
    clock_edge(delay);
    register_busy := true;
    disable_valid := true;
    disable_circuit := c;
  end;
end;


-- Draining

-- Once traffic stops and every circuit is disabled, every page must come
-- back. A drained state returns to normal operation, so a draining state
-- with no way forward is reported as a deadlock. Traffic stops only between
-- requests, which every state reaches by idle cycles.
rule "traffic stops"
  !draining & request_count = 0
==>
begin
  draining := true;
end;

rule "every page is back"
  draining & !register_busy & writer_count = 0 & !commit_valid & link_count = 0 & walker = IDLE
  & !slot_valid & !disable_valid & request_count = 0 & free_queue_count = 0
  & !chase_landing & promised = 0 & (forall i: 0..2 do !desired[i].valid end)
  & (forall c: circuit_t do !enable[c] end)
  & (forall p: page_t do owner[p] = UNUSED | owner[p] = FREE | owner[p] = PREFETCH end)
==>
begin
  draining := false;
end;


-- Start

startstate
begin
  undefine enable;
  undefine length;
  undefine arrival_context;
  undefine playout_memory;
  undefine link;
  undefine payload;
  undefine slot_disable;
  undefine slot_circuit;
  undefine slot_mode;
  undefine disable_circuit;
  undefine writer_queue;
  undefine writer_middle;
  undefine commit_command;
  undefine commit_middle;
  undefine desired;
  undefine link_queue;
  undefine free_head;
  undefine chase_next;
  undefine prefetch;
  undefine free_queue;
  undefine requests;
  undefine walker_circuit;
  undefine walker_tail;
  undefine walker_page;
  undefine walker_next;
  undefine walker_next_valid;
  undefine walker_wait;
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
  slot_valid := false;
  disable_valid := false;
  register_busy := false;
  writer_count := 0;
  writer_word := 0;
  writer_entry := 0;
  commit_valid := false;
  commit_drain := 0;
  for i: 0..2 do
    desired[i].valid := false;
  end;
  link_count := 0;
  next_unused := 0;
  free_count := 0;
  chase_landing := false;
  prefetch_count := 0;
  promised := 0;
  free_queue_count := 0;
  request_count := 0;
  walker := IDLE;
  walker_gap := 0;
  draining := false;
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

invariant "free queue holds its own pages"
  owned_by(FREE_QUEUED) = free_queue_count
  & forall i: 0..FREE_QUEUE-1 do
      i >= free_queue_count | owner[free_queue[i]] = FREE_QUEUED
    end;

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
  if chase_landing then
    -- the head is the chase's read data until it lands
    if isundefined(chase_next) then
      return false;
    end;
    p := chase_next;
  else
    p := free_head;
  end;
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
  if isundefined(playout_memory[c].head) then
    return false;
  end;
  p := playout_memory[c].head;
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
