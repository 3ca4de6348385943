const
  SLOTS: 2;
  KEYS: 2;
  CHANNELS: 2;
  BANKS: 2;
  LINES: 2;
  MAX_LINES: 2;
  WQ_DEPTH: 2;
  TIMEOUTS: 1;

type
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  key_count_t: 0..KEYS;
  channel_t: 0..CHANNELS-1;
  bank_t: 0..BANKS-1;
  line_t: 0..LINES-1;
  fill_t: 0..LINES;
  global_line_t: 0..SLOTS*LINES-1;
  length_t: 0..MAX_LINES;
  beat_index_t: 0..MAX_LINES;
  queue_count_t: 0..WQ_DEPTH;
  queue_index_t: 0..WQ_DEPTH-1;
  queued_t: 0..SLOTS*LINES;

  -- responder action on a channel: none, or a new burst (slot, then a hit of
  -- 0..MAX_LINES lines or a miss)
  action_t: 0..SLOTS*(MAX_LINES+2);

  key_status_t: enum { ST_HIT, ST_MISS, ST_REDIRECT };
  burst_mode_t: enum { BURST_WRITE, BURST_DROP };
  release_state_t: enum { REL_IDLE, REL_HEADER, REL_LINES };

  line_data_t: record
    key: key_t;
    beat: beat_index_t;
  end;

  beat_t: record
    valid: boolean;
    slot: slot_t;
    key: key_t;
    first: boolean;
    last: boolean;
    miss: boolean;
    length: length_t;
    beat: beat_index_t;
  end;

  entry_t: record
    valid: boolean;
    status: key_status_t;
    base: fill_t;
    count: length_t;
  end;

  write_entry_t: record
    line: global_line_t;
    owner: slot_t;
    data: line_data_t;
  end;

  head_buffer_t: record
    started: boolean;
    next_key: key_count_t;
    read_valid: boolean;
    read_key: key_t;
    read_snooped: boolean;
    read_data: entry_t;
    entry: array [key_t] of entry_t;
  end;

var
  -- slot table (flops)
  allocated: array [slot_t] of boolean;
  keys: array [slot_t] of key_count_t;
  done: array [slot_t] of array [key_t] of boolean;
  timed_out: array [slot_t] of array [key_t] of boolean;
  fill: array [slot_t] of fill_t;
  queued: array [slot_t] of queued_t;
  complete: array [slot_t] of boolean;
  alloc_pointer: slot_t;
  head_pointer: slot_t;

  -- entry files
  entry_file: array [slot_t] of array [key_t] of entry_t;

  -- gather path
  input_reg: array [channel_t] of beat_t;
  burst: array [channel_t] of record
    active: boolean;
    mode: burst_mode_t;
    base: fill_t;
    count: length_t;
  end;
  write_queue: array [bank_t] of record
    count: queue_count_t;
    entry: array [queue_index_t] of write_entry_t;
  end;
  written: array [global_line_t] of boolean;

  -- release
  head_buffer: array [slot_t] of head_buffer_t;
  release_state: release_state_t;
  release_line: fill_t;
  arrival: array [slot_t] of slot_t;
  arrivals: 0..SLOTS;
  timeouts_left: 0..TIMEOUTS;

  -- hash-table responder
  pending: array [slot_t] of array [key_t] of boolean;
  responder: array [channel_t] of record
    active: boolean;
    slot: slot_t;
    key: key_t;
    miss: boolean;
    length: length_t;
    beat: beat_index_t;
  end;

-- functions

function channel_of(s: slot_t; k: key_t): channel_t;
begin
  return (k + s) % CHANNELS;
end;

function key_on(c: channel_t; s: slot_t): key_t;
begin
  return (c + KEYS * CHANNELS - s) % CHANNELS;
end;

function beats_of(miss: boolean; length: length_t): beat_index_t;
begin
  if !miss & length > 0 then
    return length;
  end;
  return 1;
end;

function done_full(s: slot_t): boolean;
begin
  for k: key_t do
    if k < keys[s] then
      if !done[s][k] then return false; end;
    end;
  end;
  return true;
