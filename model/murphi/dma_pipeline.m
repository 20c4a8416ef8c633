-- Left out: poison, ECC counts, PIO requests and their stall of snoop
-- answers, link down, the data and mask buffers of a write line, and write
-- credits (one port-ready input stands for the memory port and the merge).
-- Traffic is bounded by the start states to three translated lines, one
-- fill and two victims, and a second line address comes only with one
-- victim and no fill. A VICTIM is seen as its first and last beats, and a
-- HIT_DIRTY answer as the two beats that complete a row.

const
  DROP_RULE : 0;              -- 0 keeps the intended rules, 1 to 6 take one out
  LINES : 2;
  DMA_LINES : 3;              -- most translated lines in one run
  FILLS : 1;
  VICTIMS : 2;

  WRITE_SLOTS : 2;
  ENTRIES : 4;                -- write slots 0 and 1, read slot 2, fill entry 3
  READ_ENTRY : 2;
  FILL_ENTRY : 3;
  VICTIM_SLOTS : 2;

type
  line_t : 0..LINES - 1;
  entry_t : 0..ENTRIES - 1;
  write_t : 0..WRITE_SLOTS - 1;
  snoop_entry_t : 0..READ_ENTRY;
  victim_t : 0..VICTIM_SLOTS - 1;
  victim_count_t : 0..VICTIM_SLOTS;
  write_count_t : 0..WRITE_SLOTS;
  row_source_t : enum { ROW_EMPTY, ROW_PROBE, ROW_VICTIM };
  sequence_t : enum { SEQUENCE_WRITE, SEQUENCE_VICTIM, SEQUENCE_DEFERRED, SEQUENCE_STREAM };

  -- inputs of one cycle
  request_t : enum { REQUEST_NONE, REQUEST_FILL, REQUEST_VICTIM_FIRST, REQUEST_VICTIM_LAST };
  line_event_t : enum { LINE_NONE, LINE_WRITE_FULL, LINE_WRITE_PARTIAL, LINE_READ };
  answer_t : enum { ANSWER_NONE, ANSWER_MISS, ANSWER_HIT_FIRST, ANSWER_HIT_SECOND };

  entry_state_t : record
    valid : boolean;
    tail : boolean;
    released : boolean;
    blocked : boolean;
    successor_valid : boolean;
    successor : entry_t;
    victim_wait : boolean;
    victim : victim_t;
    line : line_t;
  end;

  write_state_t : record
    full : boolean;
    snooped : boolean;
    answered : boolean;
    hit : boolean;
    victim_data : boolean;
    merge_ready : boolean;
    read_issued : boolean;
    ordered : boolean;
    issued : boolean;
    done : boolean;
    copy_wait : boolean;
    copy_victim : victim_t;
  end;

  read_state_t : record
    busy : boolean;
    snooped : boolean;
    answered : boolean;
    hit : boolean;
    victim_data : boolean;
    memory_issued : boolean;
    memory_done : boolean;
    writeback : boolean;
    writeback_wait : boolean;
    writeback_victim : victim_t;
    writeback_drop : boolean;
    copy_wait : boolean;
    copy_victim : victim_t;
  end;

  victim_state_t : record
    busy : boolean;
    filled : boolean;
    newest : boolean;
    dropped : boolean;
    issued : boolean;
    done : boolean;
    queued : boolean;
    copy_pending : boolean;
    copy_to_read : boolean;
    copy_slot : write_t;
    line : line_t;
  end;

var
  -- LINE TABLE
  entry : array [entry_t] of entry_state_t;
  write : array [write_t] of write_state_t;
  read : read_state_t;
  fill_read_issued : boolean;
  fill_done : boolean;
  victim : array [victim_t] of victim_state_t;

  -- QUEUES
  victim_order : array [victim_t] of victim_t;
  victim_order_count : victim_count_t;
  copy_order : array [victim_t] of victim_t;
  copy_order_count : victim_count_t;
  write_order : array [write_t] of write_t;
  write_order_count : write_count_t;

  -- COPY AND SEQUENCER
  copy_half : boolean;
  copy_write : boolean;
  copy_write_half : boolean;
  copy_write_to_read : boolean;
  copy_write_slot : write_t;
  copy_write_victim : victim_t;
  sequence_busy : boolean;
  sequence_kind : sequence_t;
  sequence_slot : write_t;

  -- FABRIC SIDE
  answer_open : boolean;      -- first row of a HIT_DIRTY answer taken
  answer_tag : snoop_entry_t;
  receiving : boolean;        -- victim beats still coming
  receiving_slot : victim_t;
  cpu_holds : array [line_t] of boolean;
  lines_used : 1..LINES;
  dma_lines_left : 0..DMA_LINES;
  fills_left : 0..FILLS;
  victims_left : 0..VICTIMS;

  -- INPUTS OF THE CYCLE
  phase : 0..2;
  input_request : request_t;
  input_request_line : line_t;
  input_line_event : line_event_t;
  input_event_line : line_t;
  input_answer : answer_t;
  input_answer_entry : snoop_entry_t;
  input_memory_return : 0..ENTRIES;

  -- REFERENCE
  older : array [entry_t] of array [entry_t] of boolean;
  victim_before : array [victim_t] of array [entry_t] of boolean;
  victim_older : array [victim_t] of array [victim_t] of boolean;
  victim_in_flush : array [write_t] of boolean;
  victim_in_probe : boolean;
  read_serial : boolean;      -- flips with every new read in the slot
  copy_serial : array [victim_t] of boolean;
  cache_row : array [boolean] of row_source_t;

