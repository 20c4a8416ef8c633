-- Left out: data beats (a line moves as one message), ECC and poison, link
-- credits beyond the slot counts below, posted I/O writes, resets and link
-- down, translation. The memory controller is taken as atomic in command
-- order, so a read returns the line as of its command.

const
  DROP_RULE : 0;              -- 0 keeps every rule, 1 to 13 take one out
  MAX_VALUE : 5;
  TABLE_SIZE : 6;
  REQUEST_DEPTH : 2;
  WRITE_SLOTS : 2;
  VICTIM_SLOTS : 2;
  PIO_ENTRIES : 1;            -- PIO reads the slice can hold, and the fabric's credits
  DATA_WRITES : 2;
  FLAG_WRITES : 1;
  DMA_READS : 1;
  CPU_STORES : 2;
  PIO_READS : 2;

  DATA_LINE : 0;
  FLAG_LINE : 1;

type
  line_t : 0..1;
  value_t : 0..MAX_VALUE;
  counter_t : 0..MAX_VALUE + 1;
  table_index_t : 0..TABLE_SIZE - 1;
  table_count_t : 0..TABLE_SIZE;
  request_index_t : 0..REQUEST_DEPTH - 1;
  request_count_t : 0..REQUEST_DEPTH;
  victim_index_t : 0..VICTIM_SLOTS - 1;
  victim_count_t : 0..VICTIM_SLOTS;
  pio_count_t : 0..PIO_READS;

  data_t : record
    low : value_t;            -- the half that a partial DMA write covers
    high : value_t;
  end;

  cache_state_t : enum { INVALID, CLEAN, DIRTY };
  kind_t : enum { DMA_WRITE, DMA_READ, FILL, COMPLETION };
  snoop_t : enum { SNOOP_NONE, SNOOP_SENT, SNOOP_ANSWERED, SNOOP_DONE };
  request_t : enum { REQ_FILL, REQ_VICTIM, REQ_PIO_READ };

  entry_t : record
    kind : kind_t;
    line : line_t;
    full : boolean;
    new_value : value_t;
    snoop : snoop_t;
    dirty : boolean;          -- answer was HIT_DIRTY
    answer : data_t;
    victim : boolean;         -- a victim of the line came in while the snoop was open
    victim_data : data_t;
    fetched : boolean;
    fetch_data : data_t;
    writeback : boolean;      -- dirty probe data still to be written to memory
    merged : boolean;
    result : data_t;
    before_flag : boolean;
    before_completion : boolean;
  end;

  request_entry_t : record
    kind : request_t;
    line : line_t;
    data : data_t;
  end;

  cache_line_t : record
    state : cache_state_t;
    data : data_t;
  end;

  victim_slot_t : record
    line : line_t;
    data : data_t;
  end;

  fill_response_t : record
    valid : boolean;
    data : data_t;
  end;

var
  -- SLICE
  table : array [table_index_t] of entry_t;
  table_count : table_count_t;
  victim_buffer : array [victim_index_t] of victim_slot_t;    -- oldest first
  victim_count : victim_count_t;
  pio_held : pio_count_t;
  memory : array [line_t] of data_t;

  -- FABRIC AND CPU
  requests : array [request_index_t] of request_entry_t;
  request_count : request_count_t;
  fill_response : array [line_t] of fill_response_t;
  completions_sent : pio_count_t;
  cache : array [line_t] of cache_line_t;
  fill_pending : array [line_t] of boolean;
  pio_outstanding : pio_count_t;
  pio_reads_left : pio_count_t;
  stores_left : 0..CPU_STORES;

  -- DEVICE
  device_pio : pio_count_t;
  data_writes_left : 0..DATA_WRITES;
  flag_writes_left : 0..FLAG_WRITES;
  reads_left : 0..DMA_READS;
  next_value : counter_t;

  -- REFERENCE
  latest : array [line_t] of data_t;
  high_of : array [value_t] of value_t;
  read_allowed : array [value_t] of boolean;
  flag_value : value_t;
  flag_seen : boolean;
  completion_marked : boolean;
  completion_seen : boolean;

-- TABLE FUNCTIONS