end;

-- line the release reads next, at or after line l, or LINES when none is left
function next_line(s: slot_t; l: fill_t): fill_t;
var
  e: entry_t;
begin
  for m: line_t do
    if m >= l then
      for k: key_t do
        if k < keys[s] then
          if !timed_out[s][k] then
            e := head_buffer[s].entry[k];
            if e.status = ST_HIT then
              if m >= e.base & m < e.base + e.count then
                return m;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  return LINES;
end;

function owner_of(s: slot_t; m: line_t): key_t;
var
  e: entry_t;
begin
  for k: key_t do
    if k < keys[s] then
      if !timed_out[s][k] then
        e := head_buffer[s].entry[k];
        if e.status = ST_HIT then
          if m >= e.base & m < e.base + e.count then
            return k;
          end;
        end;
      end;
    end;
  end;
  error "line owned by no key";
end;

function stale_reference(s: slot_t): boolean;
begin
  for c: channel_t do
    if responder[c].active & responder[c].slot = s then return true; end;
    if input_reg[c].valid & input_reg[c].slot = s then return true; end;
  end;
  for k: key_t do
    if pending[s][k] then return true; end;
  end;
  return false;
end;

-- start

startstate "reset"
begin
  for s: slot_t do
    allocated[s] := false;
    undefine keys[s];
    undefine done[s];
    undefine timed_out[s];
    undefine fill[s];
    queued[s] := 0;
    complete[s] := false;
    undefine entry_file[s];
    undefine head_buffer[s];
    head_buffer[s].started := false;
    head_buffer[s].read_valid := false;
    for k: key_t do
      pending[s][k] := false;
    end;
  end;
  alloc_pointer := 0;
  head_pointer := 0;

  for c: channel_t do
    undefine input_reg[c];
    input_reg[c].valid := false;
    undefine burst[c];
    burst[c].active := false;
    undefine responder[c];
    responder[c].active := false;
  end;
  for b: bank_t do
    undefine write_queue[b];
    write_queue[b].count := 0;
  end;
  for l: global_line_t do
    written[l] := false;
  end;

  release_state := REL_IDLE;
  undefine release_line;
  undefine arrival;
  arrivals := 0;
  timeouts_left := TIMEOUTS;
end;

-- one clock cycle

procedure write_entry(s: slot_t; k: key_t; status: key_status_t; base: fill_t; count: length_t);
var
  h: head_buffer_t;
begin
  entry_file[s][k].valid := true;
  entry_file[s][k].status := status;
  entry_file[s][k].base := base;
  entry_file[s][k].count := count;

  -- snoop into the head buffer; a read of this entry already issued loses
  if head_buffer[s].started then
    head_buffer[s].entry[k] := entry_file[s][k];
    if head_buffer[s].read_valid then
      if head_buffer[s].read_key = k then
        cover "a write lands on an entry being prefetched" true;
        head_buffer[s].read_snooped := true;
      end;
    end;
  end;
end;

procedure push_write(s: slot_t; line: fill_t; b: beat_t);
var
  target: global_line_t;
  q: bank_t;
begin
  target := s * LINES + line;
  q := target % BANKS;
  assert write_queue[q].count < WQ_DEPTH "write queue overflow";
  write_queue[q].entry[write_queue[q].count].line := target;
  write_queue[q].entry[write_queue[q].count].owner := s;
  write_queue[q].entry[write_queue[q].count].data.key := b.key;
  write_queue[q].entry[write_queue[q].count].data.beat := b.beat;
  write_queue[q].count := write_queue[q].count + 1;
  queued[s] := queued[s] + 1;
end;

-- bank that the beat in channel c's input register is written to, or -1
function write_bank(c: channel_t): -1..BANKS-1;
var
  b: beat_t;
  line: fill_t;