-- FUNCTIONS

function started(e : entry_t) : boolean;
begin
  return entry[e].valid & !entry[e].blocked & !entry[e].victim_wait;
end;

function answered(e : entry_t) : boolean;
begin
  if e < WRITE_SLOTS then
    return write[e].answered;
  elsif e = READ_ENTRY then
    return read.answered;
  endif;
  return false;
end;

function snooped(e : snoop_entry_t) : boolean;
begin
  if e < WRITE_SLOTS then
    return write[e].snooped;
  endif;
  return read.snooped;
end;

function snoop_busy(e : snoop_entry_t) : boolean;
begin
  if e < WRITE_SLOTS then
    return entry[e].valid;
  endif;
  return read.busy;
end;

function copy_waiting(e : snoop_entry_t) : boolean;
begin
  if e < WRITE_SLOTS then
    return write[e].copy_wait;
  endif;
  return read.copy_wait;
end;

function release_condition(e : entry_t) : boolean;
begin
  if e < WRITE_SLOTS then
    return write[e].issued;
  elsif e = READ_ENTRY then
    return read.answered & read.memory_issued & !read.writeback;
  endif;
  return fill_done;
end;

function victim_live(v : victim_t) : boolean;
begin
  return victim[v].busy & victim[v].queued & !victim[v].dropped & !victim[v].issued;
end;

function write_candidate(w : write_t) : boolean;
begin
  return entry[w].valid & write[w].answered & write[w].ordered
    & (write[w].full | write[w].merge_ready) & !write[w].issued;
end;

function idle() : boolean;
begin
  return (forall e : entry_t do !entry[e].valid end)
    & (forall v : victim_t do !victim[v].busy end)
    & !read.busy & !sequence_busy & !copy_write & !receiving & !answer_open;
end;

-- START

procedure start(line_count : 1..LINES; dma_lines : 0..DMA_LINES; fills : 0..FILLS;
                victims : 0..VICTIMS);
begin
  phase := 0;
  undefine input_request;
  undefine input_request_line;
  undefine input_line_event;
  undefine input_event_line;
  undefine input_answer;
  undefine input_answer_entry;
  undefine input_memory_return;
  for e : entry_t do
    entry[e].valid := false;
    entry[e].tail := false;
    entry[e].released := false;
    entry[e].blocked := false;
    entry[e].successor_valid := false;
    entry[e].victim_wait := false;
    undefine entry[e].successor;
    undefine entry[e].victim;
    undefine entry[e].line;
    for f : entry_t do
      older[e][f] := false;
    endfor;
  endfor;
  for w : write_t do
    undefine write[w];
    victim_in_flush[w] := false;
  endfor;
  undefine read;
  read.busy := false;
  fill_read_issued := false;
  fill_done := false;
  for v : victim_t do
    undefine victim[v];
    victim[v].busy := false;
    for e : entry_t do
      victim_before[v][e] := false;
    endfor;
    for u : victim_t do
      victim_older[v][u] := false;
    endfor;
  endfor;
  undefine victim_order;
  victim_order_count := 0;
  undefine copy_order;
  copy_order_count := 0;
  undefine write_order;
  write_order_count := 0;
  copy_half := false;
  copy_write := false;
  undefine copy_write_half;
  undefine copy_write_to_read;
  undefine copy_write_slot;
  undefine copy_write_victim;
  sequence_busy := false;
  undefine sequence_kind;
  undefine sequence_slot;
  answer_open := false;
  undefine answer_tag;
  receiving := false;
  undefine receiving_slot;
  for l : line_t do
    cpu_holds[l] := true;
  endfor;
  lines_used := line_count;
  dma_lines_left := dma_lines;
  fills_left := fills;
  victims_left := victims;
  victim_in_probe := false;
  read_serial := false;
  undefine copy_serial;
  cache_row[false] := ROW_EMPTY;
  cache_row[true] := ROW_EMPTY;
end;

-- Three start states share out the traffic, which keeps each space small.
startstate "one line with a fill"
begin
  start(1, 2, 1, 2);
end;

startstate "one line with three DMA lines"
begin
  start(1, 3, 0, 2);
end;

startstate "two lines"
begin
  start(2, 2, 0, 1);
end;

-- INPUTS OF A CYCLE
-- The fabric, the receive side and memory choose this cycle's inputs one
-- after another, and the clock rule then computes the edge from them.