procedure append(entry : entry_t);
begin
  assert table_count < TABLE_SIZE "in-flight table overflow";
  table[table_count] := entry;
  table_count := table_count + 1;
end;

procedure retire(index : table_index_t);
begin
  for j : table_index_t do
    if j >= index & j + 1 < table_count then
      table[j] := table[j + 1];
    endif;
  endfor;
  table_count := table_count - 1;
  undefine table[table_count];
end;

function is_line_access(index : table_index_t) : boolean;
begin
  return table[index].kind != COMPLETION;
end;

function line_head(index : table_index_t) : boolean;
begin
  for j : table_index_t do
    if j < index & is_line_access(j) then
      if table[j].line = table[index].line then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Taking rule 4 out lets a snoop pass a fill of its line that is still in
-- the table, and rule 11 an earlier DMA access to its line.
function snoop_head(index : table_index_t) : boolean;
begin
  for j : table_index_t do
    if j < index & is_line_access(j) then
      if table[j].line = table[index].line
         & (table[j].kind = FILL -> DROP_RULE != 4)
         & (table[j].kind != FILL -> DROP_RULE != 11) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function earlier_flush_open(index : table_index_t) : boolean;
begin
  for j : table_index_t do
    if j < index then
      if table[j].kind = DMA_WRITE & table[j].snoop != SNOOP_DONE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function writes_held() : table_count_t;
var count : table_count_t;
begin
  count := 0;
  for j : table_index_t do
    if j < table_count then
      if table[j].kind = DMA_WRITE then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function reads_held() : table_count_t;
var count : table_count_t;
begin
  count := 0;
  for j : table_index_t do
    if j < table_count then
      if table[j].kind = DMA_READ then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- Is an older DMA write to the line still not merged ahead of this entry?
function write_pending_before(index : table_index_t; line : line_t) : boolean;
begin
  for j : table_index_t do
    if j < index then
      if table[j].kind = DMA_WRITE then
        if table[j].line = line & !table[j].merged then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- VICTIM BUFFER

procedure remove_victim(index : victim_index_t);
begin
  for k : victim_index_t do
    if k >= index & k + 1 < victim_count then
      victim_buffer[k] := victim_buffer[k + 1];
    endif;
  endfor;
  victim_count := victim_count - 1;
  undefine victim_buffer[victim_count];
end;

function victim_in_buffer(line : line_t) : boolean;
begin
  return exists k : victim_index_t do
    k < victim_count & victim_buffer[k].line = line
  end;
end;

-- A line can be in the buffer twice, so a read takes the newest copy.
function read_line(line : line_t) : data_t;
var found : boolean;
var data : data_t;
begin
  found := false;
  undefine data;
  if DROP_RULE != 6 then
    for k : victim_index_t do
      if k < victim_count then
        if victim_buffer[k].line = line & (!found | DROP_RULE != 13) then
          found := true;
          data := victim_buffer[k].data;
        endif;
      endif;
    endfor;
  endif;
  if found then
    return data;
  endif;
  return memory[line];
end;

-- A write of newer data to the line drops the victims still queued for it.
procedure write_memory(line : line_t; data : data_t);
var index : victim_count_t;
begin
  memory[line] := data;
  if DROP_RULE != 7 then
    index := 0;
    while index < victim_count do
      if victim_buffer[index].line = line then
        remove_victim(index);
      else
        index := index + 1;
      endif;
    endwhile;
  endif;
end;

-- REFERENCE FUNCTIONS

-- A DMA read may return any value that the line held between its arrival
-- and its completion, once the link's earlier writes to the line are in.
procedure allow_read_values(line : line_t);
begin
  for j : table_index_t do
    if j < table_count then
      if table[j].kind = DMA_READ then
        if table[j].line = line & !write_pending_before(j, line) then
          read_allowed[latest[line].low] := true;
        endif;
      endif;
    endif;
  endfor;
end;

procedure serialize(line : line_t; data : data_t);
begin
  latest[line] := data;
  high_of[data.low] := data.high;
  allow_read_values(line);
end;

-- FABRIC FUNCTIONS

function victim_queued(line : line_t) : boolean;
begin
  for k : request_index_t do
    if k < request_count then
      if requests[k].kind = REQ_VICTIM & requests[k].line = line then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push_request(kind : request_t; line : line_t; data : data_t);