begin
  b := input_reg[c];
  if !b.valid then return -1; end;
  if !allocated[b.slot] then return -1; end;
  if b.key >= keys[b.slot] then return -1; end;
  if done[b.slot][b.key] then return -1; end;
  if b.first then
    if b.miss then return -1; end;
    if b.length = 0 then return -1; end;
    if b.length > LINES - fill[b.slot] then return -1; end;
    line := fill[b.slot];
  else
    if !burst[c].active then return -1; end;
    if burst[c].mode != BURST_WRITE then return -1; end;
    if b.beat >= burst[c].count then return -1; end;
    line := burst[c].base + b.beat;
  end;
  return (b.slot * LINES + line) % BANKS;
end;

procedure classify(c: channel_t);
var
  b: beat_t;
  s: slot_t;
  k: key_t;
  live: boolean;
begin
  b := input_reg[c];
  s := b.slot;
  k := b.key;
  live := allocated[s];
  if live then
    live := k < keys[s];
  end;
  if live then
    live := !done[s][k];
  end;

  if b.first then
    assert !burst[c].active "first beat inside a burst";
    burst[c].active := true;
    if !live then
      burst[c].mode := BURST_DROP;
    elsif b.miss then
      burst[c].mode := BURST_DROP;
      write_entry(s, k, ST_MISS, 0, 0);
    elsif b.length > LINES - fill[s] then
      cover "a value is redirected" true;
      burst[c].mode := BURST_DROP;
      write_entry(s, k, ST_REDIRECT, 0, 0);
    else
      burst[c].mode := BURST_WRITE;
      burst[c].base := fill[s];
      burst[c].count := b.length;
      fill[s] := fill[s] + b.length;
      write_entry(s, k, ST_HIT, burst[c].base, b.length);
    end;
  else
    assert burst[c].active "continuation beat outside a burst";
  end;

  if live & burst[c].mode = BURST_WRITE then
    if b.beat < burst[c].count then
      push_write(s, burst[c].base + b.beat, b);
    else
      cover "a zero-length hit beat is dropped" b.length = 0;
    end;
  end;

  if b.last then
    if live then
      done[s][k] := true;
    end;
    undefine burst[c];
    burst[c].active := false;
  end;
  undefine input_reg[c];
  input_reg[c].valid := false;
end;

procedure release_cycle(var free_now: boolean);
var
  s: slot_t;
  line: global_line_t;
  k: key_t;
  e: entry_t;
begin
  s := head_pointer;
  free_now := false;
  switch release_state
    case REL_IDLE:
      if complete[s] & head_buffer[s].started & head_buffer[s].next_key = keys[s]
         & !head_buffer[s].read_valid then
        release_state := REL_HEADER;
      end;
    case REL_HEADER:
      assert arrivals > 0 & arrival[0] = s "batch released out of arrival order";
      for i: slot_t do
        if i + 1 < arrivals then
          arrival[i] := arrival[i + 1];
        end;
      end;
      arrivals := arrivals - 1;
      undefine arrival[arrivals];
      for j: key_t do
        if j < keys[s] then
          if !timed_out[s][j] then
            assert !isundefined(head_buffer[s].entry[j].status)
                 & head_buffer[s].entry[j] = entry_file[s][j] "head buffer holds a stale entry";
          end;
        end;
      end;
      release_line := next_line(s, 0);
      if release_line = LINES then
        free_now := true;
      else
        release_state := REL_LINES;
      end;
    case REL_LINES:
      line := s * LINES + release_line;
      k := owner_of(s, release_line);
      e := head_buffer[s].entry[k];
      assert written[line] "released line never written";
      release_line := next_line(s, release_line + 1);
      if release_line = LINES then
        free_now := true;
      end;
  end;
end;