-- One slot is picked by the receive side. A translated line waits when a
-- FILL or VICTIM takes the search.
ruleset request : request_t; request_line : line_t;
        line_event : line_event_t; event_line : line_t do
  rule "input: fabric request and translated line"
    phase = 0
    & (request = REQUEST_NONE
       | (request = REQUEST_FILL & !receiving & !entry[FILL_ENTRY].valid & fills_left > 0)
       | (request = REQUEST_VICTIM_FIRST & !receiving & cpu_holds[request_line]
          & victims_left > 0
          & (exists v : victim_t do !victim[v].busy end)
          & !(entry[FILL_ENTRY].valid & !fill_done & entry[FILL_ENTRY].line = request_line))
       | (request = REQUEST_VICTIM_LAST & receiving))
    & ((request = REQUEST_NONE | request = REQUEST_VICTIM_LAST) -> request_line = 0)
    & request_line < lines_used & event_line < lines_used
    & (line_event = LINE_NONE
       | (dma_lines_left > 0
          & (((line_event = LINE_WRITE_FULL | line_event = LINE_WRITE_PARTIAL)
              & (exists w : write_t do !entry[w].valid end))
             | (line_event = LINE_READ & !read.busy))))
    & (line_event = LINE_NONE -> event_line = 0)
    & (line_event != LINE_NONE -> request != REQUEST_FILL & request != REQUEST_VICTIM_FIRST)
  ==>
  begin
    input_request := request;
    input_request_line := request_line;
    input_line_event := line_event;
    input_event_line := event_line;
    phase := 1;
  end;
end;

-- Beats of one answer are consecutive, and a flush is answered only after
-- every earlier victim of its line is taken.
ruleset answer : answer_t; answer_entry : snoop_entry_t; memory_return : 0..ENTRIES do
  rule "input: snoop answer and memory read data"
    phase = 1
    & (answer = ANSWER_NONE -> answer_entry = 0)
    & (answer = ANSWER_HIT_SECOND -> answer_open & answer_entry = answer_tag)
    & ((answer = ANSWER_MISS | answer = ANSWER_HIT_FIRST)
       -> !answer_open & snoop_busy(answer_entry) & snooped(answer_entry)
          & !answered(answer_entry))
    & ((answer = ANSWER_MISS | answer = ANSWER_HIT_FIRST) & answer_entry < WRITE_SLOTS
       -> !(receiving & victim[receiving_slot].line = entry[answer_entry].line)
          & !(input_request = REQUEST_VICTIM_FIRST
              & input_request_line = entry[answer_entry].line))
    & (answer = ANSWER_HIT_FIRST -> cpu_holds[entry[answer_entry].line])
    & (memory_return = ENTRIES
       | (memory_return < WRITE_SLOTS & entry[memory_return].valid
          & write[memory_return].read_issued & !write[memory_return].merge_ready)
       | (memory_return = READ_ENTRY & read.busy & read.memory_issued & !read.memory_done)
       | (memory_return = FILL_ENTRY & entry[FILL_ENTRY].valid & fill_read_issued
          & !fill_done))
  ==>
  begin
    input_answer := answer;
    input_answer_entry := answer_entry;
    input_memory_return := memory_return;
    phase := 2;
  end;
end;

-- ONE CLOCK CYCLE

ruleset port_ready : boolean; prefer_victim : boolean; transmit_take : boolean do
rule "clock"
  phase = 2

  -- the transmitter takes a finished read, which waits for a copy into its
  -- slot unless rule 6 is taken out
  & (transmit_take -> read.busy & read.answered & read.memory_done & !read.writeback
                      & entry[READ_ENTRY].released & (!read.copy_wait | DROP_RULE = 6))
==>
var
  request : request_t;
  request_line : line_t;
  line_event : line_event_t;
  event_line : line_t;
  answer : answer_t;
  answer_entry : snoop_entry_t;
  memory_return : 0..ENTRIES;
  fill_arrive, victim_arrive, victim_beat_last : boolean;
  line_take, line_table, line_write, line_full : boolean;
  search_entry : boolean;
  search_line : line_t;
  search_index : entry_t;
  write_new : write_t;
  victim_new : victim_t;
  match_entry : array [entry_t] of boolean;
  match_victim : array [victim_t] of boolean;
  release_pending : array [entry_t] of boolean;
  release_low_valid, release_high_valid : boolean;
  release_low, release_high : entry_t;
  wake : array [entry_t] of boolean;
  predecessor_found, predecessor_leaving, new_blocked : boolean;
  predecessor : entry_t;
  victim_head : victim_t;
  victim_skip, victim_candidate, victim_issue : boolean;
  new_victim_wait : boolean;
  new_victim : victim_t;
  active_found, active_write, victim_drop_now, victim_copy_now : boolean;
  active : entry_t;
  waiting_match : array [entry_t] of boolean;
  writeback_cancel : boolean;
  snpr_ready, answer_fire, answer_end, answer_hit_row, answer_read : boolean;
  stream_start, stream_second : boolean;
  copy_head : victim_t;
  copy_read, copy_finish, copy_write_cache, copy_write_merge, vbuf_copy_free : boolean;
  deferred_candidate, any_write_candidate : boolean;
  write_pick : write_t;
  start_deferred, start_write, start_victim, sequence_command : boolean;
  second_write, second_victim, second_deferred : boolean;
  read_any : boolean;
  read_pick : entry_t;
  read_issue : boolean;
  snoop_any : boolean;
  snoop_pick : snoop_entry_t;
  order_pop : boolean;
  write_free : boolean;
  write_free_slot : write_t;
  victim_free_now : boolean;
  victim_free_slot : victim_t;
  fill_free : boolean;
  read_free : boolean;
  pick_found : boolean;
  answer_rows_open : boolean;
  victim_meets_probe : boolean;