begin
  requests[request_count].kind := kind;
  requests[request_count].line := line;
  requests[request_count].data := data;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for k : request_index_t do
    if k + 1 < request_count then
      requests[k] := requests[k + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

function owners(line : line_t) : 0..4;
var count : 0..4;
begin
  count := 0;
  if cache[line].state = DIRTY then
    count := count + 1;
  endif;
  for k : request_index_t do
    if k < request_count then
      if requests[k].kind = REQ_VICTIM & requests[k].line = line then
        count := count + 1;
      endif;
    endif;
  endfor;
  for j : table_index_t do
    if j < table_count then
      if table[j].kind = DMA_WRITE then
        if table[j].line = line & table[j].snoop = SNOOP_ANSWERED & table[j].dirty then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

function quiescent() : boolean;
begin
  return table_count = 0 & request_count = 0 & completions_sent = 0
    & device_pio = 0 & pio_held = 0
    & victim_count = 0
    & (forall l : line_t do !fill_response[l].valid & !fill_pending[l] end);
end;

-- START

procedure start(writes : 0..DATA_WRITES; flags : 0..FLAG_WRITES;
                reads : 0..DMA_READS; stores : 0..CPU_STORES;
                pio_reads : pio_count_t);
begin
  undefine table;
  table_count := 0;
  undefine victim_buffer;
  victim_count := 0;
  pio_held := 0;
  undefine requests;
  request_count := 0;
  completions_sent := 0;
  pio_outstanding := 0;
  pio_reads_left := pio_reads;
  stores_left := stores;
  device_pio := 0;
  data_writes_left := writes;
  flag_writes_left := flags;
  undefine flag_value;
  reads_left := reads;
  next_value := 1;
  undefine high_of;
  high_of[0] := 0;
  undefine read_allowed;
  flag_seen := false;
  completion_marked := false;
  completion_seen := false;
  for l : line_t do
    memory[l].low := 0;
    memory[l].high := 0;
    latest[l] := memory[l];
    cache[l].state := INVALID;
    fill_pending[l] := false;
    fill_response[l].valid := false;
  endfor;
end;

-- Collisions on one line come from the first start state and the ordering
-- across the two lines from the second, which keeps each space small.
startstate "data line collisions"
begin
  start(DATA_WRITES, 0, DMA_READS, CPU_STORES, 0);
end;

startstate "flag and completion order"
begin
  start(1, FLAG_WRITES, 0, 1, PIO_READS);
end;

-- LINK RECEIVE

ruleset full : boolean do
  rule "link: DMA write to the data line"
    data_writes_left > 0 & next_value <= MAX_VALUE & writes_held() < WRITE_SLOTS
  ==>
  var entry : entry_t;
  begin
    undefine entry;
    entry.kind := DMA_WRITE;
    entry.line := DATA_LINE;
    entry.full := full;
    entry.new_value := next_value;
    entry.snoop := SNOOP_NONE;
    entry.victim := false;
    entry.fetched := false;
    entry.merged := false;
    entry.before_flag := false;
    entry.before_completion := false;
    next_value := next_value + 1;
    data_writes_left := data_writes_left - 1;
    append(entry);
  end;
end;

rule "link: DMA write to the flag line"
  flag_writes_left > 0 & next_value <= MAX_VALUE & writes_held() < WRITE_SLOTS
==>
var entry : entry_t;
begin
  for j : table_index_t do
    if j < table_count then
      if table[j].kind = DMA_WRITE then
        if table[j].line = DATA_LINE then
          table[j].before_flag := true;
        endif;
      endif;
    endif;
  endfor;
  undefine entry;
  entry.kind := DMA_WRITE;
  entry.line := FLAG_LINE;
  entry.full := true;
  entry.new_value := next_value;
  entry.snoop := SNOOP_NONE;
  entry.victim := false;
  entry.fetched := false;
  entry.merged := false;
  entry.before_flag := false;
  entry.before_completion := false;
  flag_value := next_value;
  next_value := next_value + 1;
  flag_writes_left := flag_writes_left - 1;
  append(entry);
end;

rule "link: DMA read of the data line"
  reads_left > 0 & reads_held() = 0
==>
var entry : entry_t;
begin
  undefine entry;
  entry.kind := DMA_READ;
  entry.line := DATA_LINE;
  entry.snoop := SNOOP_NONE;
  entry.victim := false;
  entry.fetched := false;
  entry.merged := false;
  entry.writeback := false;
  reads_left := reads_left - 1;
  for v : value_t do
    read_allowed[v] := false;
  endfor;
  append(entry);
  allow_read_values(DATA_LINE);
end;

-- Only the first completion marks the writes ahead of it. Any completion
-- that the CPU takes first has every one of those flushes answered.
rule "link: PIO read completion"
  device_pio > 0
==>
var entry : entry_t;
begin
  if !completion_marked then
    for j : table_index_t do
      if j < table_count then
        if table[j].kind = DMA_WRITE then
          if table[j].line = DATA_LINE then
            table[j].before_completion := true;
          endif;
        endif;
      endif;
    endfor;
    completion_marked := true;
  endif;
  undefine entry;
  entry.kind := COMPLETION;
  device_pio := device_pio - 1;
  append(entry);
end;

-- FAB_REQ ACCEPT

rule "slice: accept fill"
  request_count > 0 & requests[0].kind = REQ_FILL
==>
var entry : entry_t;
begin
  undefine entry;
  entry.kind := FILL;
  entry.line := requests[0].line;
  pop_request();
  append(entry);
end;

rule "slice: accept victim"
  request_count > 0 & requests[0].kind = REQ_VICTIM
  & victim_count < VICTIM_SLOTS
==>
var line : line_t;
var data : data_t;
begin
  line := requests[0].line;
  data := requests[0].data;
  pop_request();

  -- search the in-flight table
  if DROP_RULE != 5 then
    for j : table_index_t do
      if j < table_count then
        if table[j].kind = DMA_WRITE | table[j].kind = DMA_READ then
          if table[j].line = line
             & (table[j].snoop = SNOOP_SENT | table[j].snoop = SNOOP_ANSWERED) then
            table[j].victim := true;
            table[j].victim_data := data;
          endif;
          if table[j].kind = DMA_READ & table[j].line = line & table[j].snoop = SNOOP_DONE then
            table[j].writeback := false;
          endif;
        endif;
      endif;
    endfor;
  endif;

  victim_buffer[victim_count].line := line;
  victim_buffer[victim_count].data := data;
  victim_count := victim_count + 1;
end;

rule "slice: accept PIO read"
  request_count > 0 & requests[0].kind = REQ_PIO_READ & pio_held < PIO_ENTRIES
==>
begin
  pop_request();
  pio_held := pio_held + 1;
  device_pio := device_pio + 1;
end;

-- DMA ENGINE

ruleset i : table_index_t do
  rule "slice: issue snoop"
    i < table_count
    & (table[i].kind = DMA_WRITE | table[i].kind = DMA_READ)
    & table[i].snoop = SNOOP_NONE
    & snoop_head(i)
  ==>
  begin
    table[i].snoop := SNOOP_SENT;
  end;

  -- A DMA read reads memory beside its probe, and a partial write beside its flush.
  rule "slice: read line"
    i < table_count
    & (table[i].kind = DMA_READ | (table[i].kind = DMA_WRITE & !table[i].full))
    & table[i].snoop != SNOOP_NONE
    & !table[i].fetched & !table[i].merged
  ==>
  begin
    table[i].fetched := true;
    table[i].fetch_data := read_line(table[i].line);
  end;

  rule "slice: serve fill"
    i < table_count & table[i].kind = FILL & line_head(i)
  ==>
  var line : line_t;
  begin
    line := table[i].line;
    if fill_response[line].valid then
      error "second fill response for one line";
    endif;
    fill_response[line].valid := true;
    fill_response[line].data := read_line(line);
    retire(i);
  end;

  rule "slice: receive snoop answer"
    i < table_count
    & (table[i].kind = DMA_WRITE | table[i].kind = DMA_READ)
    & table[i].snoop = SNOOP_ANSWERED
  ==>
  var line : line_t;
  begin
    line := table[i].line;
    table[i].snoop := SNOOP_DONE;
    if table[i].kind = DMA_WRITE then
      if cache[line].state != INVALID | victim_queued(line) then
        error "flush answered while the CPU still holds the line";
      endif;
      if table[i].dirty & table[i].victim then
        error "flush answered dirty after a victim of the line";
      endif;
    elsif table[i].dirty then
      table[i].merged := true;
      table[i].result := table[i].answer;

      -- A HIT_DIRTY answer means the CPU still held the line when the fabric
      -- answered, so a victim taken while the probe was open is newer than
      -- the answer. The write-back is dropped rather than ordered after it.
      table[i].writeback := !table[i].victim | DROP_RULE = 8;
    endif;
  end;

  -- Taking rule 8 out keeps the write-back when the victim came in while the
  -- probe was open, and orders it after the victim's memory write.
  rule "slice: write back probe data"
    i < table_count & table[i].kind = DMA_READ & table[i].writeback
    & (DROP_RULE != 8 | !victim_in_buffer(table[i].line))
  ==>
  begin
    table[i].writeback := false;
    write_memory(table[i].line, table[i].answer);
  end;

  rule "slice: merge DMA write"
    i < table_count & table[i].kind = DMA_WRITE
    & table[i].snoop = SNOOP_DONE & !table[i].merged
    & (table[i].full | table[i].dirty | table[i].victim | table[i].fetched)
  ==>
  var data : data_t;
  begin
    data.low := table[i].new_value;
    if table[i].full then
      data.high := table[i].new_value;
    elsif table[i].dirty then
      data.high := table[i].answer.high;
    elsif table[i].victim then
      data.high := table[i].victim_data.high;
    else
      data.high := table[i].fetch_data.high;
    endif;
    table[i].merged := true;
    table[i].result := data;
    serialize(table[i].line, data);
  end;

  rule "slice: write DMA line to memory"
    i < table_count & table[i].kind = DMA_WRITE & table[i].merged
    & (DROP_RULE = 9 | !earlier_flush_open(i))
  ==>
  begin
    write_memory(table[i].line, table[i].result);
    retire(i);
  end;

  rule "slice: resolve DMA read"
    i < table_count & table[i].kind = DMA_READ
    & table[i].snoop = SNOOP_DONE & !table[i].merged
    & (table[i].victim | table[i].fetched)
  ==>
  begin
    table[i].merged := true;
    if table[i].victim then
      table[i].result := table[i].victim_data;
    else
      table[i].result := table[i].fetch_data;
    endif;
  end;

  rule "slice: complete DMA read"
    i < table_count & table[i].kind = DMA_READ & table[i].merged & !table[i].writeback
  ==>
  var data : data_t;
  begin
    data := table[i].result;
    if !read_allowed[data.low] then
      error "DMA read returned a value the line never held in its lifetime";
    endif;
    if high_of[data.low] != data.high then
      error "DMA read returned a torn line";
    endif;
    retire(i);
    undefine read_allowed;
  end;

  rule "slice: send PIO read completion"
    i < table_count & table[i].kind = COMPLETION
    & (DROP_RULE = 10 | !earlier_flush_open(i))
  ==>
  begin
    if pio_held = 0 then
      error "completion without a PIO read";
    endif;
    pio_held := pio_held - 1;
    completions_sent := completions_sent + 1;
    retire(i);
  end;
end;

-- Victims of one line go to memory in the order they came in.
ruleset k : victim_index_t do
  rule "slice: write victim to memory"
    k < victim_count
    & (DROP_RULE = 12
       | !exists j : victim_index_t do
           j < k & victim_buffer[j].line = victim_buffer[k].line
         end)
  ==>
  begin
    memory[victim_buffer[k].line] := victim_buffer[k].data;
    remove_victim(k);
  end;
end;

-- FABRIC

ruleset i : table_index_t do
  rule "fabric: answer snoop"
    i < table_count
    & (table[i].kind = DMA_WRITE | table[i].kind = DMA_READ)
    & table[i].snoop = SNOOP_SENT
    & (DROP_RULE = 2 | !victim_queued(table[i].line))
    & (DROP_RULE = 3 | !fill_response[table[i].line].valid)
  ==>
  var line : line_t;
  begin
    line := table[i].line;
    table[i].snoop := SNOOP_ANSWERED;
    if cache[line].state = DIRTY then
      table[i].dirty := true;
      table[i].answer := cache[line].data;
      if table[i].kind = DMA_WRITE then
        cache[line].state := INVALID;
        undefine cache[line].data;
      else
        cache[line].state := CLEAN;
      endif;
    else
      table[i].dirty := false;
      if table[i].kind = DMA_WRITE then
        cache[line].state := INVALID;
        undefine cache[line].data;
      endif;
    endif;
  end;
end;

-- CPU

ruleset line : line_t do
  rule "cpu: request fill"
    cache[line].state = INVALID & !fill_pending[line] & request_count < REQUEST_DEPTH
  ==>
  var none : data_t;
  begin
    undefine none;
    push_request(REQ_FILL, line, none);
    fill_pending[line] := true;
  end;

  rule "cpu: install fill"
    fill_response[line].valid
  ==>
  begin
    if cache[line].state != INVALID | !fill_pending[line] then
      error "fill response to a line the CPU did not ask for";
    endif;
    cache[line].state := CLEAN;
    cache[line].data := fill_response[line].data;
    fill_pending[line] := false;
    fill_response[line].valid := false;
    undefine fill_response[line].data;
    if line = FLAG_LINE & !isundefined(flag_value) then
      if cache[line].data.low = flag_value then
        flag_seen := true;
      endif;
    endif;
  end;

  rule "cpu: evict dirty line"
    cache[line].state = DIRTY & request_count < REQUEST_DEPTH
  ==>
  begin
    push_request(REQ_VICTIM, line, cache[line].data);
    cache[line].state := INVALID;
    undefine cache[line].data;
  end;

  rule "cpu: drop clean line"
    cache[line].state = CLEAN
  ==>
  begin
    cache[line].state := INVALID;
    undefine cache[line].data;
  end;
end;

rule "cpu: store to the data line"
  cache[DATA_LINE].state != INVALID & stores_left > 0 & next_value <= MAX_VALUE
==>
var data : data_t;
begin
  data.low := next_value;
  data.high := next_value;
  next_value := next_value + 1;
  stores_left := stores_left - 1;
  cache[DATA_LINE].state := DIRTY;
  cache[DATA_LINE].data := data;
  serialize(DATA_LINE, data);
end;

-- Taking rule 1 out lets the fabric send PIO reads beyond its credits.
rule "cpu: PIO read"
  pio_reads_left > 0 & request_count < REQUEST_DEPTH
  & (DROP_RULE = 1 | pio_outstanding < PIO_ENTRIES)
==>
var none : data_t;
begin
  undefine none;
  push_request(REQ_PIO_READ, DATA_LINE, none);
  pio_reads_left := pio_reads_left - 1;
  pio_outstanding := pio_outstanding + 1;
end;

rule "cpu: take PIO read completion"
  completions_sent > 0
==>
begin
  if pio_outstanding = 0 then
    error "completion without a PIO read";
  endif;
  completions_sent := completions_sent - 1;
  pio_outstanding := pio_outstanding - 1;
  completion_seen := true;
end;

-- PROPERTIES

invariant "one dirty owner"
  forall l : line_t do owners(l) <= 1 end;

invariant "CPU copy is the newest"
  forall l : line_t do
    cache[l].state != INVALID -> cache[l].data = latest[l]
  end;

invariant "flag seen implies data visible"
  flag_seen & cache[DATA_LINE].state != INVALID
  -> !exists j : table_index_t do
       j < table_count & table[j].kind = DMA_WRITE
       & table[j].before_flag & !table[j].merged
     end;

invariant "completion seen implies data visible"
  completion_seen & cache[DATA_LINE].state != INVALID
  -> !exists j : table_index_t do
       j < table_count & table[j].kind = DMA_WRITE
       & table[j].before_completion & !table[j].merged
     end;

invariant "memory and CPU end with the newest write"
  quiescent()
  -> forall l : line_t do
       (cache[l].state = DIRTY -> cache[l].data = latest[l])
       & (cache[l].state != DIRTY -> memory[l] = latest[l])
     end;

liveness "everything drains"
  quiescent();