ruleset a0: action_t; a1: action_t; allocate: 0..KEYS; time_out: boolean do
  rule "clock"
    -- responder choices must be possible
    (a0 = 0 | (!responder[0].active & pending[(a0 - 1) / (MAX_LINES + 2)][key_on(0, (a0 - 1) / (MAX_LINES + 2))]))
    & (a1 = 0 | (!responder[1].active & pending[(a1 - 1) / (MAX_LINES + 2)][key_on(1, (a1 - 1) / (MAX_LINES + 2))]))
    & (allocate = 0 | (!allocated[alloc_pointer] & !stale_reference(alloc_pointer)
                       & !head_buffer[alloc_pointer].started))
    & (!time_out | (timeouts_left > 0 & allocated[head_pointer] & !done_full(head_pointer)))
  ==>
  var
    free_now: boolean;
    s: slot_t;
    k: key_t;
    c_bank: -1..BANKS-1;
    e: entry_t;
    read_bank: -1..BANKS-1;
    space: array [bank_t] of queue_count_t;
    drain: array [bank_t] of boolean;
    action: action_t;
    nb: beat_t;
  begin
    -- release read; its bank skips the queued write this cycle
    read_bank := -1;
    if release_state = REL_LINES then
      read_bank := (head_pointer * LINES + release_line) % BANKS;
    end;
    release_cycle(free_now);

    -- completion register, from the tables as they stood
    for j: slot_t do
      if allocated[j] then
        complete[j] := done_full(j) & queued[j] = 0;
      end;
    end;

    -- bank writes; a queue takes a push only into space it had at the start of the cycle
    for q: bank_t do
      space[q] := WQ_DEPTH - write_queue[q].count;
    end;
    for q: bank_t do
      drain[q] := write_queue[q].count > 0 & read_bank != q;
      cover "a queued write waits for a release read" write_queue[q].count > 0 & read_bank = q;
    end;
    for q: bank_t do
      if drain[q] then
        e := entry_file[write_queue[q].entry[0].owner][write_queue[q].entry[0].data.key];
        assert allocated[write_queue[q].entry[0].owner] "write lands in a freed slot";
        assert write_queue[q].entry[0].line
             = write_queue[q].entry[0].owner * LINES + e.base + write_queue[q].entry[0].data.beat
          "beat written to another key's line";
        assert !written[write_queue[q].entry[0].line] "line written twice";
        written[write_queue[q].entry[0].line] := true;
        assert queued[write_queue[q].entry[0].owner] > 0 "queued-write count underflow";
        queued[write_queue[q].entry[0].owner] := queued[write_queue[q].entry[0].owner] - 1;
        for i: queue_index_t do
          if i + 1 < write_queue[q].count then
            write_queue[q].entry[i] := write_queue[q].entry[i + 1];
          end;
        end;
        write_queue[q].count := write_queue[q].count - 1;
        undefine write_queue[q].entry[write_queue[q].count];
      end;
    end;

    -- head slot time-out, on the done vector as it stood
    if time_out then
      timeouts_left := timeouts_left - 1;
      s := head_pointer;
      for j: key_t do
        if j < keys[s] then
          if !done[s][j] then
            done[s][j] := true;
            timed_out[s][j] := true;
            cover "a key times out with its writes queued" queued[s] > 0;
          end;
        end;
      end;
    end;

    -- prefetch read data returns; a snooped write wins
    for j: slot_t do
      if head_buffer[j].read_valid then
        if !head_buffer[j].read_snooped then
          head_buffer[j].entry[head_buffer[j].read_key] := head_buffer[j].read_data;
        end;
        head_buffer[j].read_valid := false;
        undefine head_buffer[j].read_key;
        undefine head_buffer[j].read_snooped;
        undefine head_buffer[j].read_data;
      end;
    end;

    -- prefetch read issue, one entry a cycle
    -- The entry file returns the old word when it is written in the same cycle, so the
    -- snoop flag set below must discard this read.
    for j: slot_t do
      if head_buffer[j].started & head_buffer[j].next_key < keys[j] then
        head_buffer[j].read_valid := true;
        head_buffer[j].read_key := head_buffer[j].next_key;
        head_buffer[j].read_data := entry_file[j][head_buffer[j].next_key];
        head_buffer[j].read_snooped := false;
        head_buffer[j].next_key := head_buffer[j].next_key + 1;
      end;
    end;

    -- classify in channel order; a beat whose queue is full waits
    for c: channel_t do
      if input_reg[c].valid then
        c_bank := write_bank(c);
        if c_bank = -1 then
          classify(c);
        elsif space[c_bank] > 0 then
          space[c_bank] := space[c_bank] - 1;
          classify(c);
        end;
      end;
    end;

    -- a slot starts its prefetch the cycle after allocation, its head buffer being free
    for j: slot_t do
      if allocated[j] & !head_buffer[j].started then
        head_buffer[j].started := true;
        head_buffer[j].next_key := 0;
        for m: key_t do
          head_buffer[j].entry[m].valid := false;
        end;
      end;
    end;

    -- free the head slot after its last read
    if free_now then
      s := head_pointer;
      assert queued[s] = 0 & done_full(s) "slot freed with work outstanding";
      for m: line_t do
        written[s * LINES + m] := false;
      end;
      allocated[s] := false;
      complete[s] := false;
      undefine keys[s];
      undefine done[s];
      undefine timed_out[s];
      undefine fill[s];
      undefine entry_file[s];
      undefine head_buffer[s];
      head_buffer[s].started := false;
      head_buffer[s].read_valid := false;
      for m: key_t do
        pending[s][m] := false;
      end;
      head_pointer := (head_pointer + 1) % SLOTS;
      release_state := REL_IDLE;
      undefine release_line;
    end;

    -- responder beats into empty input registers
    for c: channel_t do
      action := (c = 0 ? a0 : a1);
      if action >= 1 then
        s := (action - 1) / (MAX_LINES + 2);
        k := key_on(c, s);
        pending[s][k] := false;
        responder[c].active := true;
        responder[c].slot := s;
        responder[c].key := k;
        responder[c].miss := (action - 1) % (MAX_LINES + 2) = MAX_LINES + 1;
        responder[c].length := (responder[c].miss ? 0 : (action - 1) % (MAX_LINES + 2));
        responder[c].beat := 0;
      end;
      -- a burst runs without gaps once started; stalls come from the block
      if responder[c].active & !input_reg[c].valid then
        nb.valid := true;
        nb.slot := responder[c].slot;
        nb.key := responder[c].key;
        nb.first := responder[c].beat = 0;
        nb.last := responder[c].beat + 1 = beats_of(responder[c].miss, responder[c].length);
        nb.miss := responder[c].miss;
        nb.length := responder[c].length;
        nb.beat := responder[c].beat;
        input_reg[c] := nb;
        if nb.last then
          undefine responder[c];
          responder[c].active := false;
        else
          responder[c].beat := responder[c].beat + 1;
        end;
      end;
    end;

    -- slot allocation
    if allocate > 0 then
      s := alloc_pointer;
      allocated[s] := true;
      keys[s] := allocate;
      fill[s] := 0;
      queued[s] := 0;
      complete[s] := false;
      for m: key_t do
        done[s][m] := false;
        timed_out[s][m] := false;
        pending[s][m] := m < allocate;
      end;
      arrival[arrivals] := s;
      arrivals := arrivals + 1;
      alloc_pointer := (alloc_pointer + 1) % SLOTS;
    end;
  end;
end;

-- properties

function queued_for(s: slot_t): queued_t;
var
  n: queued_t;
begin
  n := 0;
  for q: bank_t do
    for i: queue_index_t do
      if i < write_queue[q].count then
        if write_queue[q].entry[i].owner = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "queued-write count matches the queues"
  forall s: slot_t do queued[s] = queued_for(s) end;

invariant "a complete slot has nothing outstanding"
  forall s: slot_t do complete[s] -> (allocated[s] & queued[s] = 0 & done_full(s)) end;

function in_flight(s: slot_t; k: key_t): boolean;
begin
  if pending[s][k] then return true; end;
  for c: channel_t do
    if responder[c].active then
      if responder[c].slot = s & responder[c].key = k then return true; end;
    end;
    if input_reg[c].valid then
      if input_reg[c].slot = s & input_reg[c].key = k then return true; end;
    end;
  end;
  return false;
end;

invariant "every key still owed is on its way"
  forall s: slot_t do
    forall k: key_t do
      (allocated[s] & k < keys[s]) -> (done[s][k] | in_flight(s, k))
    end
  end;