begin
  request := input_request;
  request_line := input_request_line;
  line_event := input_line_event;
  event_line := input_event_line;
  answer := input_answer;
  answer_entry := input_answer_entry;
  memory_return := input_memory_return;
  undefine input_request;
  undefine input_request_line;
  undefine input_line_event;
  undefine input_event_line;
  undefine input_answer;
  undefine input_answer_entry;
  undefine input_memory_return;
  phase := 0;

  -- FABRIC REQUEST BEATS AND TRANSLATED LINES
  fill_arrive := request = REQUEST_FILL;
  victim_arrive := request = REQUEST_VICTIM_FIRST;
  victim_beat_last := request = REQUEST_VICTIM_LAST;
  line_take := line_event != LINE_NONE & !fill_arrive & !victim_arrive;
  line_write := line_event = LINE_WRITE_FULL | line_event = LINE_WRITE_PARTIAL;
  line_full := line_event = LINE_WRITE_FULL;
  line_table := line_take;
  if line_take then
    dma_lines_left := dma_lines_left - 1;
  endif;

  undefine write_new;
  pick_found := false;
  for w : write_t do
    if !pick_found & !entry[w].valid then
      write_new := w;
      pick_found := true;
    endif;
  endfor;

  undefine victim_new;
  pick_found := false;
  for v : victim_t do
    if !pick_found & !victim[v].busy then
      victim_new := v;
      pick_found := true;
    endif;
  endfor;

  -- LINE SEARCH
  search_entry := line_table | fill_arrive;
  if fill_arrive | victim_arrive then
    search_line := request_line;
  else
    search_line := event_line;
  endif;
  search_index := FILL_ENTRY;
  if line_table & line_write then
    search_index := write_new;
  elsif line_table then
    search_index := READ_ENTRY;
  endif;
  for e : entry_t do
    match_entry[e] := entry[e].valid & entry[e].line = search_line;
  endfor;
  for v : victim_t do
    match_victim[v] := victim[v].busy & victim[v].line = search_line;
  endfor;

  -- RELEASE AND WAKE
  for e : entry_t do
    release_pending[e] := entry[e].valid & release_condition(e) & !entry[e].released;
    wake[e] := false;
  endfor;
  release_low_valid := false;
  release_high_valid := false;
  undefine release_low;
  undefine release_high;
  for e : entry_t do
    if release_pending[e] then
      if !release_low_valid then
        release_low := e;
        release_low_valid := true;
      endif;
      release_high := e;
    endif;
  endfor;
  release_high_valid := release_low_valid & release_high != release_low;
  if release_low_valid & entry[release_low].successor_valid then
    wake[entry[release_low].successor] := true;
  endif;
  if release_high_valid & entry[release_high].successor_valid then
    wake[entry[release_high].successor] := true;
  endif;

  -- PREDECESSOR OF A NEW ENTRY
  predecessor_found := false;
  undefine predecessor;
  for e : entry_t do
    if !predecessor_found & match_entry[e] & entry[e].tail & !entry[e].released then
      predecessor := e;
      predecessor_found := true;
    endif;
  endfor;
  predecessor_leaving := predecessor_found & DROP_RULE != 2
    & ((release_low_valid & release_low = predecessor)
       | (release_high_valid & release_high = predecessor));
  new_blocked := predecessor_found & !predecessor_leaving;

  -- SNOOP ANSWER
  answer_read := answer_entry = READ_ENTRY;
  snpr_ready := true;
  if answer != ANSWER_NONE & DROP_RULE != 5 then
    snpr_ready := !copy_waiting(answer_entry);
  endif;
  if answer = ANSWER_HIT_FIRST | answer = ANSWER_HIT_SECOND then
    if answer_read then
      snpr_ready := snpr_ready & !copy_write;
      if copy_write then
        snpr_ready := snpr_ready & !copy_write_to_read;
      endif;
    endif;
  endif;
  answer_fire := answer != ANSWER_NONE & snpr_ready;
  answer_end := answer_fire & (answer = ANSWER_MISS | answer = ANSWER_HIT_SECOND);
  answer_hit_row := answer_fire & (answer = ANSWER_HIT_FIRST | answer = ANSWER_HIT_SECOND);

  -- COPIES FROM THE VICTIM BUFFER
  copy_write_cache := copy_write & copy_write_to_read;
  copy_write_merge := copy_write & !copy_write_to_read;
  copy_finish := copy_write & copy_write_half;

  -- MEMORY WRITE SEQUENCER
  deferred_candidate := read.busy & read.writeback & !read.writeback_wait;
  any_write_candidate := false;
  undefine write_pick;
  for w : write_t do
    if !any_write_candidate & write_candidate(w) then
      write_pick := w;
      any_write_candidate := true;
    endif;
  endfor;
  undefine victim_head;
  victim_skip := false;
  victim_candidate := false;
  if victim_order_count > 0 then
    victim_head := victim_order[0];
    victim_skip := victim[victim_head].dropped;
    victim_candidate := victim[victim_head].filled & !victim[victim_head].dropped;
  endif;

  stream_start := answer_fire & answer_read & answer = ANSWER_HIT_FIRST
    & !copy_write_cache & !sequence_busy & port_ready & !read.writeback_wait
    & !read.writeback_drop;
  stream_second := answer_fire & answer_read & answer = ANSWER_HIT_SECOND
    & sequence_busy & sequence_kind = SEQUENCE_STREAM;

  start_deferred := false;
  start_write := false;
  start_victim := false;
  if !sequence_busy & !stream_start then
    if deferred_candidate & !copy_write_cache & !(answer_hit_row & answer_read) then
      start_deferred := true;
    elsif any_write_candidate & !copy_write_merge
          & (!victim_candidate | !prefer_victim) then
      start_write := true;
    elsif victim_candidate & !victim_beat_last then
      start_victim := true;
    endif;
  endif;
  sequence_command := stream_start | start_deferred | start_write | start_victim;
  if !port_ready then
    start_deferred := false;
    start_write := false;
    start_victim := false;
  endif;
  victim_issue := start_victim;

  second_write := sequence_busy & sequence_kind = SEQUENCE_WRITE & port_ready & !copy_write_merge;
  second_victim := sequence_busy & sequence_kind = SEQUENCE_VICTIM & port_ready & !victim_beat_last;
  second_deferred := sequence_busy & sequence_kind = SEQUENCE_DEFERRED & port_ready
    & !copy_write_cache & !(answer_hit_row & answer_read);

  vbuf_copy_free := !victim_beat_last & !victim_issue & !second_victim;
  undefine copy_head;
  copy_read := false;
  if copy_order_count > 0 then
    copy_head := copy_order[0];
    copy_read := victim[copy_head].filled & vbuf_copy_free;
  endif;

  -- VICTIM THAT A NEW ENTRY WAITS FOR
  new_victim_wait := false;
  undefine new_victim;
  for v : victim_t do
    if match_victim[v] & victim[v].newest & !victim[v].issued & !victim[v].dropped
       & !(victim_issue & v = victim_head & DROP_RULE != 4) & !new_victim_wait then
      new_victim_wait := true;
      new_victim := v;
    endif;
  endfor;

  -- VICTIM ARRIVAL AGAINST STARTED ACCESSES
  active_found := false;
  undefine active;
  for e : entry_t do
    if !active_found & e != FILL_ENTRY & match_entry[e] & started(e) & !answered(e) then
      active := e;
      active_found := true;
    endif;
  endfor;
  active_write := active_found & active < WRITE_SLOTS;
  victim_drop_now := active_write;
  victim_copy_now := active_found;
  if active_write then
    victim_copy_now := !write[active].full;
  endif;

  -- While HIT_DIRTY rows of a probe are arriving, a victim of the line is
  -- newer than them, and a copy would land between the two rows. The victim
  -- is not copied, and the probe's write-back is dropped. Rule 3 copies it.
  victim_meets_probe := victim_arrive & active_found & !active_write;
  answer_rows_open := victim_meets_probe
    & ((answer_open & answer_tag = READ_ENTRY)
       | (answer_fire & answer_read & answer = ANSWER_HIT_FIRST));
  if answer_rows_open & DROP_RULE != 3 then
    victim_copy_now := false;
  endif;
  for e : entry_t do
    waiting_match[e] := match_entry[e] & !started(e);
  endfor;
  writeback_cancel := victim_arrive & match_entry[READ_ENTRY] & read.answered & read.writeback;

  -- MEMORY READ ISSUE
  read_any := false;
  undefine read_pick;
  for e : entry_t do
    if (e < WRITE_SLOTS & entry[e].valid & write[e].answered & !write[e].hit & !write[e].full
        & !write[e].victim_data & !write[e].read_issued)
       | (e = READ_ENTRY & started(e) & !read.memory_issued)
       | (e = FILL_ENTRY & started(e) & !fill_read_issued) then
      if !read_any | prefer_victim then
        read_pick := e;
      endif;
      read_any := true;
    endif;
  endfor;
  read_issue := !sequence_command & read_any & port_ready;

  -- SNOOP ISSUE
  snoop_any := false;
  undefine snoop_pick;
  for e : snoop_entry_t do
    if !snoop_any & started(e) & !snooped(e) then
      if e < WRITE_SLOTS | read.busy then
        snoop_pick := e;
        snoop_any := true;
      endif;
    endif;
  endfor;

  -- WRITE LINE ORDER, FREEING
  order_pop := write_order_count > 0;
  if order_pop then
    order_pop := write[write_order[0]].answered;
  endif;
  write_free := false;
  undefine write_free_slot;
  for w : write_t do
    if !write_free & entry[w].valid & write[w].done & entry[w].released then
      write_free := true;
      write_free_slot := w;
    endif;
  endfor;
  victim_free_now := false;
  undefine victim_free_slot;
  for v : victim_t do
    if !victim_free_now & victim[v].busy & victim[v].filled
       & (victim[v].done | victim[v].dropped) & !victim[v].queued & !victim[v].copy_pending then
      victim_free_now := true;
      victim_free_slot := v;
    endif;
  endfor;
  fill_free := entry[FILL_ENTRY].valid & fill_done & entry[FILL_ENTRY].released;
  read_free := transmit_take;

  -- CHECKS ON THIS CYCLE'S EVENTS
  if start_write then
    for w : write_t do
      if entry[w].valid & older[w][write_pick] & !write[w].answered then
        error "DMA write line issued ahead of an earlier flush answer";
      endif;
    endfor;
    for v : victim_t do
      if victim_live(v) & victim[v].line = entry[write_pick].line then
        error "DMA write line issued with an older victim of the line still queued";
      endif;
    endfor;
    if victim_in_flush[write_pick] & !write[write_pick].full & !write[write_pick].hit
       & !write[write_pick].victim_data then
      error "partial DMA write merged without the victim taken during its flush";
    endif;
  endif;
  if (stream_start | start_deferred) & victim_in_probe then
    error "probe data written back over a newer victim";
  endif;
  if start_deferred & cache_row[false] != cache_row[true] then
    error "write-back of a torn line";
  endif;
  if read_free & (read.hit | read.victim_data) & cache_row[false] != cache_row[true] then
    error "DMA read completion from a torn line";
  endif;
  if copy_write_cache then
    if read.busy & copy_serial[copy_write_victim] != read_serial then
      error "victim copy written into a read slot that holds a later read";
    endif;
  endif;
  if victim_issue then
    for u : victim_t do
      if u != victim_head & victim_live(u) & victim_older[u][victim_head]
         & victim[u].line = victim[victim_head].line then
        error "victims of one line written out of order";
      endif;
    endfor;
  endif;

  -- NEXT STATE: LINE TABLE
  for e : entry_t do
    if wake[e] then
      entry[e].blocked := false;
    endif;
  endfor;
  if release_low_valid then
    entry[release_low].released := true;
  endif;
  if release_high_valid then
    entry[release_high].released := true;
  endif;

  -- victim commands clear the waits on them
  if victim_issue then
    for e : entry_t do
      if entry[e].victim_wait & entry[e].victim = victim_head then
        entry[e].victim_wait := false;
      endif;
    endfor;
  endif;

  if victim_arrive then
    for e : entry_t do
      victim_before[victim_new][e] := waiting_match[e];
    endfor;
  endif;

  -- victim arrival marks waiting entries of its line
  if victim_arrive & !victim_drop_now then
    for e : entry_t do
      if waiting_match[e] then
        entry[e].victim_wait := true;
        entry[e].victim := victim_new;
      endif;
    endfor;
  endif;

  -- new entry
  if search_entry then
    for f : entry_t do
      older[f][search_index] := entry[f].valid;
      older[search_index][f] := false;
    endfor;
    for v : victim_t do
      victim_before[v][search_index] := victim[v].busy;
    endfor;
    entry[search_index].valid := true;
    entry[search_index].tail := true;
    entry[search_index].released := false;
    entry[search_index].blocked := new_blocked;
    entry[search_index].successor_valid := false;
    undefine entry[search_index].successor;
    entry[search_index].victim_wait := new_victim_wait;
    if new_victim_wait then
      entry[search_index].victim := new_victim;
    else
      undefine entry[search_index].victim;
    endif;
    entry[search_index].line := search_line;
    if predecessor_found then
      entry[predecessor].tail := false;
    endif;
    if new_blocked then
      entry[predecessor].successor_valid := true;
      entry[predecessor].successor := search_index;
    endif;
  endif;

  -- frees
  if write_free then
    entry[write_free_slot].valid := false;
    entry[write_free_slot].tail := false;
  endif;
  if read_free then
    entry[READ_ENTRY].valid := false;
    entry[READ_ENTRY].tail := false;
  endif;
  if fill_free then
    entry[FILL_ENTRY].valid := false;
    entry[FILL_ENTRY].tail := false;
  endif;

  -- NEXT STATE: WRITE SLOTS
  if line_table & line_write then
    write[write_new].full := line_full;
    write[write_new].snooped := false;
    write[write_new].answered := false;
    undefine write[write_new].hit;
    write[write_new].victim_data := false;
    write[write_new].merge_ready := false;
    write[write_new].read_issued := false;
    write[write_new].ordered := false;
    write[write_new].issued := false;
    write[write_new].done := false;
    write[write_new].copy_wait := false;
    undefine write[write_new].copy_victim;
    victim_in_flush[write_new] := false;
    write_order[write_order_count] := write_new;
    write_order_count := write_order_count + 1;
  endif;
  if snoop_any & snoop_pick < WRITE_SLOTS then
    write[snoop_pick].snooped := true;
  endif;
  if answer_end & !answer_read then
    write[answer_entry].answered := true;
    write[answer_entry].hit := answer = ANSWER_HIT_SECOND;
    if answer = ANSWER_HIT_SECOND then
      write[answer_entry].merge_ready := true;
    endif;
  endif;
  if answer_fire & answer_entry < WRITE_SLOTS & answer != ANSWER_HIT_SECOND then
    cpu_holds[entry[answer_entry].line] := false;
  endif;
  if order_pop then
    write[write_order[0]].ordered := true;
    if write_order_count > 1 then
      write_order[0] := write_order[1];
    endif;
    write_order_count := write_order_count - 1;
    undefine write_order[write_order_count];
  endif;
  if read_issue & read_pick < WRITE_SLOTS then
    write[read_pick].read_issued := true;
  endif;
  if memory_return < WRITE_SLOTS then
    write[memory_return].merge_ready := true;
  endif;
  if start_write then
    write[write_pick].issued := true;
  endif;
  if second_write then
    write[sequence_slot].done := true;
  endif;
  if victim_arrive & victim_copy_now & active_write then
    write[active].copy_wait := true;
    write[active].copy_victim := victim_new;
  endif;
  if victim_arrive & active_write then
    victim_in_flush[active] := true;
  endif;
  if copy_finish & !copy_write_to_read then
    write[copy_write_slot].victim_data := true;
    write[copy_write_slot].merge_ready := true;
    if write[copy_write_slot].copy_victim = copy_write_victim then
      write[copy_write_slot].copy_wait := false;
    endif;
  endif;

  -- NEXT STATE: READ SLOT
  if line_table & !line_write then
    read_serial := !read_serial;
    read.busy := true;
    read.snooped := false;
    read.answered := false;
    undefine read.hit;
    read.victim_data := false;
    read.memory_issued := false;
    read.memory_done := false;
    read.writeback := false;
    read.writeback_wait := false;
    undefine read.writeback_victim;
    read.writeback_drop := false;
    read.copy_wait := false;
    undefine read.copy_victim;
    victim_in_probe := false;
    cache_row[false] := ROW_EMPTY;
    cache_row[true] := ROW_EMPTY;
  endif;
  if read_free then
    read.busy := false;
  endif;
  if snoop_any & snoop_pick = READ_ENTRY then
    read.snooped := true;
  endif;
  if read_issue & read_pick = READ_ENTRY then
    read.memory_issued := true;
  endif;
  if memory_return = READ_ENTRY then
    read.memory_done := true;
  endif;
  if writeback_cancel then
    read.writeback := false;
  endif;
  if answer_hit_row & answer_read then
    cache_row[answer = ANSWER_HIT_SECOND] := ROW_PROBE;
  endif;
  if answer_end & answer_read then
    read.answered := true;
    read.hit := answer = ANSWER_HIT_SECOND;
    if answer = ANSWER_HIT_SECOND & !(sequence_busy & sequence_kind = SEQUENCE_STREAM) then
      read.writeback := !read.writeback_drop & !(victim_meets_probe & DROP_RULE != 1);
    endif;
  endif;
  if start_deferred then
    read.writeback := false;
  endif;
  if victim_issue & read.busy then
    if read.writeback_wait then
      if read.writeback_victim = victim_head then
        read.writeback_wait := false;
      endif;
    endif;
  endif;

  -- A victim met by an open probe marks the probe's write-back. A HIT_DIRTY
  -- answer then drops it, because the victim holds newer data. Taking rule 1
  -- out keeps the write-back and holds it until the victim is issued.
  if victim_arrive & victim_copy_now & !active_write then
    read.copy_wait := true;
    read.copy_victim := victim_new;
  endif;
  if victim_meets_probe then
    if DROP_RULE = 1 then
      read.writeback_wait := true;
      read.writeback_victim := victim_new;
    else
      read.writeback_drop := true;
    endif;
  endif;
  if victim_arrive & read.busy & read.snooped & entry[READ_ENTRY].line = search_line then
    victim_in_probe := true;
  endif;
  -- A copy into a freed slot is lost, and the next read of the slot resets
  -- what it touched.
  if copy_finish & copy_write_to_read & read.busy then
    read.victim_data := true;
    if read.copy_wait then
      if read.copy_victim = copy_write_victim then
        read.copy_wait := false;
      endif;
    endif;
  endif;
  if copy_write_cache & read.busy then
    cache_row[copy_write_half] := ROW_VICTIM;
  endif;

  -- NEXT STATE: FILL
  if fill_arrive then
    fill_read_issued := false;
    fill_done := false;
    fills_left := fills_left - 1;
  endif;
  if read_issue & read_pick = FILL_ENTRY then
    fill_read_issued := true;
  endif;
  if memory_return = FILL_ENTRY then
    fill_done := true;
    cpu_holds[entry[FILL_ENTRY].line] := true;
  endif;

  -- NEXT STATE: VICTIMS
  if victim_arrive then
    for v : victim_t do
      if match_victim[v] then
        victim[v].newest := false;
      endif;
      victim_older[v][victim_new] := victim[v].busy;
      victim_older[victim_new][v] := false;
    endfor;
    victim[victim_new].busy := true;
    victim[victim_new].filled := false;
    victim[victim_new].newest := true;
    victim[victim_new].dropped := victim_drop_now;
    victim[victim_new].issued := false;
    victim[victim_new].done := false;
    victim[victim_new].queued := true;
    victim[victim_new].copy_pending := victim_copy_now;
    victim[victim_new].copy_to_read := !active_write;
    if victim_copy_now & !active_write then
      copy_serial[victim_new] := read_serial;
    else
      undefine copy_serial[victim_new];
    endif;
    if active_found & active_write then
      victim[victim_new].copy_slot := active;
    else
      victim[victim_new].copy_slot := 0;
    endif;
    victim[victim_new].line := request_line;
    victims_left := victims_left - 1;
    victim_order[victim_order_count] := victim_new;
    receiving := true;
    receiving_slot := victim_new;
    cpu_holds[request_line] := false;
  endif;
  if victim_beat_last then
    victim[receiving_slot].filled := true;
    receiving := false;
    undefine receiving_slot;
  endif;
  if victim_issue then
    victim[victim_head].issued := true;
  endif;
  if victim_issue | victim_skip then
    victim[victim_head].queued := false;
  endif;
  if second_victim then
    victim[sequence_slot].done := true;
  endif;
  if copy_finish then
    victim[copy_write_victim].copy_pending := false;
  endif;
  if victim_free_now then
    victim[victim_free_slot].busy := false;
    victim[victim_free_slot].newest := false;
    undefine victim[victim_free_slot];
    victim[victim_free_slot].busy := false;
    for e : entry_t do
      victim_before[victim_free_slot][e] := false;
    endfor;
    for u : victim_t do
      victim_older[victim_free_slot][u] := false;
      victim_older[u][victim_free_slot] := false;
    endfor;
  endif;

  -- victim order queue: one push and one pop a cycle
  if victim_arrive then
    victim_order_count := victim_order_count + 1;
  endif;
  if victim_issue | victim_skip then
    for k : victim_t do
      if k + 1 < victim_order_count then
        victim_order[k] := victim_order[k + 1];
      endif;
    endfor;
    victim_order_count := victim_order_count - 1;
    undefine victim_order[victim_order_count];
  endif;

  -- copy queue and copy pipeline
  if copy_read then
    copy_write_half := copy_half;
    copy_write_to_read := victim[copy_head].copy_to_read;
    copy_write_slot := victim[copy_head].copy_slot;
    copy_write_victim := copy_head;
  endif;
  copy_write := copy_read;
  if !copy_read then
    undefine copy_write_half;
    undefine copy_write_to_read;
    undefine copy_write_slot;
    undefine copy_write_victim;
  endif;
  if copy_read & copy_half then
    if copy_order_count > 1 then
      copy_order[0] := copy_order[1];
    endif;
    copy_order_count := copy_order_count - 1;
    undefine copy_order[copy_order_count];
  endif;
  if copy_read then
    copy_half := !copy_half;
  endif;
  if victim_arrive & victim_copy_now then
    copy_order[copy_order_count] := victim_new;
    copy_order_count := copy_order_count + 1;
  endif;

  -- sequencer
  if stream_start | start_deferred | start_write | start_victim then
    sequence_busy := true;
    if stream_start then
      sequence_kind := SEQUENCE_STREAM;
      sequence_slot := 0;
    elsif start_deferred then
      sequence_kind := SEQUENCE_DEFERRED;
      sequence_slot := 0;
    elsif start_write then
      sequence_kind := SEQUENCE_WRITE;
      sequence_slot := write_pick;
    else
      sequence_kind := SEQUENCE_VICTIM;
      sequence_slot := victim_head;
    endif;
  endif;
  if stream_second | second_write | second_victim | second_deferred then
    sequence_busy := false;
    undefine sequence_kind;
    undefine sequence_slot;
  endif;

  -- answer beats
  if answer_fire & answer = ANSWER_HIT_FIRST then
    answer_open := true;
    answer_tag := answer_entry;
  endif;
  if answer_end then
    answer_open := false;
    undefine answer_tag;
  endif;

  -- clear the reference state of freed entries
  if write_free then
    for f : entry_t do
      older[write_free_slot][f] := false;
      older[f][write_free_slot] := false;
    endfor;
    for v : victim_t do
      victim_before[v][write_free_slot] := false;
    endfor;
    undefine write[write_free_slot];
    victim_in_flush[write_free_slot] := false;
  endif;
  if read_free then
    for f : entry_t do
      older[READ_ENTRY][f] := false;
      older[f][READ_ENTRY] := false;
    endfor;
    for v : victim_t do
      victim_before[v][READ_ENTRY] := false;
    endfor;
    undefine read;
    read.busy := false;
    victim_in_probe := false;
    cache_row[false] := ROW_EMPTY;
    cache_row[true] := ROW_EMPTY;
  endif;
  if fill_free then
    for f : entry_t do
      older[FILL_ENTRY][f] := false;
      older[f][FILL_ENTRY] := false;
    endfor;
    for v : victim_t do
      victim_before[v][FILL_ENTRY] := false;
    endfor;
  endif;
end;
end;

-- PROPERTIES

invariant "an access starts only after every older access of its line is released"
  forall e : entry_t do
    forall f : entry_t do
      (started(e) & entry[f].valid & older[f][e] & entry[f].line = entry[e].line)
      -> entry[f].released
    end
  end;

invariant "an access starts only after the older victims of its line are issued"
  forall e : entry_t do
    forall v : victim_t do
      (started(e) & victim_before[v][e] & victim_live(v)
       & victim[v].line = entry[e].line) -> false
    end
  end;

liveness "the table drains"
  idle();
